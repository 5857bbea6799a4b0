# SHIFT HOLD MARGINS OF THE HAND-OFF
# Read by the partition's hold repair sessions in shift (mode_hold.tcl and
# eco_repair.tcl), after the mode's constraints, at one corner a session.
# Sign-off and the views read the constraints alone, so these margins only
# place delay cells; they change no budget that the block is judged by.
#
# 1. Scan clock pin late. The top reaches this block's scan_clk pin and its
#    clk_core pin, which both carry scan_clk in shift, on branches of its
#    own, while the block closes with both at one arrival. On the routed top
#    of run T20 the scan_clk pin at its late arrival came up to 38.4 ps (FF)
#    and 53.4 ps (SS) after the clk_core pin at its early one, and flat
#    timing read -40.8 ps of shift hold from core-side to MAC-side registers
#    inside u_port1. Hold is therefore repaired with scan_clk taken
#    SHIFT_SCAN_LATE ps late at the pin, which delays every path captured on
#    the MAC side, MAC inputs included.
# 2. mac_tx_tready earlier. The top counts its shift MAC budgets from its
#    own registers' mean, as the specification asks, and this block from a
#    core-side register of its own. On T20 the top's reference launched
#    mac_tx_tready 59.8 ps (FF) and 98.0 ps (SS) earlier, as seen from this
#    block's registers, than the block's own reference: -41.0 and -28.4 ps
#    of shift hold at the top where the block alone read +18.8 and +69.6 ps.
#    The other MAC inputs take their delay cells at the top, where they have
#    over 260 ps of rate100 setup; mac_tx_tready has 15 ps there, since its
#    branch to the data clock gate's enable is the longest, so its hold
#    delay belongs on its short branches in here (the output registers,
#    about 190 ps of rate100 setup at SS). Its minimum input delay is taken
#    SHIFT_TREADY_EARLY ps below the reference, on top of item 1.
# Each variable gives a value in ps for each corner: "slow S fast F".
set corner $::env(TIMING_CORNER)
foreach name {SHIFT_SCAN_LATE SHIFT_TREADY_EARLY} {
  if {![dict exists $::env($name) $corner]} {
    utl::error FLW 1101 "$name gives no value for corner $corner"
  }
}
set late [dict get $::env(SHIFT_SCAN_LATE) $corner]
set early [dict get $::env(SHIFT_TREADY_EARLY) $corner]

# The register that the constraints chose as the reference of the MAC
# budgets, when read_sdc measured the mean arrival.
set chosen [array names ::clock_arrival::chosen scan_clk,*]
if {[llength $chosen] != 1} {
  utl::error FLW 1102 "shift constraints chose [llength $chosen] scan_clk reference registers, not one"
}
set reference $::clock_arrival::chosen([lindex $chosen 0])
set tready [get_ports mac_tx_tready]
set before [get_property $tready slack_min]
set_input_delay -clock scan_clk -reference_pin $reference -min [expr {-$early}] $tready
set_clock_latency -source -late $late [get_ports scan_clk]
utl::info FLW 1103 [format "shift hold margins at %s: scan_clk pin %s ps late, mac_tx_tready %s ps early (reference %s); tready hold slack %.1f -> %.1f ps" \
  $corner $late $early [sta::get_full_name $reference] $before [get_property $tready slack_min]]
