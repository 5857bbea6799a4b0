set block [ord::get_db_block]

# LEVELS OF THE REGISTER TREE
# Down from each tap through the tree's buffers, with each net's depth below
# its tap. A net that reaches a register is a leaf.
set buffer_masters [concat $::env(CTS_BUF_LIST) $::env(TAP_BUFFER)]
set levels {}
foreach tap $::tap_nets {
  set pending [list [list [$block findNet $tap] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] getName] in $buffer_masters} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      } else {
        set is_leaf 1
      }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend levels [list $net $depth $is_leaf $x $y]
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM's clock gate (or the SRAM, where it has none) goes on an inner
# net of the register tree, not on a leaf: the gate adds its own delay, and
# on a leaf the SRAMs were clocked up to 180 ps after the registers. The
# gates are taken to SRAM_GATE_CELL first. Each path starts on the nearest
# net one level below its tap, and then moves to the inner net within
# SRAM_HANG_DISTANCE um whose arrival plus the path's own delay comes
# nearest to the arrival at the nearest leaf.
proc rise_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" || [string is double -strict $arrival] == 0 ? 0.0 : $arrival}]
}

set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
foreach pin $::taken_off {
  set inst [$pin getInst]
  if {[[$inst getMaster] getType] ne "BLOCK" && [[$inst getMaster] getName] ne $::env(SRAM_GATE_CELL)} {
    $inst swapMaster $gate_master
  }
}

proc nearest_net {x y candidates} {
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net depth is_leaf net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set inner [lsearch -all -inline -index 2 -exact $levels 0]
set first [lsearch -all -inline -index 1 -exact $inner 1]
set leaves [lsearch -all -inline -index 2 -exact $levels 1]
foreach pin $::taken_off {
  lassign [[$pin getInst] getLocation] x y
  $pin connect [nearest_net $x $y $first]
}
estimate_parasitics -placement

set limit [[ord::get_db_block] micronsToDbu $::env(SRAM_HANG_DISTANCE)]
set moved 0
foreach pin $::taken_off {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set sram_pin $pin
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set sram_pin [lindex [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]] 0]
  }
  set own_delay [expr {[rise_arrival $sram_pin] - [rise_arrival $pin]}]
  set leaf [nearest_net $x $y $leaves]
  set target [rise_arrival [$leaf getFirstOutput]]
  set best [$pin getNet]
  set best_error [expr {abs([rise_arrival [$best getFirstOutput]] + $own_delay - $target)}]
  foreach candidate $inner {
    lassign $candidate net depth is_leaf net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $limit} {
      continue
    }
    set error [expr {abs([rise_arrival [$net getFirstOutput]] + $own_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$pin getNet]} {
    $pin disconnect
    $pin connect $best
    incr moved
  }
}
estimate_parasitics -placement
set arrivals {}
foreach pin $::taken_off {
  set inst [$pin getInst]
  set sram_pin $pin
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set sram_pin [lindex [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]] 0]
  }
  lappend arrivals [rise_arrival $sram_pin]
}
utl::info FLW 928 [format "%d SRAM clock paths hung on inner nets of the register tree (%d moved from the first level), SRAM clocks at %.1f to %.1f ps" \
  [llength $::taken_off] $moved [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# CLOCK GENERATOR LINES
# Delay cells go ahead of each line of the clock generator's late registers
# until they are clocked CLOCK_LINE_LEAD ps before the mean arrival at the
# source ports' registers, around which sign-off holds every port register
# within 5% of the period.
set port_clocks {}
foreach cell [concat [get_fanout -from [get_ports src_* -filter "direction == input"] -endpoints_only -flat -only_cells] \
                [get_fanin -to [get_ports src_tready] -startpoints_only -flat -only_cells]] {
  set clock_pin [sta::find_pin [get_full_name $cell]/CLK]
  if {$clock_pin ne "" && $clock_pin ne "NULL" && [string is double -strict [get_property $clock_pin arrival_max_rise]]} {
    dict set port_clocks [get_full_name $clock_pin] $clock_pin
  }
}
if {[dict size $port_clocks] == 0} {
  utl::error FLW 944 "No clocked register found on the source ports"
}
set total 0.0
dict for {name clock_pin} $port_clocks {
  set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
}
set port_mean [expr {$total / [dict size $port_clocks]}]

proc line_arrival {sinks} {
  return [tcl::mathfunc::max {*}[lmap sink $sinks {rise_arrival $sink}]]
}

proc add_delay {head count name x y in_fence} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_LINE_DELAY)]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::line_delays($name)]
    set input [$head findITerm A]
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $master clk_core_${name}_delay_$index]
    set net [odb::dbNet_create $block clk_core_${name}_delay_$index]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    $buffer setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $buffer setPlacementStatus PLACED
    if {$in_fence} {
      [$block findGroup clkgen] addInst $buffer
    }
    set head $buffer
  }
  return $head
}

# The partitions' scan_clk pins aim CLOCK_SCAN_OFFSET ps ahead of the
# arrival at their clk_core pins, which in shift carry scan_clk too, so that
# the partitions' own crossings between the two stay inside what their
# sign-off saw (flow/rsync/config.mk). They stay CLOCK_SCAN_LEAD ps ahead of
# the mean, since the MAC inputs' hold in shift counts from it.
set partition_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_arrivals [rise_arrival [$inst findITerm clk_core]]
  }
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
utl::info FLW 946 [format "Partitions' clk_core pins at %s ps" [join [lmap value $partition_arrivals {format %.1f $value}] ", "]]

# The scan line is timed with scan_clk as a clock of its own, which the
# rate100 constraints hold low, so the line's target stands apart.
proc scan_line_timing {on} {
  if {$on} {
    unset_case_analysis [get_ports scan_clk]
    create_clock -name scan_line -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_line]
  } else {
    delete_clock [get_clocks scan_line]
    set_case_analysis 0 [get_ports scan_clk]
  }
}

foreach line $::clock_lines {
  lassign $line name head sinks x y
  set ::line_delays($name) 0
  set target [expr {$port_mean - $::env(CLOCK_LINE_LEAD)}]
  if {$name eq "scan"} {
    set target [expr {min($partition_mean - $::env(CLOCK_SCAN_OFFSET), $port_mean - $::env(CLOCK_SCAN_LEAD))}]
    scan_line_timing 1
  }
  set arrival [line_arrival $sinks]
  set start $arrival
  set step 0.0
  for {set round 0} {$round < 8 && $arrival < $target} {incr round} {
    set count [expr {$step > 0 ? max(1, int(($target - $arrival) / $step)) : 1}]
    set head [add_delay $head $count $name $x $y [expr {$name eq "late"}]]
    global_connect
    estimate_parasitics -placement
    set now [line_arrival $sinks]
    set step [expr {($now - $arrival) / $count}]
    set arrival $now
    if {$step <= 0} {
      break
    }
  }
  utl::info FLW 943 [format "Clock line %s: %.1f ps to %.1f ps with %d delay cells, port registers' mean %.1f ps over %d registers" \
    $name $start $arrival $::line_delays($name) $port_mean [dict size $port_clocks]]
  if {$name eq "scan"} {
    scan_line_timing 0
  }
}

# SCAN CHAINS BY CLOCK LEAF
set ::scan_stitch_by_leaf 1
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set ::scan_stitch_by_leaf 0
estimate_parasitics -placement

# NETS OF THE NEW CHAINS
# A chain now ends wherever its last leaf lies, and its scan_out buffer
# stands at the pin: the wire to scan_out[18] was 93 fF, and the setup
# repair left that path 53 ps over its 833 ps bound. Such long wires are
# buffered before the repair.
repair_design_helper
estimate_parasitics -placement

# TIMING REPAIR
# TOP_CTS_SKIP_REPAIR = 1 stops after the tree, to judge the trunk alone.
if {[info exists ::env(TOP_CTS_SKIP_REPAIR)] && $::env(TOP_CTS_SKIP_REPAIR)} {
  return
}
# The platform bars the HB delay cells with its *xp* pattern. They are freed
# for the hold repair, since each source input took seven BUFx2 cells at the
# crowded west edge, and at global route the legalized chains ran up to 113
# ps over setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper

# LEGALIZE
global_connect
detailed_placement
utl::info FLW 929 "Placement violations after the tree [check_placement -verbose]."
estimate_parasitics -placement
