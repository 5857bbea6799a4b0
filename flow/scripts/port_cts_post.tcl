# SCAN CHAINS BY CLOCK LEAF
set ::scan_stitch_by_leaf 1
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set ::scan_stitch_by_leaf 0

# SCAN ENABLE AND TEST MODE
# Both are held by case analysis in every mode, so the port buffers and
# repair_design have left them alone, and scan_en drives every scan flop
# straight from its pin. Their case analysis is lifted while the design is
# repaired, and the SDC read below sets it again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES ON CORE INPUTS
# A clock gate sits near the root of its tree, while an input's budget counts
# from the registers' mean clock arrival, so an enable that comes from a core
# input misses the gate's setup by the depth of the tree. A gate that misses
# is taken to SLVT, whose setup time is 20 ps shorter, and then gets up to
# three buffers ahead of its clock pin. The registers behind it move with it
# and keep their skew to one another.
set swapped 0
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set name [$inst getName]
  set enable [get_pins $name/ENA]
  if {[get_property $enable slack_max] >= 0} continue
  replace_cell [get_cells $name] [regsub {_(R|L)$} $master _SL]
  incr swapped
  estimate_parasitics -placement
  for {set count 0} {$count < 3 && [get_property $enable slack_max] < 0} {incr count} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $name/CLK] \
      -buffer_name skew_$delayed -net_name skew_$delayed
    incr delayed
    estimate_parasitics -placement
  }
}
utl::info FLW 905 "Clock gates: $swapped taken to SLVT, $delayed buffers ahead of their clock pins."

# SETUP AND HOLD REPAIR
# Every port input needs about 40 ps of hold delay against its mean-arrival
# budget, and every scan hop a little. The platform bars the HB delay cells
# with its *xp* pattern. They are freed here, so one cell does the work of
# three buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
