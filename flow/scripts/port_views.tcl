source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# LOAD ONE CORNER
# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each corner is written in a session of its own.
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typical {set libraries $::env(TYPICAL_LIB_FILES)}
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# extract_parasitics only fills the database: the timer sees the wires once
# the SPEF is read back. Up to run P11 it was not, so the views held no wire
# delay at all: the MAC tree's mean arrival read 253.6 ps at SS against the
# 293.6 ps of the partition's sign-off. The SPEF is read before the
# constraints, since port budgets take the clock arrival at reading time.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/views_final_$corner.spef
write_spef $spef
read_spef $spef

# CONSTRAINTS WITHOUT DRIVERS AND DERATES
# write_timing_model counts an input's driving cell into every arc, and the
# top derates the block's arcs itself, so both are left out of the view.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc $::env(OBJECTS_DIR)/views_final_$corner.sdc
set target [open $sdc w]
set derates {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_timing_derate} $line]} {
    lappend derates $line
  } elseif {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
if {![llength $derates]} {
  error "the partition's constraints hold no derate"
}
close $source
close $target
read_sdc $sdc
set_propagated_clock [all_clocks]

# BOTH MAC CLOCKS
# The top is timed in every mode with one view a corner, so the MAC root mux
# is left free here, and the MAC-side arcs name both MAC clock pins.
unset_case_analysis [get_pins u_clkmux.u_mux.u_gate_a/B]
unset_case_analysis [get_pins u_clkmux.u_mux.u_gate_b/B]

# SHIFT ARCS
# In shift the MAC registers run on the scan_clk pin through the DFT mux.
# The DFT controls are left free and scan_clk is given its own pin, so the
# MAC and scan pins also get arcs against scan_clk, which the top's shift
# mode times once it disables the MAC clock pins' arcs.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
# The database's constraints are rate100's, where scan_in is idle and only
# bounded (a maximum delay and no hold). The view would then carry no hold
# arc on scan_in, and the top's shift mode would not time hold into the
# partition's chains at all: flat timing of run T14 read -74.7 ps there at
# SS, where the top's sign-off had nothing to judge.
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -from [get_ports scan_in*]

# VIEWS
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(OBJECTS_DIR)/views_final_${corner}_model.lib

# DERATES ON THE CHECK ARCS
# write_timing_model sets the session's derates aside while it builds the
# model (a second model written with the partition's derates applied came
# out identical), so the view's check arcs hold the partition's clock and
# data paths without derate, while the top derates only the delay arcs.
# Flat timing of run T14 measured what this left out: the MAC tready setup
# read -25.5 ps flat and +27.4 ps flat with the partitions' derates taken
# out. Each input's setup and hold arcs against each clock pin are
# therefore raised by what the partition's derates take from the worst
# path of that input to that clock's registers: its slack without them
# less its slack with them, found here in this corner's timing.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_pins [get_full_name $source] $clock
  }
}
proc input_slacks {clock_pins} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    set pin [get_full_name $port]
    dict for {clock_pin clocks} $clock_pins {
      foreach kind {max min} {
        set worst Inf
        foreach clock $clocks {
          foreach end [find_timing_paths -from $port -to $clock -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {[string is double -strict $slack] && $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst ne "Inf"} {
          dict set slacks [list $pin $clock_pin [expr {$kind eq "max" ? "setup" : "hold"}]] $worst
        }
      }
    }
  }
  return $slacks
}
set plain [input_slacks $clock_pins]
foreach line $derates {
  eval $line
}
set derated [input_slacks $clock_pins]
if {[dict size $plain] == 0 || [dict size $plain] != [dict size $derated]} {
  error "input slacks: [dict size $plain] without derates, [dict size $derated] with them"
}
set raises {}
dict for {key slack} $plain {
  dict set raises $key [expr {max(0.0, $slack - [dict get $derated $key])}]
}
puts [format "VIEW %s: derates take up to %.1f ps from %d check arcs of the inputs" $corner \
  [tcl::mathfunc::max {*}[dict values $raises]] [dict size $raises]]

# SLEW LIMIT ON THE INPUTS
# The check arcs are scalars, and the partition was closed with a BUFx4 at
# each input, so a slower edge at a pin would be judged nowhere. Each input
# pin carries the kit's slew limit of 320 ps, which the top's repair and
# sign-off then hold it to.
set input_slew_limit 320
set file [open $::env(OBJECTS_DIR)/views_final_${corner}_model.lib]
set lines [split [read $file] "\n"]
close $file
# The model also lists the supply pins as inputs; they get no limit.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  dict set inputs [get_full_name $port] 1
}
set target [open $views/${name}_$corner.lib w]
set pin ""
set related ""
set check ""
set limited 0
set raised 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set check ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_} $line -> check]} {
  } elseif {[regexp {^\s*timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {values\(} $line] && [dict exists $raises [list $pin $related $check]]} {
    if {![regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]} {
      error "$pin against $related: a $check arc that is not a scalar: $line"
    }
    set line [format {%svalues("%.5f");} $indent [expr {$value + [dict get $raises [list $pin $related $check]]}]]
    incr raised
  }
  puts $target $line
  if {[dict exists $inputs $pin] && [regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
    puts $target "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
}
close $target
if {$raised == 0} {
  error "no check arc of the view was raised for the derates"
}
puts "VIEW $corner: $raised check values raised for the derates"
if {$limited != [dict size $inputs]} {
  error "slew limit on $limited pins of the view, but the partition has [dict size $inputs] inputs"
}
puts "VIEW $corner: slew limit of $input_slew_limit ps on $limited input pins"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  file copy -force $spef $views/$name.spef
  write_sdc -no_timestamp $views/$name.sdc
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$name.gds
}
