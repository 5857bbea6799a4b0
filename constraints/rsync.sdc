source /opt/signoff/sdc.tcl

# Port budgets in ps, rounded up so that a share of a period is never short
proc share {percent period} {
  expr {ceil($percent * $period) / 100.0}
}

set period(clk_core) 833.333
set period(clk_core_div2) 1666.667
set period(hclk) 4000
set period(clk_mac100) 1280
set period(clk_mac50) 2560
set period(scan_clk) 10000

set core_mux u_clkgen.u_core_mux
set ports {0 1 2 3}

# CORE CLOCKS
# clk_core runs in every mode: the divider, the reset release and src_phase sit
# on it ahead of the root mux, and in shift too.
create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]

# The divided clock is created on the gate after the divider's flop, since the
# tree builder fails on a clock created on a register output. In rate100 it
# clocks only the root mux's side-b synchronizer and enable.
create_generated_clock -name clk_core_div2 -source [get_ports clk_core] -divide_by 2 [get_pins u_clkgen.u_div_buf/Y]

# FABRIC CLOCK
# hclk reaches only the fabric root mux, which passes scan_clk in shift.
if {$mode ne "shift"} {
  create_clock -name hclk -period $period(hclk) [get_ports hclk]
}

# MAC CLOCKS
# They reach only the partitions, whose mux synchronizers run on them in every mode.
foreach n $ports {
  create_clock -name clk_mac100_$n -period $period(clk_mac100) [get_ports clk_mac100_$n]
  create_clock -name clk_mac50_$n -period $period(clk_mac50) [get_ports clk_mac50_$n]
}

# The MAC registers all sit inside the partitions, so where the partitions
# are views the top has no register of a MAC clock to count the MAC budgets
# from. Each port then gets a virtual copy of the mode's MAC clock, which
# MAC INTERFACES places at the partition registers' mean arrival. In shift
# the MAC ports are timed against scan_clk, which has registers at the top,
# and the specification's budgets count from their mean arrival: a virtual
# copy of scan_clk at the partition registers' mean (e5cb87b) sat 88.5 ps
# later, and sign-off's SDC check judged the shift MAC budgets easier than
# the specification on run T14 (minimum input delay +88.5 ps, maximum output
# delay 3.911 ns against 4). Shift counts from at_mean_arrival again.
set port_views [expr {![get_property [get_cells u_port0] is_hierarchical]}]
set virtual_macs [expr {$mode ne "shift" && $port_views}]
set mac_base [dict get {rate100 clk_mac100 rate50 clk_mac50 shift scan_clk} $mode]
# The partition pins through which that clock reaches the partition's
# registers: in shift scan_clk clocks the MAC side through the scan_clk pin
# and the core side through the clk_core pin.
set mac_pins [dict get {rate100 clk_mac100 rate50 clk_mac50 shift {scan_clk clk_core}} $mode]
if {$virtual_macs} {
  foreach n $ports {
    create_clock -name ${mac_base}_${n}_virtual -period $period($mac_base)
  }
}

# One view of the partition serves every mode, so its MAC-side arcs name both
# MAC clock pins. Its root mux passes only the mode's MAC clock, so the arcs of
# the other pin are disabled, as the mux's case analysis does inside.
if {$mode ne "shift"} {
  set idle_mac_pin [expr {$mode eq "rate100" ? "clk_mac50" : "clk_mac100"}]
  foreach n $ports {
    set_disable_timing -from $idle_mac_pin [get_cells u_port$n]
  }
}

# SCAN CLOCK
if {$mode eq "shift"} {
  create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]
}

# UNCERTAINTY
foreach clock [get_clocks *] {
  regsub {_[0-3](_virtual)?$} [get_name $clock] {} base
  set_clock_uncertainty -setup [share 3 $period($base)] $clock
  set_clock_uncertainty -hold 8 $clock
}

# MODE SELECTION
if {$mode eq "shift"} {
  # Shift: the DFT muxes pass scan_clk to every root and the scan flops take SI
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: the DFT muxes pass the functional roots and the scan flops take D
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds scan_clk low outside shift, so the partitions' scan
  # clock pins and the DFT muxes' scan inputs are static
  set_case_analysis 0 [get_ports scan_clk]

  # The core root mux is held on one side by its gate enables, because the
  # rate bit only reaches them through the mux's own synchronizers.
  set rate50 [expr {$mode eq "rate50"}]
  set_case_analysis [expr {!$rate50}] [get_pins $core_mux.u_gate_a/B]
  set_case_analysis $rate50 [get_pins $core_mux.u_gate_b/B]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports {src_tready src_phase}]
set_load 10 [get_ports {ahb_* scan_out*} -filter "direction == output"]
foreach n $ports {
  # The specification gives the abutting MAC 4 fF in the rate modes only, so shift takes the default
  set mac_load [expr {$mode eq "shift" ? 10 : 4}]
  set_load $mac_load [get_ports "mac${n}_rx_tready mac${n}_tx_t*" -filter "direction == output"]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# SOURCE INTERFACE
# src_phase comes from a clk_core flop ahead of the root mux in every mode.
set src_inputs [get_ports src_* -filter "direction == input"]
if {$mode eq "shift"} {
  set root_clock scan_clk
} else {
  set root_clock [expr {$mode eq "rate100" ? "clk_core" : "clk_core_div2"}]
}
set outside [at_mean_arrival $root_clock]
set_input_delay {*}$outside -max [share 50 $period($root_clock)] $src_inputs
set_input_delay {*}$outside -min 0 $src_inputs
set_output_delay {*}$outside -max [share 45 $period($root_clock)] [get_ports src_tready]
set_output_delay {*}$outside -min 0 [get_ports src_tready]

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max [share 45 $period(clk_core)] [get_ports src_phase]
set_output_delay {*}$outside -min 0 [get_ports src_phase]

# AHB-LITE
set ahb_clock [expr {$mode eq "shift" ? "scan_clk" : "hclk"}]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set outside [at_mean_arrival $ahb_clock]
set_input_delay {*}$outside -max [share 45 $period($ahb_clock)] $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max [share 45 $period($ahb_clock)] $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# MAC INTERFACES
# A virtual MAC clock arrives where the partition's registers see the real
# one on average: the top's delivery to the partition's clock pin, then the
# partition's own latency after the pin, which the routed partition gives
# for each corner and pin slew. Before the tree the latency is 0, since
# at_mean_arrival counts from the ideal edge then too.
source [file join $constraints_dir rsync_port_mac_latency.tcl]

proc port_mac_latency {corner clock side slew} {
  set slews $::port_mac_slews
  set times $::port_mac_latency($corner,$clock,$side)
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  set i 1
  while {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {
    incr i
  }
  lassign [lrange $slews $i-1 $i] low high
  lassign [lrange $times $i-1 $i] early late
  expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}
}

# Sign-off times one corner a session, the flow one or both. With both, the
# early arrival is the earlier corner's and the late one the later corner's.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set mac_corners $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(TIMING_CORNER)] && $::env(TIMING_CORNER) ne ""} {
  set mac_corners [dict get {slow SS fast FF typical TT} $::env(TIMING_CORNER)]
} else {
  set mac_corners {SS FF}
}

foreach n $ports {
  set base $mac_base
  set mac_clock [expr {$mode eq "shift" ? "scan_clk" : "${base}_$n"}]
  set mac_period $period($base)
  set mac_inputs [get_ports "mac${n}_rx_* mac${n}_tx_tready" -filter "direction == input"]
  set mac_outputs [get_ports "mac${n}_rx_tready mac${n}_tx_*" -filter "direction == output"]
  if {$virtual_macs} {
    set early 0.0
    set late 0.0
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [get_clocks $mac_clock]
      set firsts {}
      set lasts {}
      set slews {}
      foreach name $mac_pins {
        set pin [get_pins u_port$n/$name]
        set first [get_property $pin arrival_min_rise]
        set last [get_property $pin arrival_max_rise]
        if {![string is double -strict $first] || ![string is double -strict $last]} {
          error "$mac_clock does not reach u_port$n/$name"
        }
        lappend firsts $first
        lappend lasts $last
        lappend slews [get_property $pin slew_max_rise]
      }
      set first [tcl::mathfunc::min {*}$firsts]
      set last [tcl::mathfunc::max {*}$lasts]
      set slew [tcl::mathfunc::max {*}$slews]
      set early [tcl::mathfunc::min {*}[lmap mac_corner $mac_corners {
        expr {$first + [port_mac_latency $mac_corner $base early $slew]}
      }]]
      set late [tcl::mathfunc::max {*}[lmap mac_corner $mac_corners {
        expr {$last + [port_mac_latency $mac_corner $base late $slew]}
      }]]
    }
    set mac_clock [expr {$mode eq "shift" ? "scan_clk_${n}_virtual" : "${mac_clock}_virtual"}]
    set_clock_latency -source -early $early [get_clocks $mac_clock]
    set_clock_latency -source -late $late [get_clocks $mac_clock]
    set outside [list -clock $mac_clock]
  } else {
    set outside [at_mean_arrival $mac_clock]
  }
  set_input_delay {*}$outside -max [share 40 $mac_period] $mac_inputs
  set_input_delay {*}$outside -min 0 $mac_inputs
  set_output_delay {*}$outside -max [share 40 $mac_period] $mac_outputs
  set_output_delay {*}$outside -min 0 $mac_outputs
}

# SCAN
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max [share 40 $period(scan_clk)] [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max [share 40 $period(scan_clk)] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  # scan_in is idle with scan_en low and is bounded like an asynchronous input
  set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in*]
  # scan_in is idle with scan_en low and is bounded like an asynchronous input
  set_false_path -hold -from [get_ports scan_in*]
  # scan_out follows its chain's last flop with scan_en low, and nothing samples it
  set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]
}

# ASYNCHRONOUS INPUTS
# Resets enter through synchronizers in their own domains, so only the wire to the first stage is bounded.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_*]
# Resets enter through their own synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports rst_*]

# PARTITION PINS
# The partitions synchronize their MAC resets and the configuration in their
# own clocks, so the wires to those pins are bounded like any crossing. Their
# rst_core_n is a clk_core flop of the clock generator, timed as core data.
set partition_async [get_pins {u_port*/rst_mac_n u_port*/cfg_*}]
# Partition reset and configuration pins are synchronized inside: bound the wire only
set_max_delay 833 -ignore_clock_latency -to $partition_async
# Partition reset and configuration pins are synchronized inside: no hold relation
set_false_path -hold -to $partition_async

# CLOCK CROSSINGS
# The rate bit crosses between hclk and the core by synchronizers, and
# counter reads, CLEAR.TABLES and the TIMEOUT and RET_LIFE words by
# four-phase handshakes. The words of a handshake are held while its
# request crosses, so one bound serves them and the request alike.
if {$mode ne "shift"} {
  foreach {from to} {hclk clk_core clk_core hclk hclk clk_core_div2 clk_core_div2 hclk} {
    # Handshake and synchronizer crossings between hclk and the core: bound the wire to the first stage and the held words alike
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Handshake and synchronizer crossings between hclk and the core: no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# In shift the registers are on scan_clk, and the rate bit and the core reset
# release still cross to and from the clk_core flops ahead of the root mux.
if {$mode eq "shift"} {
  foreach {from to} {scan_clk clk_core clk_core scan_clk scan_clk clk_core_div2} {
    # Rate bit and reset release between scan_clk and the raw core clock: bound the wire to the first stage
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Rate bit and reset release between scan_clk and the raw core clock: no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
