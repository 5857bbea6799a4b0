source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
# As in eco_vt.tcl, this session only chooses the swaps and writes them as
# a script, which eco_vt_apply.tcl applies to the routed database as read.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

# PARASITICS
# Nets that share a name with an instance are renamed first, since a SPEF
# node "name:3" reads as an instance's pin (top_eco.tcl). The database is
# not written here.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_setup_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# SETUP BY THRESHOLD VOLTAGE
# Detailed routing costs the top setup that the global route's repair did
# not foresee, and a rerouted ECO takes as long as the route. Each cell on
# the worst path to an endpoint under setup_keep is taken to SLVT with the
# same footprint, so no wire changes. A swap that leaves less than
# hold_keep of hold through the cell is undone.
set setup_keep $::env(ECO_SETUP_KEEP)
set hold_keep 4.0
set dont_use $::env(DONT_USE_CELLS)
set swaps {}
set tried {}
foreach round {1 2 3 4} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_keep] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $tried $name]} {
        dict set names $name 1
      }
    }
  }
  if {![dict size $names]} {
    break
  }
  set changed {}
  foreach name [dict keys $names] {
    dict set tried $name 1
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {_(R|L)$} $master]} {
      continue
    }
    set target [regsub {_(R|L)$} $master _SL]
    # Hold cells, which the flow frees for hold repair, may take their SLVT
    # twin too: on run T11 the source inputs' HB4 cells held setup at -43.9 ps.
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $target] && ![string match HB*xp67_* $target]} {
        set barred 1
      }
    }
    if {$barred || ![llength [get_lib_cells -quiet */$target]]} {
      continue
    }
    replace_cell $cell $target
    lappend changed [list $name $master $target]
  }
  foreach entry $changed {
    lassign $entry name master target
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_min] < $hold_keep} {
      replace_cell $cell $master
      continue
    }
    dict set swaps $name $target
  }
  utl::info FLW 947 "Round $round: [llength $changed] cells tried, [dict size $swaps] kept in all"
  report_worst_slack -max -digits 1
}
utl::info FLW 948 "Setup by threshold voltage in $::env(ECO_MODE): [dict size $swaps] cells taken to SLVT."
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set script [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps {
  puts $script "replace_cell \[sta::find_instance [list $name]\] $master"
}
close $script
