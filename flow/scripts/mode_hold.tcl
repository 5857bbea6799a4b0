# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/read_corner.tcl
set database $::env(RESULTS_DIR)/$::env(HOLD_DB)
read_db $database
set_dont_use $::env(DONT_USE_CELLS)

# ONE MODE
# The tree stage repairs hold against constraints read before its own clock
# buffers went in, so the port budgets it uses are not the ones that a fresh
# reading of the same SDC gives. In shift mode scan_clk drives every root,
# so paths between the core and MAC trees and from the scan_in ports become
# hold checks that the functional constraints never raise. Hold is repaired
# again in a session of its own for each mode, with the constraints read as
# sign-off reads them. Parasitics come first, because the port budgets take
# the registers' mean clock arrival when the constraints are read.
set mode $::env(HOLD_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD REPAIR
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# A level may add a margin of its own to its shift hold sessions
# (flow/rsync_port/shift_hold.tcl).
set margins [expr {$mode eq "shift" && [env_var_exists_and_non_empty SHIFT_HOLD_TCL]}]
if {$margins} {
  source $::env(SHIFT_HOLD_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {$margins} {
  shift_hold_release
}

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $database
