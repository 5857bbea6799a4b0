set root [file dirname [file dirname [file normalize [info script]]]]
set layout [expr {[info exists ::env(PORT_MAC_DB)] ? $::env(PORT_MAC_DB) : "build/flow/rsync_port/results/asap7/rsync_port/final/6_final.odb"}]
set spef [expr {[info exists ::env(PORT_MAC_SPEF)] ? $::env(PORT_MAC_SPEF) : "build/flow/rsync_port/views_final/rsync_port.spef"}]
set output [expr {[info exists ::env(PORT_MAC_OUT)] ? $::env(PORT_MAC_OUT) : "constraints/rsync_port_mac_latency.tcl"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corners {SS TT FF}
set clocks {rate100 clk_mac100 rate50 clk_mac50 shift scan_clk}
# The ports that carry each clock into the partition: in shift scan_clk
# reaches the MAC side through the scan_clk pin and the core side through
# the clk_core pin, and the partition's budgets count from all of them.
set clock_ports {clk_mac100 clk_mac100 clk_mac50 clk_mac50 scan_clk {scan_clk clk_core}}
set slews {0 20 40 60 80}

# ONE CORNER AND MODE
if {[info exists ::env(PORT_MAC_SESSION)]} {
  lassign $::env(PORT_MAC_SESSION) corner mode

  # The flow's flop libraries, whose clock gates pass the clock in every mode
  set nldm $flow_home/platforms/asap7/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      if {$group eq "SEQ"} {
        read_liberty $root/build/liberty/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_${date}.lib
      } else {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib*] 0]
      }
    }
  }
  read_db $layout

  # The partition's extracted wires, as its hand-off views were written
  # with them; ASAP7 has one set of extraction rules for every corner.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # The top drives the MAC clock pins from its own tree, so the partition's
  # driving cell is kept off them and the pin's slew is stepped instead.
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set inputs [lmap port [lindex $args end] {
      if {[get_name $port] in {clk_mac100 clk_mac50 scan_clk clk_core}} continue
      set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $inputs
  }
  set ::constraints_dir $root/constraints
  read_sdc $root/constraints/rsync_port_$mode.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # The SDC sets some of the same global names
  lassign $::env(PORT_MAC_SESSION) corner mode
  set clock [dict get $clocks $mode]

  # Early and late arrival around the helper's mean, spread as the registers'
  # own early and late means are, so that the top's launch and capture carry
  # the derates as a reference register's arrival does
  proc mean_arrivals {clock} {
    set early 0.0
    set late 0.0
    set count 0
    foreach {edge mark} {rise_clock rise fall_clock fall} {
      foreach pin [all_registers -$edge $clock -edge_triggered -clock_pins] {
        set early [expr {$early + [get_property $pin arrival_min_$mark]}]
        set late [expr {$late + [get_property $pin arrival_max_$mark]}]
        incr count
      }
    }
    list [expr {$early / $count}] [expr {$late / $count}] $count
  }

  foreach slew $slews {
    set_input_transition $slew [get_ports [dict get $clock_ports $clock]]
    lassign [mean_arrivals $clock] early late count
    set mean [mean_clock_arrival $clock]
    set spread [expr {($late - $early) / 2}]
    puts "latency $corner $clock $slew [format %.1f [expr {$mean - $spread}]] [format %.1f [expr {$mean + $spread}]]"
  }

  # Partition sign-off counts from behind the driving cell
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports [dict get $clock_ports $clock]]
  puts "driven $corner $clock [format %.1f [mean_clock_arrival $clock]]"
  exit
}

# ALL CORNERS AND MODES
# Each corner is timed in a session of its own, as sign-off does.
cd $root
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set latency {}
foreach corner $corners {
  foreach {mode clock} $clocks {
    set ::env(PORT_MAC_SESSION) [list $corner $mode]
    set log [exec $openroad -exit -no_init -threads 1 -no_splash [info script] 2>@1]
    foreach line [split $log "\n"] {
      if {[regexp {^latency (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> at name slew early late]} {
        dict lappend latency $at,$name,early $early
        dict lappend latency $at,$name,late $late
      } elseif {[regexp {^driven (\S+) (\S+) (\S+)$} $line -> at name time]} {
        puts "$at $name: $time ps behind the partition's driving cell"
      }
    }
    if {![dict exists $latency $corner,$clock,late] || [llength [dict get $latency $corner,$clock,late]] != [llength $slews]} {
      puts stderr $log
      error "no latency for $clock at $corner"
    }
  }
}
unset ::env(PORT_MAC_SESSION)

set file [open $output w]
puts $file "# Generated by scripts/port_mac_latency.tcl from the routed partition; do not edit."
puts $file "# $layout, md5 [lindex [exec md5sum $layout] 0]"
# Each extraction writes its time into the SPEF, so its sum leaves that line out
puts $file "# $spef without its *DATE line, md5 [lindex [exec grep -v {^\*DATE } $spef | md5sum] 0]"
puts $file ""
puts $file "# Mean early and late clock arrival at the MAC registers of rsync_port after its clock pin,"
puts $file "# in ps, against the pin's slew"
puts $file "set ::port_mac_slews {$slews}"
dict for {key times} $latency {
  puts $file "set ::port_mac_latency($key) {$times}"
}
close $file
puts "wrote $output"
