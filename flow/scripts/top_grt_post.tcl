# TIMING AT GLOBAL ROUTE
# Detailed routing starts only from a global route that nearly meets timing,
# so the worst setup slack at the slow corner is held to GRT_SETUP_FLOOR.
set summary [open $::env(REPORTS_DIR)/5_1_grt.summary w]
foreach {scene side} {slow max fast min} {
  set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts $summary "[expr {$side eq "max" ? "setup" : "hold"}]_wns_$scene [format %.1f [get_property $worst slack]]"
}
set tns 0.0
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -slack_max 0] {
  set tns [expr {$tns + [get_property $path_end slack]}]
}
puts $summary "setup_tns_slow [format %.1f $tns]"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_physical_only_master [$inst getMaster]]} {
    incr count
  }
}
puts $summary "cells $count"
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_1_grt.summary]

set paths $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths
report_checks -scenes fast -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths

# The routed database is kept for reading even when the floor stops the run
set worst [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {[get_property $worst slack] < $::env(GRT_SETUP_FLOOR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 933 "Setup slack [format %.1f [get_property $worst slack]] ps at global route is below $::env(GRT_SETUP_FLOOR) ps, detailed routing is not started."
}
