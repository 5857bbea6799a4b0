source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
# Extraction drops the router's patches from the database, so this session
# only chooses the swaps and writes them as a script, which a second
# session applies to the routed database as it was read.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# the registers' mean clock arrival at that moment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD BY THRESHOLD VOLTAGE
# Hold repair stops on core-port registers where a delay cell would take
# the setup of other paths through the same pins. A cell on the short path
# is taken from SLVT to RVT, or from LVT to RVT, with the same footprint,
# so no wire changes; a swap that leaves less than setup_keep of setup
# through the cell is undone. Paths are collected first, since a swap
# invalidates the timer's path objects. Swaps go on until every endpoint
# keeps hold_keep of hold.
set setup_keep 5.0
set hold_keep 4.0
set swaps {}
foreach round {1 2 3} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_keep] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend candidates [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  if {![llength $candidates]} {
    break
  }
  foreach entry $candidates {
    lassign $entry endpoint cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_min] >= $hold_keep} {
        break
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {_(SL|L)$} $master]} {
        continue
      }
      replace_cell $cell [regsub {_(SL|L)$} $master _R]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $output slack_max] < $setup_keep} {
        replace_cell $cell $master
        continue
      }
      dict set swaps $name [regsub {_(SL|L)$} $master _R]
    }
  }
}
utl::info FLW 909 "Hold by threshold voltage in $::env(ECO_MODE): [dict size $swaps] cells taken to RVT."
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set script [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps {
  puts $script "replace_cell \[sta::find_instance [list $name]\] $master"
}
close $script
