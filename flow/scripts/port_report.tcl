source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set mode $::env(REPORT_MODE)

# PARASITICS
# ASAP7 has one set of extraction rules, read once for each corner. The
# parasitics come before the constraints, because the port budgets take the
# registers' mean clock arrival when the constraints are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/report_$mode.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]

set stem $::env(REPORTS_DIR)/[file rootname $::env(REPORT_DB)]_$mode

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stem.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $stem.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.rpt

# SUMMARY
set out [open $stem.summary w]
puts $out "mode $mode"
foreach scene $::env(CORNERS) {
  foreach side {max min} {
    # A search frees the path ends of the one before, so the worst slack is
    # read before the second search.
    set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set worst_slack [get_property $worst slack]
    set tns 0.0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -slack_max 0] {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $out "${check}_wns_$scene [format %.1f $worst_slack]"
    puts $out "${check}_tns_$scene [format %.1f $tns]"
  }
}

# CELLS AND VT
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only_master $master]} {
    continue
  }
  incr cells
  set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$block dbuToMicrons [$core dx]] * [$block dbuToMicrons [$core dy]]}]
puts $out "cells $cells"
puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
puts $out "cell_area_um2 [format %.1f $area]"
puts $out "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
close $out
puts [exec cat $stem.summary]
