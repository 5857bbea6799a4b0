# SHIFT HOLD MARGIN OF mac_tx_tready
# Read by the partition's hold repair sessions in shift (mode_hold.tcl and
# eco_repair.tcl) after the mode's constraints, at one corner a session,
# just before hold repair; shift_hold_release undoes its net guard after
# it. Sign-off and the views read the constraints alone, so the margin
# only places delay cells; it changes no budget that the block is judged by.
#
# The top counts its shift MAC budgets from its own registers' mean, as the
# specification asks, and this block from a core-side register of its own.
# On the routed top of run T20 the top's reference launched mac_tx_tready
# 59.8 ps (FF) and 98.0 ps (SS) earlier, as this block's registers see it,
# than the block's own reference did: -41.0 and -28.4 ps of shift hold at
# the top where the block alone read +18.8 and +69.6 ps (run P13). The other
# MAC inputs take their delay cells at the top, where they keep over 260 ps
# of rate100 setup; mac_tx_tready keeps 15 ps there, because its branch to
# the transmit data clock gate's enable is long, so its delay belongs on its
# short branches in here (the output registers, about 190 ps of rate100
# setup at SS). Its minimum input delay is therefore taken
# SHIFT_TREADY_EARLY ps below the reference (flow/rsync_port/config.mk
# gives the values and what they leave to the top).
#
# A shift session times setup against the 10 ns scan period, so hold
# repair, which buffers the first driver on a short path whose loads fail,
# would put its cells on the pin's trunk and cost every branch its rate100
# setup (run P14: three delay cells in a row behind the pin, rate100 setup
# -169.1 ps at the clock gate's enable). The nets of every path from the pin
# whose shift setup lies within SHIFT_TREADY_GUARD ps of the pin's worst
# are therefore held untouched while hold is repaired: the setup of a
# path from an input port differs between shift and rate100 by one offset
# for all its MAC-side branches, so these are the pin's rate100-critical
# branches. They are chosen at SS, in the slow session, before its repair,
# and the fast session that follows in the same stage holds the same nets:
# at FF the branches that the slow session delayed come out ahead of the
# clock gate's, and a guard chosen there held them too (run P15's first
# tree stage: mac_tx_tready left at -24.7 ps against its margin at FF).
# Each variable gives a value in ps for each corner: "slow S fast F".
set corner $::env(TIMING_CORNER)
if {![dict exists $::env(SHIFT_TREADY_EARLY) $corner]} {
  utl::error FLW 1101 "SHIFT_TREADY_EARLY gives no value for corner $corner"
}
set early [dict get $::env(SHIFT_TREADY_EARLY) $corner]
set guard $::env(SHIFT_TREADY_GUARD)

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

# Guard of the pin's setup-critical branches.
set guard_file $::env(OBJECTS_DIR)/shift_hold_guard.txt
set worst [get_property $tready slack_max]
set ::shift_hold_nets {}
set ::shift_hold_ends {}
set ends 0
if {$corner eq "slow"} {
  foreach path_end [find_timing_paths -path_delay max -from $tready -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max [expr {$worst + $guard}]] {
    incr ends
    lappend ::shift_hold_ends [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
      } elseif {[get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        continue
      }
      if {[llength $net] && [lsearch -exact $::shift_hold_nets [get_full_name $net]] < 0} {
        lappend ::shift_hold_nets [get_full_name $net]
      }
    }
  }
  if {!$ends || ![llength $::shift_hold_nets]} {
    utl::error FLW 1104 "no setup path from mac_tx_tready to guard"
  }
  utl::info FLW 1108 "guarded paths end at [join $::shift_hold_ends {, }]"
  set file [open $guard_file w]
  puts $file $::shift_hold_nets
  close $file
} else {
  if {![file exists $guard_file]} {
    utl::error FLW 1106 "$guard_file is missing: the slow session chooses the guard"
  }
  set file [open $guard_file]
  set ::shift_hold_nets [string trim [read $file]]
  close $file
  set missing {}
  foreach name $::shift_hold_nets {
    if {![llength [get_nets -quiet $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || ![llength $::shift_hold_nets]} {
    utl::error FLW 1107 "guarded nets not found: [lrange $missing 0 4]"
  }
}
set_dont_touch [get_nets $::shift_hold_nets]
utl::info FLW 1103 [format "shift hold margin at %s: mac_tx_tready %s ps early (reference %s), hold slack %.1f -> %.1f ps; %d nets held (%s)" \
  $corner $early [sta::get_full_name $reference] $before [get_property $tready slack_min] [llength $::shift_hold_nets] \
  [expr {$corner eq "slow" ? "$ends setup paths within $guard ps of [format %.1f $worst] ps" : "the slow session's"}]]

proc shift_hold_release {} {
  unset_dont_touch [get_nets $::shift_hold_nets]
  set worst [get_property [get_ports mac_tx_tready] slack_min]
  utl::info FLW 1105 [format "mac_tx_tready hold slack after repair %.1f ps; %d guarded nets released" $worst [llength $::shift_hold_nets]]
}
