set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_port0 u_port1 u_port2 u_port3}
set summary [open $::env(FLAT_SUMMARY) w]

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  puts $::summary "error\t$message"
  close $::summary
  exit 1
}

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# INPUTS
# Without both levels' parasitics the figures are no sign-off figures, so a
# run without them must be asked for by FLAT_NO_PARASITICS=1.
foreach name {FLAT_TOP_NETLIST FLAT_PORT_NETLIST} {
  if {![given $name] || ![file exists $::env($name)]} {
    fail "$name ([expr {[given $name] ? $::env($name) : {unset}}]) is missing"
  }
}
set parasitics [expr {!([given FLAT_NO_PARASITICS] && $::env(FLAT_NO_PARASITICS))}]
if {$parasitics} {
  foreach name {FLAT_TOP_SPEF FLAT_PORT_SPEF} {
    if {![given $name] || ![file exists $::env($name)]} {
      fail "$name ([expr {[given $name] ? $::env($name) : {unset}}]) is missing: the $corner corner needs the extracted SPEF of both levels"
    }
  }
}

# LIBRARIES
# One corner a session, so that no view mixes the corners' latencies. The
# flop libraries are the flow's run-time copies (make liberty), whose clock
# gates pass the clock with scan_en or test_mode held at 1: with the kit's
# own, shift left 21,788 endpoints unconstrained on run T11.
set code [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavor}_${code}_nldm_${date}.lib*] 0]
  }
  set flops $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  if {![file exists $flops]} {
    fail "$flops is missing (make liberty)"
  }
  read_liberty $flops
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $nldm/$sram.lib
}

# NETLISTS
# The partition's own netlist stands in for each of the four abstracts.
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rsync
foreach partition $partitions {
  set cell [get_cells $partition]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
    fail "$partition is not the partition's netlist after linking"
  }
}

# PARASITICS
# OpenROAD writes SPEF with its own divider, which read_spef must match.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

if {$parasitics} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_parasitics $::env(FLAT_PORT_SPEF) -path $partition
  }
  set ::clock_tree_built 1

  # A copy read under the wrong path leaves its nets bare, which only this shows
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found [0-9]+ unannotated drivers\.\n(.*)Found [0-9]+ partially} $annotation -> names]} {
    fail "no parasitic annotation report"
  }

  # Drivers without loads (unread inputs and macro outputs) need none
  set bare 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare > 0} {
    fail "$bare loaded nets have no parasitics"
  }
} else {
  puts "NOTE: no parasitics are read and clocks are ideal, so these figures are no sign-off figures"
  set ::clock_tree_built 0
}

# CONSTRAINTS
# The top's SDC disables the idle MAC clock pin of each abstract. Flat, that
# pin leads into the partition's root mux, which the partition's case
# analysis below holds instead, so the call on a hierarchical cell is dropped.
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing {args} {
  set objects [lindex $args end]
  set leaves {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Instance" && [get_property $object is_hierarchical]} {
      continue
    }
    lappend leaves $object
  }
  if {[llength $leaves]} {
    sdc_set_disable_timing {*}[lrange $args 0 end-1] $leaves
  }
}
read_sdc $::env(FLAT_CONSTRAINTS)/rsync_$mode.sdc
rename set_disable_timing {}
rename sdc_set_disable_timing set_disable_timing

# PARTITION CONSTRAINTS
# The partition's SDC in the top's clock names: each copy's MAC clocks carry
# the port number, and the core clock is the top's core root.
set core_clock [dict get {rate100 clk_core rate50 clk_core_div2 shift scan_clk} $mode]
foreach partition $partitions {
  set n [string index $partition end]
  set mux $partition/u_clkmux.u_mux

  # The MAC root mux is held on one side by its gate enables, because the
  # select only reaches them through the mux's own synchronizers.
  if {$mode ne "shift"} {
    set rate50 [expr {$mode eq "rate50"}]
    set_case_analysis [expr {!$rate50}] [get_pins $mux.u_gate_a/B]
    set_case_analysis $rate50 [get_pins $mux.u_gate_b/B]
  }

  foreach {from to} [list clk_mac100_$n clk_mac50_$n clk_mac50_$n clk_mac100_$n] {
    # Synchronized mux enables: bound the wire to the first stage
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Synchronized mux enables: no hold relation between the MAC clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  if {$mode ne "shift"} {
    set mac_clock [expr {$mode eq "rate100" ? "clk_mac100_$n" : "clk_mac50_$n"}]
    foreach {from to} [list $mac_clock $core_clock $core_clock $mac_clock] {
      # FIFO pointers and words between the MAC root and the core: bound skew between bits
      set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      # FIFO pointers and words between the MAC root and the core: no hold relation
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }

  # The top's SDC bounds these pins with -to, which finds no endpoint once
  # the pins are hierarchical, so the same bounds are given through them.
  set partition_async [get_pins "$partition/rst_mac_n $partition/cfg_*"]
  # Partition reset and configuration pins are synchronized inside: bound the wire only
  set_max_delay 833 -ignore_clock_latency -through $partition_async
  # Partition reset and configuration pins are synchronized inside: no hold relation
  set_false_path -hold -through $partition_async
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# REPORTS
# Slack in ps, the unit of the kit's Liberty
set digits 1
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list - - -]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
               [get_full_name [get_property $end startpoint]] \
               [get_full_name [get_property $end endpoint]]]
}

puts "\nFLAT TIMING $mode $corner"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_tns -digits $digits
report_wns -digits $digits
report_worst_slack -max -digits $digits
report_worst_slack -min -digits $digits
report_checks -path_delay max -format full_clock_expanded -digits $digits
report_checks -path_delay min -format full_clock_expanded -digits $digits

foreach {check side} {setup max hold min} {
  puts $summary "$check\tall\t[join [worst_path $side] \t]"
}

# Paths that cross a partition's boundary, in either direction. The reset
# and configuration pins carry only the bounded paths above, which count
# among the design's worst but would hide the clocked paths here.
foreach partition $partitions {
  set async [get_pins "$partition/rst_mac_n $partition/cfg_*"]
  set boundary {}
  foreach pin [get_pins $partition/*] {
    if {[lsearch -exact $async $pin] < 0} {
      lappend boundary $pin
    }
  }
  foreach {check side} {setup max hold min} {
    puts $summary "$check\t$partition\t[join [worst_path $side -through $boundary] \t]"
  }
  puts "\nWorst setup path across $partition"
  report_checks -path_delay max -through $boundary -format full_clock_expanded -digits $digits
  puts "\nWorst hold path across $partition"
  report_checks -path_delay min -through $boundary -format full_clock_expanded -digits $digits
}

puts $summary "parasitics\t[expr {$parasitics ? {extracted} : {none}}]"
close $summary
