source /opt/signoff/sdc.tcl

# Port budgets in ps, rounded up so that a share of a period is never short
proc share {percent period} {
  expr {ceil($percent * $period) / 100.0}
}

set period(clk_core) 833.333
set period(clk_core_div2) 1666.667
set period(clk_mac100) 1280
set period(clk_mac50) 2560
set period(scan_clk) 10000

set mac_mux u_clkmux.u_mux

# CORE CLOCK
# The top's core root arrives on clk_core: the full rate, the divided clock,
# or in shift the scan clock, which also reaches the MAC root through its own pin.
if {$mode eq "shift"} {
  set core_clock scan_clk
  create_clock -name scan_clk -period $period(scan_clk) [get_ports {scan_clk clk_core}]
} else {
  set core_clock [expr {$mode eq "rate100" ? "clk_core" : "clk_core_div2"}]
  create_clock -name $core_clock -period $period($core_clock) [get_ports clk_core]
}

# MAC CLOCKS
# Both run in every mode, shift too, since the mux synchronizers stay on them.
create_clock -name clk_mac100 -period $period(clk_mac100) [get_ports clk_mac100]
create_clock -name clk_mac50 -period $period(clk_mac50) [get_ports clk_mac50]

# UNCERTAINTY
foreach clock [array names period] {
  if {![llength [get_clocks -quiet $clock]]} continue
  set_clock_uncertainty -setup [share 3 $period($clock)] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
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

  # The MAC root mux is held on one side by its gate enables, because the
  # select only reaches them through the mux's own synchronizers.
  set rate50 [expr {$mode eq "rate50"}]
  set_case_analysis [expr {!$rate50}] [get_pins $mac_mux.u_gate_a/B]
  set_case_analysis $rate50 [get_pins $mac_mux.u_gate_b/B]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {mac_rx_tready mac_tx_t*} -filter "direction == output"]
set_load 10 [get_ports {desc_* txq_ready txq_drop txq_sent txq_cut scan_out*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MAC INTERFACE
set mac_inputs [get_ports {mac_rx_* mac_tx_tready} -filter "direction == input"]
set mac_outputs [get_ports {mac_rx_tready mac_tx_*} -filter "direction == output"]
if {$mode eq "shift"} {
  set mac_clock scan_clk
} else {
  set mac_clock [expr {$mode eq "rate100" ? "clk_mac100" : "clk_mac50"}]
}
set outside [at_mean_arrival $mac_clock]
set_input_delay {*}$outside -max [share 40 $period($mac_clock)] $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max [share 40 $period($mac_clock)] $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# CORE INTERFACE
# The boundary is registered on this side, with desc_ready and txq_valid
# steering only an enable or a clock gate, so the top gets 70% of the core
# period for its own logic and the wire. rst_core_n comes already
# synchronized from a flop of the top's clock generator.
set core_inputs [get_ports {rst_core_n desc_ready txq_valid txq_data* txq_keep* txq_last txq_time* txq_late}]
set core_outputs [get_ports {desc_valid desc_status desc_data* txq_ready txq_drop txq_sent txq_cut}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max [share 70 $period($core_clock)] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [share 70 $period($core_clock)] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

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
# The MAC reset enters through its own synchronizer, so only the wire to the first stage is bounded.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_mac_n]
# The MAC reset enters through its own synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports rst_mac_n]
# Quasi-static configuration enters a synchronizer in each MAC clock that reads it, so only the wire to the first stage is bounded.
set_max_delay 833 -ignore_clock_latency -from [get_ports cfg_*]
# Quasi-static configuration has no hold relation to any clock.
set_false_path -hold -from [get_ports cfg_*]

# CLOCK CROSSINGS
# The two MAC clocks meet only in the root mux, where each side's enable is
# synchronized into the other side's clock.
foreach {from to} {clk_mac100 clk_mac50 clk_mac50 clk_mac100} {
  # Synchronized mux enables: bound the wire to the first stage
  set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Synchronized mux enables: no hold relation between the MAC clocks
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The descriptor and transmit FIFOs cross between the MAC root and the core
# by Gray pointers and synchronizers, and their words are read only behind a
# synchronized pointer.
if {$mode ne "shift"} {
  foreach {from to} [list $mac_clock $core_clock $core_clock $mac_clock] {
    # FIFO pointers and words between the MAC root and the core: bound skew between bits
    set_max_delay 833 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # FIFO pointers and words between the MAC root and the core: no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
