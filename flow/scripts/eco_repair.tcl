source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
source $::env(FLOW_SCRIPTS)/read_corner.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# the registers' mean clock arrival at that moment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_${mode}_[expr {[env_var_exists_and_non_empty TIMING_CORNER] ? $::env(TIMING_CORNER) : {all}}].spef
write_spef $spef
read_spef_all $spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# REPAIR
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
# The partition's margin for its shift hold sessions (flow/rsync_port/shift_hold.tcl).
set margins [expr {$mode eq "shift" && [env_var_exists_and_non_empty SHIFT_HOLD_TCL]}]
if {$margins} {
  source $::env(SHIFT_HOLD_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {$margins} {
  shift_hold_release
}
detailed_placement
check_placement -verbose

# ROUTE
# The session that routes takes up every signal wire and routes the whole
# block again from a fresh global route. A detailed route over the old
# wires, with only the touched nets taken up, rerouted every net on top of
# its old wires and ended its first pass with over half a million markers.
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 908 "ECO: the block has unrouted nets."
  }
}

# FILL
if {$::env(ECO_ROUTE)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
write_db $::env(ECO_OUT)
