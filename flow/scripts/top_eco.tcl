source $::env(SCRIPTS_DIR)/util.tcl

# ONE SESSION OF THE TOP'S ROUTED ECO
# The partition's final stage runs its split steps too (steps incremental
# split patch_route). Each session loads one mode, and one corner (TIMING_CORNER) or both,
# extracts the top's wires and reads the constraints after them, as
# sign-off times it. Each session reads ECO_IN and writes ECO_OUT. What a
# session does is set by ECO_STEPS:
#   ports    a buffer between each clock port and its logic (first session)
#   measure  the clock lines' per-cell delays and targets at this corner,
#            written to ECO_LINES_DIR/lines_CORNER.txt
#   lines    the delay cells of the clock lines named in ECO_LINES chosen
#            from every corner's measurement and put in
#   leaves   clock leaf nets whose sinks' slew is over ECO_CLOCK_SLEW split
#   design   repair_design (slew, capacitance, long wires)
#   hold     repair_timing -hold
#   route    every signal wire taken up and the top routed again, then fill
# and, in the patch stage, on the rerouted top:
#   list     every endpoint under PATCH_HOLD_MARGIN of hold in this mode and
#            corner written to PATCH_DIR/hold_MODE_CORNER.txt (a session
#            that only lists writes no database)
#   incremental  the global router follows the edits from here on, and
#            only the nets whose cells change or move lose their wires
#   setup    each endpoint under PATCH_SETUP_KEEP of setup: the capturing
#            flop to its SLVT twin, then delay cells on its clock pin
#   pins     delay cells at each listed hold endpoint, within its setup
#   patch_route  the touched nets routed again, antennas, fill
# and, in the boundary stage, also:
#   unhold   the delay cells and hold buffers between each MAC input port
#            and its partition pin taken out
#   drivers  the driver of each net whose load slew lies within
#            PATCH_SLEW_MARGIN of its limit one drive strength up
#   repeaters  a chain of repeaters on the branch to each partition pin
#            whose slew lies within PATCH_SLEW_MARGIN of its limit, and to
#            the load of a one-load net within PATCH_ONE_LOAD_MARGIN of it
#   split    a twin beside the far half of the loads of each buffer that
#            drives PATCH_SPLIT_LOADS or more with one within
#            PATCH_SLEW_MARGIN of the limit
# Cells that the sessions add stay unrouted until the routing session, so a
# later session's extraction gives their nets no wire: hold is then judged
# on less delay than the routed wire gives.

# LOAD
source $::env(FLOW_SCRIPTS)/read_corner.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set mode $::env(ECO_MODE)
set corner [expr {[env_var_exists_and_non_empty TIMING_CORNER] ? $::env(TIMING_CORNER) : "all"}]
set steps $::env(ECO_STEPS)
set block [ord::get_db_block]
set db [ord::get_db]
utl::info FLW 960 "ECO session: mode $mode, corner $corner, steps $steps"
# Fill goes back in the routing session.
remove_fillers

proc um {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# CLOCK PORT BUFFERS
# Sign-off wants a buffer between each clock port and the logic it meets.
# hclk met the fabric clock mux with none; a buffer at the pin now drives
# every load of the port's net.
if {"ports" in $steps} {
  foreach port {hclk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::info FLW 961 "$port already drives one buffer"
      continue
    }
    set raw [odb::dbNet_create $block ${port}_raw]
    $raw setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $raw
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_BUFFER)] ${port}_port]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $raw
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$block micronsToDbu 1.0])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 962 [format "%s: port buffer %s at (%.1f, %.1f) um for %d loads" $port [$buffer getName] [um $x] [um $y] [llength $loads]]
  }
  global_connect
}

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# the registers' mean clock arrival at that moment. The clock trunks' and
# lines' nets were named after their buffers, and in a SPEF file a net's
# node "name:3" then reads as pin 3 of the instance: on run T10 the reader
# dropped those nodes (STA-1652), and the source phase register's arrival
# read 275 ps at SS where sign-off's parasitics give 417. Such nets take
# the suffix _net first.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 974 "$renamed nets renamed apart from their instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_${mode}_${corner}.spef
write_spef $spef
read_spef_all $spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
set sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set sdc $::constraints_dir/$::env(ECO_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# INCREMENTAL ROUTING
# From here the global router follows every edit. Each cell's master and
# place and each net's pin count are recorded, so that the patch_route
# step takes up only the wires of nets whose cells were added, resized or
# moved, or whose pins changed; every other wire stays as routed.
if {"incremental" in $steps} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set ::cells_before {}
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::pins_before {}
  foreach net [$block getNets] {
    dict set ::pins_before [$net getName] [llength [$net getITerms]]
  }
}

# A delay cell of master between a load pin (an STA pin) and its net, at
# the pin's place; it returns the cell's name.
proc patch_insert {master pin name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set source [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$source getSigType]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  set box [$iterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

# Takes a delay cell out again, its load back on the cell's input net.
proc patch_remove {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# MAC INPUT HOLD CELLS
# Up to run T13 the top counted its MAC budgets from the MAC clock's ideal
# edge, since no register of a MAC clock sits at the top, while the
# partitions capture 170 to 300 ps later. The tree stage's hold repair
# therefore put 1,724 HB4 delay cells on the 592 MAC inputs, and flat timing
# of run T12 read them as a 197 ps setup miss at SS on mac*_tx_tready. With
# the budgets counted from the partition registers' mean arrival, every
# delay cell and hold buffer that the repairs put between a MAC input port
# and its partition pin comes out; the hold step and the listed pins put
# back what the new budgets ask. Plain buffers on the way, the port's own
# input buffer among them, stay.
proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match HB*xp67_ASAP7_75t_* $master] && ![regexp {^(hold|patch_hold_)[0-9]+$} $name]} {
    return 0
  }
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}
if {"unhold" in $steps} {
  set removed 0
  set ports 0
  foreach port [get_ports {mac*_rx_* mac*_tx_tready} -filter "direction == input"] {
    incr ports
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[hold_cell $inst]} {
          patch_remove [$inst getName]
          incr removed
          lappend nets $net
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  utl::info FLW 985 "$removed hold cells taken out between $ports MAC input ports and the partitions"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# A clock pin's arrival as the mean of its early and late rising arrivals
# (with the 5% derates): the measure whose mean over the clock generator's
# registers gives sign-off's port skew figures on the routed top of run T10.
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || [string match -nocase *inf* "$early $late"]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc rise_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 963 "Pin $name not found"
  }
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 964 "Pin $name has no clock arrival"
  }
  return $arrival
}

# CLOCK LINES
# The clock generator's late registers, the source phase register and the
# partitions' scan_clk pins hang on lines of delay cells (top_clock_lines.tcl),
# which the tree stage set on estimated wires at the slow corner alone. On
# the routed top of run T10 the source phase register came out 40 ps early
# against the mean clk_core arrival at SS, 60 ps at TT and 76 ps at FF:
# from SS to FF an RVT delay cell keeps half its delay, an SLVT one 60%,
# and the tree with its wires 70%. Each line is therefore rebuilt from
# RVT, LVT and SLVT delay cells of one footprint, in the counts whose
# predicted arrival keeps nearest its target at all three corners. The
# measure step records, at its corner, each line's arrival, its cells' mean
# delay in each flavor, and the targets; the lines step reads every
# corner's record and chooses.
#
# Targets: the source phase line and the late line ECO_LINE_LEAD ps ahead
# of the mean clk_core arrival, since the fit spreads its error on both
# sides of the target; the scan line where the offsets of the partitions'
# scan_clk pins from their clk_core pins in shift centre on
# -CLOCK_SCAN_OFFSET, or CLOCK_SCAN_LEAD ahead of the mean, whichever is
# earlier. Each partition is
# closed with both pins at one arrival, so an offset either way costs hold
# inside it (core to MAC registers when scan_clk is late, MAC to core when
# it is early); up to run T17 the line's latest pin aimed at the clk_core
# pins' mean, and flat timing of run T16 read -26.1 ps of shift hold from
# core to MAC registers inside u_port2.
#
# In rate50 and shift the clk_core registers are the clock generator's
# alone, and their mean includes the root mux's and divider's five
# registers, which stay at the port since the tree follows them: on run T10
# it lay 82 ps below the source phase register at SS. Raising it to within
# 41.7 ps takes the late line about 240 ps later, and the late registers
# have only 187 ps of setup to seed_load and 164 ps to u_port0/rst_core_n at
# SS, so the late line stays with the tree.
set flavors {R L SL}
set line_names {late phase scan}

proc line_cells {name} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_core_${name}_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The net that a clock line's buffer drives (nets keep no fixed name).
proc driven_net {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Clock buffer $buffer not found"
  }
  return [[$inst findITerm Y] getNet]
}

proc line_sink {name} {
  switch $name {
    late {set net [driven_net clk_core_late]}
    phase {set net [driven_net clk_core_phase_drop]}
    scan {return ""}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  utl::error FLW 965 "Clock line $name has no sink"
}

if {"measure" in $steps} {
  # The mean over every register clocked by clk_core, to which the port
  # budgets and sign-off's port skew refer (457.1 ps at SS on the routed top
  # of run T10, as sign-off read it).
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 966 "No clocked clk_core register found"
  }
  set port_mean [expr {$total / $count}]
  utl::info FLW 973 [format "Mean clk_core arrival %.1f ps over %d clock pins" $port_mean $count]

  # The clock generator's clk_core registers: those on the port buffer's
  # own net (root mux, divider) and those on the lines.
  set early {}
  foreach iterm [[driven_net clk_core_port] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend early [rise_arrival [[$iterm getInst] getName]/CLK]
    }
  }
  set late_count 0
  foreach iterm [[driven_net clk_core_late] getITerms] {
    if {[$iterm isInputSignal]} {
      incr late_count
    }
  }

  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lappend partition_pins [rise_arrival [$inst getName]/clk_core]
    }
  }
  set partition_mean [expr {[tcl::mathop::+ {*}$partition_pins] / [llength $partition_pins]}]
}

if {"measure" in $steps} {
  set record [dict create port_mean $port_mean partition_mean $partition_mean \
    early_sum [tcl::mathop::+ 0.0 {*}$early] early_count [llength $early] late_count $late_count]
  # The scan line is timed with scan_clk as a clock of its own, which the
  # functional constraints hold low.
  foreach name $line_names {
    set cells [line_cells $name]
    if {$name eq "scan"} {
      # test_mode high sends scan_clk down the core trunk as in shift, so
      # that the partitions' clk_core pins show their shift arrival: the
      # partition is closed with both pins at one arrival, and the scan
      # line aims at it. Up to run T15 it aimed at their rate100 arrival,
      # which the clk_core port's way into the root mux makes about 80 ps
      # later at SS: the scan_clk pins then came 90 ps after the clk_core
      # pins in shift, flat timing read -69 ps of hold inside u_port3 from
      # core to MAC registers, and the top's MAC input budgets, counted
      # from the core registers, asked hold delay on mac*_tx_tready that
      # rate100 setup could not give (-21.7 ps at FF on run T14).
      if {$mode ne "rate100"} {
        utl::error FLW 1004 "The clock lines are measured in rate100, not $mode"
      }
      unset_case_analysis [get_ports scan_clk]
      set_case_analysis 1 [get_ports test_mode]
      create_clock -name scan_line -period 10000 [get_ports scan_clk]
      set_propagated_clock [get_clocks scan_line]
      set arrivals {}
      set core_pins {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
          lappend arrivals [rise_arrival [$inst getName]/scan_clk]
          lappend core_pins [rise_arrival [$inst getName]/clk_core]
        }
      }
      set arrival [tcl::mathfunc::max {*}$arrivals]
      dict set record shift_partition_mean [expr {[tcl::mathop::+ {*}$core_pins] / [llength $core_pins]}]
      # How far each partition's scan_clk pin comes after its clk_core pin.
      # One line feeds all four, so it can only move these together.
      set offsets [lmap scan_pin $arrivals core_pin $core_pins {expr {$scan_pin - $core_pin}}]
      dict set record scan_offsets $offsets
      utl::info FLW 1013 [format "scan_clk after clk_core at the partitions at %s: %s ps" $corner \
        [join [lmap offset $offsets {format %.1f $offset}] " "]]
    } else {
      set arrival [rise_arrival [line_sink $name]]
    }
    set counts [dict create R 0 L 0 SL 0]
    foreach inst $cells {
      set flavor [lindex [split [[$inst getMaster] getName] _] end]
      dict incr counts $flavor
    }
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    set delays {}
    foreach flavor $::flavors {
      set master [$db findMaster BUFx2_ASAP7_75t_$flavor]
      foreach inst $cells {
        $inst swapMaster $master
      }
      set total 0.0
      foreach inst $cells {
        set total [expr {$total + [rise_arrival [$inst getName]/Y] - [rise_arrival [$inst getName]/A]}]
      }
      dict set delays $flavor [expr {[llength $cells] ? $total / [llength $cells] : 0.0}]
    }
    foreach inst $cells master $masters {
      $inst swapMaster [$db findMaster $master]
    }
    dict set record $name [dict create arrival $arrival counts $counts delays $delays]
    if {$name eq "scan"} {
      delete_clock [get_clocks scan_line]
      set_case_analysis 0 [get_ports scan_clk]
      set_case_analysis 0 [get_ports test_mode]
    }
    utl::info FLW 967 [format "Line %s at %s: %.1f ps with %s; cell delays %s" $name $corner $arrival $counts $delays]
  }
  utl::info FLW 968 [format "At %s: source port registers' mean %.1f ps, partitions' clk_core mean %.1f ps (%.1f ps in shift), %d early and %d late clock generator registers" \
    $corner $port_mean $partition_mean [dict get $record shift_partition_mean] [llength $early] $late_count]
  file mkdir $::env(ECO_LINES_DIR)
  set file [open $::env(ECO_LINES_DIR)/lines_$corner.txt w]
  puts $file $record
  close $file
}

if {"lines" in $steps} {
  set records {}
  foreach each {slow typical fast} {
    set file [open $::env(ECO_LINES_DIR)/lines_$each.txt]
    dict set records $each [read $file]
    close $file
  }
  set lead $::env(ECO_LINE_LEAD)
  set scan_lead $::env(CLOCK_SCAN_LEAD)
  set limit $::env(ECO_LINE_CELLS)
  foreach name $::env(ECO_LINES) {
    # Arrival without any delay cell, and the target, at each corner
    set bases {}
    set targets {}
    foreach each {slow typical fast} {
      set record [dict get $records $each]
      set line [dict get $record $name]
      set base [dict get $line arrival]
      foreach flavor $flavors {
        set base [expr {$base - [dict get $line counts $flavor] * [dict get $line delays $flavor]}]
      }
      set port_mean [dict get $record port_mean]
      switch $name {
        phase {set target [expr {$port_mean - $lead}]}
        scan {
          set offsets [dict get $record scan_offsets]
          set centre [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2.0}]
          set target [expr {min([dict get $line arrival] - $centre - $::env(CLOCK_SCAN_OFFSET), $port_mean - $scan_lead)}]
        }
        late {set target [expr {$port_mean - $lead}]}
      }
      dict set bases $each $base
      dict set targets $each $target
    }
    # Counts of each flavor that keep the worst corner's error least
    set best ""
    set best_error 1e30
    for {set r 0} {$r <= $limit} {incr r} {
      for {set l 0} {$l <= $limit - $r} {incr l} {
        for {set s 0} {$s <= $limit - $r - $l} {incr s} {
          set error 0.0
          foreach each {slow typical fast} {
            set delays [dict get $records $each $name delays]
            set arrival [expr {[dict get $bases $each] + $r * [dict get $delays R] + $l * [dict get $delays L] + $s * [dict get $delays SL]}]
            set error [expr {max($error, abs($arrival - [dict get $targets $each]))}]
          }
          if {$error < $best_error - 1e-9} {
            set best [list $r $l $s]
            set best_error $error
          }
        }
      }
    }
    lassign $best r l s
    set predicted {}
    foreach each {slow typical fast} {
      set delays [dict get $records $each $name delays]
      dict set predicted $each [expr {[dict get $bases $each] + $r * [dict get $delays R] + $l * [dict get $delays L] + $s * [dict get $delays SL]}]
    }
    # The line's cells are taken to the chosen flavors, in order from the
    # head; missing cells are added at the head, surplus ones removed there.
    set cells [lsort -dictionary -decreasing [lmap inst [line_cells $name] {$inst getName}]]
    set wanted [concat [lrepeat $r R] [lrepeat $l L] [lrepeat $s SL]]
    while {[llength $cells] > [llength $wanted]} {
      set inst [$block findInst [lindex $cells 0]]
      set cells [lrange $cells 1 end]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set head_name [lindex $cells 0]
    set count [llength $cells]
    while {$count < [llength $wanted]} {
      incr count
      set head [$block findInst $head_name]
      set input [$head findITerm A]
      set source [$input getNet]
      set new_name clk_core_${name}_delay_$count
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $new_name]
      set net [odb::dbNet_create $block ${new_name}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $source
      lassign [$head getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$name eq "late"} {
        [$block findGroup clkgen] addInst $buffer
      }
      set head_name $new_name
    }
    set cells [lsort -dictionary -decreasing [lmap inst [line_cells $name] {$inst getName}]]
    foreach cell $cells flavor $wanted {
      [$block findInst $cell] swapMaster [$db findMaster BUFx2_ASAP7_75t_$flavor]
    }
    utl::info FLW 969 [format "Line %s: %d RVT, %d LVT, %d SLVT delay cells; predicted %s ps against targets %s ps (worst error %.1f ps)" \
      $name $r $l $s [join [lmap each {slow typical fast} {format %.1f [dict get $predicted $each]}] /] \
      [join [lmap each {slow typical fast} {format %.1f [dict get $targets $each]}] /] $best_error]
  }
  global_connect
}

# CLOCK LEAF SLEW
# Sign-off limits the slew at clock pins. A leaf net whose sinks go over
# ECO_CLOCK_SLEW ps at this corner gets a second driver of the same master
# beside the first, fed from the same net, which takes the sinks on the
# far side of the net's longer extent; a net of fewer than four sinks gets a
# repeater halfway to them.
if {"leaves" in $steps} {
  set limit $::env(ECO_CLOCK_SLEW)
  set drivers {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          dict set drivers [[$driver getInst] getName] 1
        }
      }
    }
  }
  set split 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm Y]]
    if {[llength $sinks] < 4} {
      # A net of one to three sinks is slow by its wire alone: a repeater of
      # the driver's master halfway to the sinks' centre takes them all.
      # The fabric's registers beside the partitions hung on such nets
      # (u_regs.cfg_port_pace_en[3]/CLK, 74.2 ps at TT on run T14, alone on
      # a max_length buffer of the tree's repair).
      lassign [$inst getLocation] own_x own_y
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set mid_x [expr {($own_x + $sum_x / [llength $sinks]) / 2}]
      set mid_y [expr {($own_y + $sum_y / [llength $sinks]) / 2}]
      set new_net [odb::dbNet_create $block ${name}_repeat_net]
      $new_net setSigType CLOCK
      set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_repeat]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $new_net
      }
      $buffer setLocation $mid_x $mid_y
      $buffer setPlacementStatus PLACED
      incr split
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set by_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach sink $sinks x $xs y $ys {
      lappend keyed [list [expr {$by_x ? $x : $y}] $x $y $sink]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    lassign [$inst getLocation] own_x own_y
    set near [lrange $keyed 0 [expr {$half - 1}]]
    set far [lrange $keyed $half end]
    set near_distance [tcl::mathop::+ 0 {*}[lmap item $near {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    set far_distance [tcl::mathop::+ 0 {*}[lmap item $far {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    if {$near_distance > $far_distance} {
      lassign [list $far $near] near far
    }
    set new_net [odb::dbNet_create $block ${name}_split_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item key x y sink
      $sink disconnect
      $sink connect $new_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  utl::info FLW 970 "Clock leaves over $limit ps at $corner: $split leaf nets split or repeated"
  global_connect
}

# REPAIR
# repair_design warns (EST-0027) that the routed nets' parasitics came from
# extraction; it repairs on them all the same.
# The patch session's repair takes a wider margin, since the reroute after
# it lengthened slews by up to 3% on run T12.
if {"design" in $steps} {
  set margin [expr {"incremental" in $steps ? $::env(PATCH_SLEW_MARGIN) : $::env(ECO_SLEW_MARGIN)}]
  repair_design -slew_margin $margin -verbose
}

# SLEW DRIVERS
# repair_design resizes or buffers only the nets over its margin that it
# can mend, and on run T13 the second patch session left 51 load pins
# within 20% of the 320 ps limit: one, on an OR3x1 net, came out at
# 322.7 ps after the reroute. Each net with a load pin within
# PATCH_SLEW_MARGIN of the limit (PATCH_SLEW_LIMIT, the libraries' on cell inputs)
# has its driver stepped to the next drive strength of its function and
# flavor; the step stays if the pin's slew falls and the driver's output
# keeps PATCH_HOLD_MARGIN of hold and PATCH_SETUP_KEEP of setup, or at
# least what it had.
proc drive_strength {master} {
  if {![regexp {^(.+)x(p?)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base fraction digits suffix flavor]} {
    return {}
  }
  set value [expr {$fraction eq "p" ? "0.$digits" : $digits}]
  return [list $base $value $flavor]
}
proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# A step must gain PATCH_DRIVER_GAIN ps at the load, since a resized driver's
# net is routed again: on run T15 place24566 went from BUFx12 to BUFx16f
# for 3.8 ps (275.9 to 272.1 ps at _148069_/B), and its 97-load net, routed
# anew, read up to 367 ps at sign-off.
if {"drivers" in $steps} {
  set gain $::env(PATCH_DRIVER_GAIN)
  set limit $::env(PATCH_SLEW_LIMIT)
  set threshold [expr {$limit * (1.0 - $::env(PATCH_SLEW_MARGIN) / 100.0)}]
  set keep $::env(PATCH_SETUP_KEEP)
  set margin $::env(PATCH_HOLD_MARGIN)
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set worst {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name required slew slack] &&
        [llength [get_pins -quiet $name]]} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set key [$driver getName]
      if {![dict exists $worst $key] || [pin_slew [lindex [dict get $worst $key] 0]] < [pin_slew $name]} {
        dict set worst $key [list $name [[$net getFirstOutput] getMTerm]]
      }
    }
  }
  utl::info FLW 986 [format "%d drivers with a load over %.1f ps" [dict size $worst] $threshold]
  set stepped 0
  dict for {key item} $worst {
    lassign $item name mterm
    set inst [$block findInst $key]
    set master [[$inst getMaster] getName]
    lassign [drive_strength $master] base value flavor
    if {$base eq ""} {
      utl::warn FLW 987 "$key ($master): no drive strength in the name, left"
      continue
    }
    set next ""
    set next_value 1e9
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
      set cell_name [get_name $cell]
      lassign [drive_strength $cell_name] cell_base cell_value
      if {$cell_base eq $base && $cell_value > $value && $cell_value < $next_value && [$db findMaster $cell_name] ne "NULL"} {
        set next $cell_name
        set next_value $cell_value
      }
    }
    if {$next eq ""} {
      utl::warn FLW 988 [format "%s (%s): %s at %.1f ps, no stronger cell, left" $key $master $name [pin_slew $name]]
      continue
    }
    set output [get_pins $key/[$mterm getName]]
    set before [pin_slew $name]
    set setup_before [get_property $output slack_max]
    set hold_before [get_property $output slack_min]
    replace_cell [get_cells $key] $next
    set setup_after [get_property $output slack_max]
    set hold_after [get_property $output slack_min]
    if {[pin_slew $name] > $before - $gain || $setup_after < min($keep, $setup_before) || $hold_after < min($margin, $hold_before)} {
      replace_cell [get_cells $key] $master
      utl::info FLW 989 [format "%s: %s undone (slew %.1f ps, setup %.1f, hold %.1f)" $key $next [pin_slew $name] $setup_after $hold_after]
      continue
    }
    incr stepped
    utl::info FLW 993 [format "%s: %s to %s, %s slew %.1f to %.1f ps" $key $master $next $name $before [pin_slew $name]]
  }
  utl::info FLW 994 "$stepped drivers stepped up"
}
# HOLD LISTS
# Hold in rate50 and shift is judged in a session of that mode and corner
# alone, as sign-off times it, while the patch session loads rate100 at both
# corners so that no delay cell takes setup at SS. Each endpoint under the
# margin is written with its slack for the patch session's pins step.
if {"list" in $steps} {
  set margin $::env(PATCH_HOLD_MARGIN)
  file mkdir $::env(PATCH_DIR)
  set file [open $::env(PATCH_DIR)/hold_${mode}_${corner}.txt w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    puts $file [list [get_full_name $pin] [get_property $path_end slack]]
    incr count
  }
  close $file
  utl::info FLW 975 "$mode at $corner: $count endpoints under $margin ps of hold"
}

# The earlier of a pin's rising and falling arrivals at the fast corner's
# side (min), and its setup and hold slack.
proc early_arrival {name} {
  set pin [get_pins $name]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc setup_slack {name} {
  return [get_property [get_pins $name] slack_max]
}
proc hold_slack {name} {
  return [get_property [get_pins $name] slack_min]
}

# The input pin of the buffer that alone drives an output port, or nothing.
proc port_buffer_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    return ""
  }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst getName]/A
}

# The delay that a listed pin's cells add: the change of its early arrival,
# or, where the session's mode gives the pin no arrival (scan inputs into
# the partitions have none in rate100, and their difference of infinities
# stopped the first T15 session), the cells' own least arc delay.
proc finite {value} {
  return [expr {[string is double -strict $value] && $value == $value && abs($value) < 1e20}]
}
proc added_delay {name pin} {
  set now [early_arrival $name]
  set before [dict get $pin arrival]
  if {[finite $now] && [finite $before]} {
    return [expr {$now - $before}]
  }
  set sum 0.0
  foreach cell [dict get $pin cells] {
    set least Inf
    foreach edge [get_timing_edges -of_objects [get_cells $cell]] {
      foreach property {delay_min_rise delay_min_fall} {
        set least [expr {min($least, [get_property $edge $property])}]
      }
    }
    set sum [expr {$sum + $least}]
  }
  return $sum
}

# Cell names go on from the highest number that earlier patches left, since
# odb gives no cell or net a name that is taken.
set ::patch_count 0
foreach inst [$block getInsts] {
  if {[regexp {^patch_(hold|clock|repeater|split)_([0-9]+)$} [$inst getName] -> kind number] && $number > $::patch_count} {
    set ::patch_count $number
  }
}

# SPLIT
# A buffer whose net still has a load within PATCH_SLEW_MARGIN of the slew
# limit after the drivers step, and at least PATCH_SPLIT_LOADS loads, gets a
# twin of the same master beside its far loads, fed from its own input,
# which takes the half of the loads farther from it along the net's longer
# extent. On run T16 place32051, a BUFx10 driving 90 loads across the
# SRAM read data, read 301.5 ps in the second session (a BUFx12 gained too
# little to keep) and 352.1 ps at FF once that session had routed every net
# again along the global routes, as sign-off read it too. A split
# that costs a load setup below PATCH_SETUP_KEEP, or hold below
# PATCH_HOLD_MARGIN where it had more, is taken back.
# A slack as a number: an unconstrained pin's becomes 1e30.
proc number {value} {
  return [expr {[string is double -strict $value] ? $value : 1e30}]
}
if {"split" in $steps} {
  set limit $::env(PATCH_SLEW_LIMIT)
  set threshold [expr {$limit * (1.0 - $::env(PATCH_SLEW_MARGIN) / 100.0)}]
  set keep $::env(PATCH_SETUP_KEEP)
  set margin $::env(PATCH_HOLD_MARGIN)
  set drivers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] < $::env(PATCH_SPLIT_LOADS) || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
      if {[llength [get_pins -quiet $name]]} {
        set worst [expr {max($worst, [pin_slew $name])}]
      }
    }
    if {$worst > $threshold} {
      dict set drivers [$driver getName] $worst
    }
  }
  utl::info FLW 1007 [format "%d buffers with %d loads or more and a load over %.1f ps" [dict size $drivers] $::env(PATCH_SPLIT_LOADS) $threshold]
  set split 0
  dict for {name worst} $drivers {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    set net [$output getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins {}
    foreach sink $sinks {
      set pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
      if {[llength [get_pins -quiet $pin]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set setup_before [tcl::mathfunc::min {*}[lmap pin $pins {number [setup_slack $pin]}]]
    set hold_before [tcl::mathfunc::min {*}[lmap pin $pins {number [hold_slack $pin]}]]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set by_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach sink $sinks x $xs y $ys {
      lappend keyed [list [expr {$by_x ? $x : $y}] $x $y $sink]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    lassign [$inst getLocation] own_x own_y
    set near [lrange $keyed 0 [expr {$half - 1}]]
    set far [lrange $keyed $half end]
    set near_distance [tcl::mathop::+ 0 {*}[lmap item $near {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    set far_distance [tcl::mathop::+ 0 {*}[lmap item $far {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    if {$near_distance > $far_distance} {
      lassign [list $far $near] near far
    }
    set twin_name patch_split_[incr ::patch_count]
    set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType SIGNAL
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item key x y sink
      $sink disconnect
      $sink connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    set setup_after [tcl::mathfunc::min {*}[lmap pin $pins {number [setup_slack $pin]}]]
    set hold_after [tcl::mathfunc::min {*}[lmap pin $pins {number [hold_slack $pin]}]]
    set slew_after [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]
    if {$setup_after < min($keep, $setup_before) || $hold_after < min($margin, $hold_before)} {
      foreach item $far {
        set sink [lindex $item 3]
        $sink disconnect
        $sink connect $net
      }
      odb::dbInst_destroy $twin
      odb::dbNet_destroy $twin_net
      utl::info FLW 1008 [format "%s: split taken back (setup %.1f, hold %.1f ps)" $name $setup_after $hold_after]
      continue
    }
    incr split
    utl::info FLW 1009 [format "%s (%s): %d loads split %d and %d, worst load slew %.1f to %.1f ps (the new wires are not yet extracted)" \
      $name [[$inst getMaster] getName] [llength $sinks] [llength $near] [llength $far] $worst $slew_after]
  }
  utl::info FLW 1010 "$split nets split"
}

# REPEATERS
# repair_design on the routed top, which times it from the extracted SPEF,
# mends no long wire (run T15: 54 slew violations found, no buffer put in),
# and a stronger driver cannot carry some nets: the transmit queue's
# u_port3/txq_time[14] ran 215 um on M2 from the release unit to the far
# partition and read 759 ps against the views' limit of 320 ps, and
# test_mode runs from the west edge to all four partitions. Each partition
# input pin still within PATCH_SLEW_MARGIN of the limit gets a chain of
# PATCH_REPEATER cells, one every PATCH_REPEATER_SPACING um on the line from
# its driver, each on the pin's own branch; so does the one load of a net
# over the limit itself (scan_in[36] ran from its port buffer, a BUFx24,
# to a hold cell at 369 ps on run T15). A chain that costs the pin setup
# below PATCH_SETUP_KEEP is taken out again. One that leaves hold below
# PATCH_HOLD_MARGIN (taken without the new wires, so hold reads low) stays,
# and the pin joins the pins step's list with what it lacks: on run T15
# the chains of six u_port3/txq_time pins came out for hold of -7.6 to
# +3.6 ps with 550 ps of setup to spare, and four of them then missed slew
# at sign-off by up to 309 ps.
set ::repeater_needs {}
if {"repeaters" in $steps} {
  set limit $::env(PATCH_SLEW_LIMIT)
  set threshold [expr {$limit * (1.0 - $::env(PATCH_SLEW_MARGIN) / 100.0)}]
  set master $::env(PATCH_REPEATER)
  set spacing [$block micronsToDbu $::env(PATCH_REPEATER_SPACING)]
  set one_load [expr {$limit * (1.0 - $::env(PATCH_ONE_LOAD_MARGIN) / 100.0)}]
  set keep $::env(PATCH_SETUP_KEEP)
  set margin $::env(PATCH_HOLD_MARGIN)
  set core [$block getCoreArea]
  set loads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[llength [get_pins -quiet $name]] && [pin_slew $name] > $threshold} {
        lappend loads $name
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0 || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      continue
    }
    set iterm [lindex $sinks 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [get_pins -quiet $name]] && [pin_slew $name] > $one_load} {
      lappend loads $name
    }
  }
  utl::info FLW 1000 [format "%d loads over %.1f ps (partition pins) or %.1f ps (one-load nets)" [llength $loads] $threshold $one_load]
  set chains 0
  foreach name $loads {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$iterm getAvgXY] ok x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)) - 1)}]
    set before [pin_slew $name]
    set setup_before [setup_slack $name]
    set hold_before [hold_slack $name]
    # From the load back to the driver: each cell goes in ahead of the last
    set cells {}
    set pin [get_pins $name]
    for {set k $count} {$k >= 1} {incr k -1} {
      set cell [patch_insert $master $pin patch_repeater_[incr ::patch_count]]
      set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
      set y [expr {$y0 + ($y1 - $y0) * $k / ($count + 1)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
      [$block findInst $cell] setLocation [expr {int($x)}] [expr {int($y)}]
      lappend cells $cell
      set pin [get_pins $cell/A]
    }
    set setup_after [setup_slack $name]
    set hold_after [hold_slack $name]
    if {$setup_after < min($keep, $setup_before)} {
      foreach cell $cells {
        patch_remove $cell
      }
      utl::info FLW 1001 [format "%s: %d repeaters over %.1f um taken out (setup %.1f, hold %.1f ps)" $name $count [um $length] $setup_after $hold_after]
      continue
    }
    if {$hold_after < min($margin, $hold_before)} {
      dict set ::repeater_needs $name [expr {$margin - $hold_after}]
    }
    incr chains
    utl::info FLW 1002 [format "%s: %d repeaters over %.1f um, slew %.1f ps before (the new wires are not yet extracted), setup %.1f to %.1f, hold %.1f to %.1f ps" \
      $name $count [um $length] $before $setup_before $setup_after $hold_before $hold_after]
  }
  utl::info FLW 1003 "$chains repeater chains put in"
}

# SETUP
# On the routed top of run T11 the worst setup paths ran between the
# register file's counters on two taps of the core tree, whose leaves
# arrive 88 ps apart at SS. Each endpoint under PATCH_SETUP_KEEP first gets
# its capturing flop's SLVT twin (same footprint), then up to
# PATCH_CLOCK_CELLS delay cells on the flop's clock pin, each kept only if
# the endpoint gains, hold into the flop stays over PATCH_HOLD_MARGIN and
# every path that the flop launches keeps PATCH_SETUP_KEEP.
if {"setup" in $steps} {
  set keep $::env(PATCH_SETUP_KEEP)
  set margin $::env(PATCH_HOLD_MARGIN)
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $keep] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      lappend endpoints [get_full_name $pin]
    }
  }
  utl::info FLW 976 "[llength $endpoints] endpoints under $keep ps of setup"
  foreach name $endpoints {
    set cell [get_cells -of_objects [get_pins $name]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1 || [[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} {
      utl::warn FLW 977 [format "%s at %.1f ps: not a flop's data pin, left" $name [setup_slack $name]]
      continue
    }
    set start [setup_slack $name]
    set master [get_property $cell ref_name]
    set target [regsub {_(R|L)$} $master _SL]
    if {$target ne $master && [llength [get_lib_cells -quiet */$target]]} {
      replace_cell $cell $target
      if {[setup_slack $name] <= $start || [hold_slack $name] < $margin} {
        replace_cell $cell $master
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set added 0
    while {[setup_slack $name] < $keep && $added < $::env(PATCH_CLOCK_CELLS)} {
      set before [setup_slack $name]
      set buffer [patch_insert $::env(PATCH_CLOCK_DELAY) $clock_pin patch_clock_[incr ::patch_count]]
      set launch [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {[setup_slack $name] <= $before || [hold_slack $name] < $margin || $launch < $keep} {
        utl::info FLW 978 [format "%s: clock delay cell undone (setup %.1f ps, hold %.1f ps, launched %.1f ps)" \
          $name [setup_slack $name] [hold_slack $name] $launch]
        patch_remove $buffer
        break
      }
      incr added
    }
    utl::info FLW 979 [format "%s: setup %.1f to %.1f ps, %s, %d clock delay cells" \
      $name $start [setup_slack $name] [get_property $cell ref_name] $added]
  }
  # Output ports under PATCH_SETUP_KEEP go to repair_timing, which resizes
  # and buffers along their paths: with the partition views' wires, the
  # scan outputs' 833 ps bound in rate100 came out 12 ps short at SS behind
  # the partitions' clock-to-output.
  set ports {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $keep] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      lappend ports [get_full_name $pin]
    }
  }
  if {[llength $ports]} {
    utl::info FLW 997 "[llength $ports] ports under $keep ps of setup: [lrange $ports 0 9]"
    # The resizer estimates the wires of the cells it adds from the
    # platform's RC settings; routed nets keep their extracted parasitics.
    source $::env(PLATFORM_DIR)/setRC.tcl
    repair_timing -setup -setup_margin $keep -skip_gate_cloning -skip_pin_swap -repair_tns 100 -verbose
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# HOLD AT LISTED PINS
# Each pin listed by a rate50 or shift session gets delay cells of
# PATCH_HOLD_MASTERS, smallest first and grown one size at a time, until
# the delay added at the fast corner covers what the list asked
# (PATCH_HOLD_MARGIN less the listed slack), while rate100 setup at the pin
# keeps PATCH_SETUP_KEEP; a step that breaks setup is taken back and the
# pin left as it stands. All pins take each step together, and the timer
# is updated once a step: on the boundary stage's 684 listed pins, one pin
# at a time took about two minutes a pin.
if {"pins" in $steps} {
  set keep $::env(PATCH_SETUP_KEEP)
  set margin $::env(PATCH_HOLD_MARGIN)
  set masters $::env(PATCH_HOLD_MASTERS)
  set needs {}
  foreach path [lsort [glob -nocomplain $::env(PATCH_DIR)/hold_*.txt]] {
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line name slack
      set need [expr {$margin - $slack}]
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
    close $file
  }
  dict for {name need} $::repeater_needs {
    if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
      dict set needs $name $need
    }
  }
  utl::info FLW 980 "[dict size $needs] listed hold endpoints, [dict size $::repeater_needs] of them behind repeaters"
  # Per pin: its need, its early arrival and setup before, its cells and the
  # size of its last cell; open pins take further steps.
  # An output port takes its delay cells ahead of the buffer that drives it.
  set pins {}
  dict for {name need} $needs {
    if {[llength [get_ports -quiet $name]]} {
      set driver [port_buffer_input $name]
      if {$driver eq ""} {
        utl::warn FLW 981 [format "%s: a port with no buffer ahead of it, %.1f ps short, left" $name $need]
        continue
      }
      utl::info FLW 1014 [format "%s: a port, %.1f ps asked at %s" $name $need $driver]
      set name $driver
      if {[dict exists $pins $name] && [dict get $pins $name need] >= $need} {
        continue
      }
    }
    dict set pins $name [dict create need $need arrival [early_arrival $name] setup [setup_slack $name] cells {} size 0 open 1]
  }
  set round 0
  while {1} {
    # One step for every open pin still short: the last cell one size up,
    # or, at the largest size, a further cell of the smallest.
    # Every query first, then every edit, so that the timer updates once.
    set short {}
    dict for {name pin} $pins {
      if {[dict get $pin open]} {
        if {[added_delay $name $pin] >= [dict get $pin need]} {
          dict set pins $name open 0
        } else {
          lappend short $name
        }
      }
    }
    set stepped {}
    foreach name $short {
      set pin [dict get $pins $name]
      set cells [dict get $pin cells]
      set size [dict get $pin size]
      if {[llength $cells] && $size < [llength $masters] - 1} {
        incr size
        [$block findInst [lindex $cells end]] swapMaster [$db findMaster [lindex $masters $size]]
        dict set pins $name size $size
        dict set pins $name step swap
      } elseif {[llength $cells] < $::env(PATCH_HOLD_CELLS)} {
        lappend cells [patch_insert [lindex $masters 0] [get_pins $name] patch_hold_[incr ::patch_count]]
        dict set pins $name cells $cells
        dict set pins $name size 0
        dict set pins $name step insert
      } else {
        dict set pins $name open 0
        continue
      }
      lappend stepped $name
    }
    if {![llength $stepped]} {
      break
    }
    incr round
    # A step that breaks rate100 setup is taken back, and the pin closed.
    set undone 0
    set broken [lmap name $stepped {expr {[setup_slack $name] < $keep ? $name : [continue]}}]
    foreach name $broken {
      set cells [dict get $pins $name cells]
      if {[dict get $pins $name step] eq "swap"} {
        set size [expr {[dict get $pins $name size] - 1}]
        [$block findInst [lindex $cells end]] swapMaster [$db findMaster [lindex $masters $size]]
        dict set pins $name size $size
      } else {
        patch_remove [lindex $cells end]
        dict set pins $name cells [lrange $cells 0 end-1]
        dict set pins $name size [expr {[llength $cells] > 1 ? [llength $masters] - 1 : 0}]
      }
      dict set pins $name open 0
      incr undone
    }
    utl::info FLW 995 "hold step $round: [llength $stepped] pins stepped, $undone taken back for rate100 setup"
  }
  # Where rate100 setup stops the delay cells short, the pin's cells give
  # way to a chain of PATCH_HOLD_FALLBACK buffers, up to
  # PATCH_HOLD_FALLBACK_CELLS of them, if the chain adds more. An HB4 keeps
  # a third of its SS delay at FF (100.7 and 32.8 ps on mac3_tx_tready in
  # run T14) and an SLVT BUFx2 about 60% (16.0 and 9.5 ps), so per ps of
  # hold at FF the chain costs about half the setup at SS. With the views'
  # check arcs derated, shift hold on mac*_tx_tready asks more at FF than
  # delay cells can give within rate100 setup.
  set fallback $::env(PATCH_HOLD_FALLBACK)
  set rescued 0
  dict for {name pin} $pins {
    set kept [added_delay $name $pin]
    if {$kept >= [dict get $pin need]} {
      continue
    }
    set masters_kept [lmap cell [dict get $pin cells] {[[$block findInst $cell] getMaster] getName}]
    foreach cell [dict get $pin cells] {
      patch_remove $cell
    }
    set cells {}
    dict set pins $name cells $cells
    while {[llength $cells] < $::env(PATCH_HOLD_FALLBACK_CELLS)} {
      lappend cells [patch_insert $fallback [get_pins $name] patch_hold_[incr ::patch_count]]
      dict set pins $name cells $cells
      if {[setup_slack $name] < $keep} {
        patch_remove [lindex $cells end]
        set cells [lrange $cells 0 end-1]
        dict set pins $name cells $cells
        break
      }
      if {[added_delay $name [dict get $pins $name]] >= [dict get $pin need]} {
        break
      }
    }
    set chained [added_delay $name [dict get $pins $name]]
    set links [llength $cells]
    if {$chained <= $kept} {
      foreach cell $cells {
        patch_remove $cell
      }
      set cells {}
      foreach master $masters_kept {
        lappend cells [patch_insert $master [get_pins $name] patch_hold_[incr ::patch_count]]
      }
      dict set pins $name cells $cells
    } else {
      incr rescued
    }
    utl::info FLW 1005 [format "%s: %.1f ps asked; delay cells gave %.1f ps, a chain of %d %s %.1f ps; %s kept" $name [dict get $pin need] $kept \
      $links $fallback $chained [expr {$chained > $kept ? "the chain" : "the delay cells"}]]
  }
  utl::info FLW 1006 "$rescued pins take a chain of $fallback instead of delay cells"
  set short 0
  dict for {name pin} $pins {
    set added [added_delay $name $pin]
    set cells [dict get $pin cells]
    if {$added < [dict get $pin need]} {
      incr short
    }
    utl::info FLW 982 [format "%s: %.1f ps asked, %.1f ps added by %d cells (%s), rate100 setup %.1f to %.1f ps" \
      $name [dict get $pin need] $added [llength $cells] [join [lmap cell $cells {[[$block findInst $cell] getMaster] getName}] " "] \
      [dict get $pin setup] [setup_slack $name]]
  }
  utl::info FLW 996 "[dict size $pins] listed pins in $round steps, $short still short"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# LEGALIZE
# In the patch session the cells that were there before and keep their
# master are locked, so that only new and resized cells move. A session
# that only lists leaves the database as it is.
if {"list" ni $steps} {
  global_connect
  set locked {}
  if {"incremental" in $steps} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name] &&
          [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Detailed routing, antenna repair while any is left, then fill.
proc detailed_route_and_fill {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 971 "ECO: the top has unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# ROUTE
# Every signal wire is taken up and the top is routed again from a fresh
# global route, as the partition's ECO does (eco_repair.tcl).
if {"route" in $steps} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route_and_fill
}

# The patch session's edits routed in the global router's incremental mode
# and by detailed routing of the nets that lost their wires.
if {"patch_route" in $steps} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] &&
        [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] != [llength [$net getITerms]])} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set unguided 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 984 "$unguided touched nets have no global route"
  }
  utl::info FLW 983 "[dict size $touched] nets routed again globally"

  # Detailed routing around the routed wires, as read back from the
  # database, took every net with a global route as its own and met 2.5
  # million shorts on the top of run T11. Every signal wire is therefore
  # taken up, and detailed routing follows the global routes: the touched
  # nets' new ones and every other net's from the routing stage.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route_and_fill
}
if {"list" ni $steps} {
  write_db $::env(ECO_OUT)
}
