source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
# One mode a session. The tree's wires are estimated on M5, as the tree
# step did. Parasitics come before the constraints, whose port budgets take
# the registers' mean clock arrival when they are read.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
# CLOCK_SDC_DIR names the constraints of an older checkout, for a database
# built from it.
set ::constraints_dir [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "$::env(PROJECT_DIR)/constraints"}]
read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Targets in ps
set target_top 420.0
set target_partition 700.0
set target_skew 80.0
set target_partition_skew 100.0
set partition_latency [expr {[info exists ::env(PARTITION_CLOCK_LATENCY)] ? $::env(PARTITION_CLOCK_LATENCY) : ""}]

# Latest rising-edge clock arrival at a pin, in ps, for each clock and
# corner: {clock {corner ps}}. A falling transition or a clock that reaches
# the pin inverted is left out.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

# SINKS
# Registers of the clock generator sit ahead of the root muxes, and SRAM
# clock pins behind their clock gates, so both are counted apart from the
# registers of the tree.
set block [ord::get_db_block]
set partition_pins {}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set instance [[$iterm getInst] getName]
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    if {[[$iterm getMTerm] getName] eq "clk_core"} {
      lappend partition_pins $pin
    }
    continue
  }
  if {[string match u_clkgen.* $instance]} {
    set group generator
  } elseif {[$master getType] eq "BLOCK"} {
    set group sram
  } else {
    set group tree
  }
  dict for {clock corners} [rise_arrivals $pin] {
    dict for {corner time} $corners {
      dict lappend arrivals "$clock $corner $group" $time
    }
  }
}
foreach pin $partition_pins {
  dict for {clock corners} [rise_arrivals $pin] {
    dict for {corner time} $corners {
      dict lappend arrivals "$clock $corner partition" $time
    }
  }
}

# REPORT
set out [open $::env(REPORTS_DIR)/clock_$mode.rpt w]
set misses 0
puts $out "mode $mode, latest rising-edge arrival at clock pins in ps, wires estimated on M5"
puts $out [format "%-14s %-6s %-10s %6s %8s %8s %8s %8s  %s" clock corner sinks count min max mean spread judged]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner group
  lassign [summary [dict get $arrivals $key]] count low high mean
  set spread [expr {$high - $low}]
  set verdict ""
  if {$corner eq "slow" && $group eq "tree"} {
    set verdict [expr {$spread <= $target_skew ? "skew met" : "SKEW MISSED"}]
    if {[string match clk_core* $clock]} {
      append verdict [expr {$high <= $target_top ? ", insertion met" : ", INSERTION MISSED"}]
    }
  }
  if {$corner eq "slow" && $group eq "partition"} {
    set verdict [expr {$spread <= $target_partition_skew ? "skew met" : "SKEW MISSED"}]
    if {$partition_latency ne ""} {
      set into [expr {$high + $partition_latency}]
      append verdict [format ", %.1f into partitions: %s" $into [expr {$into <= $target_partition ? "met" : "MISSED"}]]
    } else {
      append verdict ", insertion into partitions not judged (no partition latency given)"
    }
  }
  incr misses [regexp -all {MISSED} $verdict]
  puts $out [format "%-14s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $corner $group $count $low $high $mean $spread $verdict]
}

# A mode whose tree sinks have no propagated arrival has no tree
if {![llength [lsearch -all -glob [dict keys $arrivals] "* slow tree"]]} {
  puts $out "no register below the tree has a propagated clock arrival"
  incr misses
}

# A clock with no propagated arrival at any tree sink has no tree
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals "$name slow tree"] && ![dict exists $arrivals "$name slow partition"] && ![dict exists $arrivals "$name slow generator"]} {
    puts $out [format "%-14s reaches no register clock pin in this mode" $name]
  }
}
puts $out [format "targets: clk_core insertion %.0f at the top and %.0f into partitions, skew %.0f in each domain and %.0f across partitions" \
  $target_top $target_partition $target_skew $target_partition_skew]
puts $out "misses $misses"
close $out
puts [exec cat $::env(REPORTS_DIR)/clock_$mode.rpt]
if {$misses > 0} {
  utl::error FLW 930 "$misses clock targets missed in $mode"
}
