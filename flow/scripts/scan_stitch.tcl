source $::env(SCAN_LIB_TCL)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [expr {[$block micronsToDbu 2.0]}]

# SCAN FLOPS BY ROOT
# Negative-edge flops go to the head of their chain, where they take the bit
# of the flop before them half a cycle late without a lockup latch.
set roots [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [lindex [clock_root [$inst findITerm CLK]] 0]
  lassign [$inst getLocation] x y
  dict lappend roots $root [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
  incr total
}
if {[dict size $roots] > $chain_count} {
  utl::error FLW 901 "[dict size $roots] scan roots need more than $chain_count chains"
}

# CHAINS PER ROOT
# Largest remainder, at least one chain a root.
set shares [dict create]
set given 0
dict for {root flops} $roots {
  set share [expr {max(1, int(double([llength $flops]) * $chain_count / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set best ""
  set best_load 0
  dict for {root flops} $roots {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# ORDER BY LOCATION
# Each root's flops are cut into equal vertical slabs, one a chain, and each
# slab is walked row band by row band, turning at the end of every band.
proc serpentine {items band} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 2] / $band}] $item
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set turn [expr {!$turn}]
  }
  return $order
}

# ORDER BY CLOCK LEAF
# Once the tree is built the chains are stitched again. A hop between two
# leaf nets meets their skew and the derates of their separate branches at
# the fast corner, and four of five such hops had taken a hold cell, against
# one in eighty inside one leaf. Whole leaves go to a chain, and each chain
# is walked from flop to nearest flop, a change of leaf counting as
# leaf_penalty of extra distance.
proc nearest_walk {items penalty} {
  if {![llength $items]} {
    return {}
  }
  set rest [lsort -integer -index 1 $items]
  set current [lindex $rest 0]
  set rest [lrange $rest 1 end]
  set order [list $current]
  while {[llength $rest]} {
    lassign $current - x y - leaf
    set best 0
    set best_cost inf
    set index 0
    foreach item $rest {
      set cost [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {[lindex $item 4] ne $leaf} {
        set cost [expr {$cost + $penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend order $current
  }
  return $order
}

set by_leaf [expr {[info exists ::scan_stitch_by_leaf] && $::scan_stitch_by_leaf}]
set leaf_penalty [$block micronsToDbu 10.0]
set chains {}
dict for {root flops} $roots {
  set share [dict get $shares $root]
  set size [expr {double([llength $flops]) / $share}]
  set slabs {}
  if {$by_leaf} {
    set leaves [dict create]
    foreach flop $flops {
      set leaf [[[[lindex $flop 0] findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [linsert $flop end $leaf]
    }
    set centres {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 1]
      }
      lappend centres [list $leaf [expr {$sum / [llength $members]}]]
    }
    set slab {}
    set count 0
    set boundary 1
    foreach centre [lsort -integer -index 1 $centres] {
      set members [dict get $leaves [lindex $centre 0]]
      if {[llength $slab] && $count + [llength $members] / 2.0 > $boundary * $size} {
        lappend slabs $slab
        set slab {}
        incr boundary
      }
      lappend slab {*}$members
      incr count [llength $members]
    }
    lappend slabs $slab
  } else {
    set flops [lsort -integer -index 1 $flops]
    set step [expr {int(ceil($size))}]
    for {set first 0} {$first < [llength $flops]} {incr first $step} {
      lappend slabs [lrange $flops $first [expr {$first + $step - 1}]]
    }
  }

  # Negative-edge flops lead
  foreach slab $slabs {
    set negative [lsearch -all -inline -index 3 $slab 1]
    set positive [lsearch -all -inline -index 3 $slab 0]
    if {$by_leaf} {
      lappend chains [concat [nearest_walk $negative $leaf_penalty] [nearest_walk $positive $leaf_penalty]]
    } else {
      lappend chains [concat [serpentine $negative $band] [serpentine $positive $band]]
    }
  }
}

# CHAINS TO PORTS
# Chains and scan_in pins are matched in the order of the edge that holds the
# pins, and each chain starts at its end nearer to its pin.
set pins {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pins [list $index [$box xMin] [$box yMin]]
}
set xs [lsort -integer -index 1 $pins]
set ys [lsort -integer -index 2 $pins]
set axis [expr {([lindex $xs end 1] - [lindex $xs 0 1]) >= ([lindex $ys end 2] - [lindex $ys 0 2]) ? 1 : 2}]
set pins [lsort -integer -index $axis $pins]
set centred {}
foreach chain $chains {
  set sum 0
  foreach flop $chain {
    set sum [expr {$sum + [lindex $flop $axis]}]
  }
  lappend centred [list $chain [expr {$sum / [llength $chain]}]]
}
set centred [lsort -integer -index 1 $centred]

# PORT BUFFERS
# After placement every port has a buffer (buffer_ports). A chain then starts
# on the input buffer's output, and the output buffer's input takes the last
# flop, so that both port buffers stay in place.
proc port_input_net {bterm} {
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc port_output_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# STITCH
set report {}
foreach pin $pins entry $centred {
  lassign $pin index pin_x pin_y
  set chain [lindex $entry 0]
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set head_distance [expr {abs([lindex $head 1] - $pin_x) + abs([lindex $head 2] - $pin_y)}]
  set tail_distance [expr {abs([lindex $tail 1] - $pin_x) + abs([lindex $tail 2] - $pin_y)}]
  if {$tail_distance < $head_distance && [lindex $head 3] == 0 && [lindex $tail 3] == 0} {
    set chain [lreverse $chain]
  }

  # A chain must not end on a flop that samples another domain, or scan_out
  # would read a synchronizer's first stage.
  set last [expr {[llength $chain] - 1}]
  for {set swap $last} {$swap > 0 && [receives_crossing [lindex $chain $swap 0]]} {incr swap -1} {}
  if {$swap != $last} {
    set moved [lindex $chain $swap]
    set chain [lreplace $chain $swap $swap]
    lappend chain $moved
  }

  set previous [port_input_net [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out comes tied low from the RTL: drop the tie cell, then take the
  # last flop's output. Once the ports are buffered, the port keeps its net
  # and its output buffer, and only the buffer's input moves to the new
  # last flop. Moving the port itself would leave the old port net, under
  # the port's own name, on the buffer: the netlist then reads it as a
  # second driver of the port, and removing that buffer as loadless merges
  # the name into the old last flop's functional net.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  set port_buffer [port_output_buffer $out]
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] connect $previous
  } else {
    $out disconnect
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    $out connect $previous
  }
  lappend report [list $index [llength $chain] [lindex [clock_root [[lindex $chain 0 0] findITerm CLK]] 0]]
}

# DANGLING BUFFERS
# A second stitch leaves the buffers that repair had put on the old hops
# without loads. They are taken out by the resizer, which keeps its own
# state in step; deleting them through odb or the timer crashed the
# repair_design that follows. remove_buffers with no names would strip every
# buffer, the clock tree's too, so it is only called with a list.
set removed 0
while {1} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend dangling [get_cells [$inst getName]]
    }
  }
  if {![llength $dangling]} {
    break
  }
  estimate_parasitics -placement
  remove_buffers {*}$dangling
  incr removed [llength $dangling]
}

# REPORT
puts "Scan stitch: $total flops in $chain_count chains, $removed buffers without loads removed"
foreach line [lsort -integer -index 0 $report] {
  puts [format "  chain %2d  %5d flops  %s" {*}$line]
}
