# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/[expr {[info exists ::env(SHIFT_HOLD_DB)] ? $::env(SHIFT_HOLD_DB) : "4_cts.odb"}]
read_db $database
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT CONSTRAINTS
# In shift mode scan_clk drives every root, so paths between the core and
# MAC trees and from the scan_in ports become same-clock hold checks that
# the functional constraints never raise. The flow repairs with rate100
# alone, so hold is repaired here once more with the shift constraints,
# in a session of their own, after the functional repair of the tree stage.
# Parasitics come first, because the port budgets take the registers' mean
# clock arrival when the constraints are read.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD REPAIR
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $database
