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
# The flow buffers its ports before global placement, while the scan ports
# are still unconnected or tied, so they get no buffer. Each chain is given
# an input and an output buffer of its own at its pins. Without them the
# first SI sat on the scan_in net, and scan_out shared the last flop's
# functional net, on which repair then put buffers that fed functional
# loads as well: moving the port's driver to another flop at the second
# stitch changed those loads' logic.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc place_at_pin {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc scan_input_net {block bterm label master} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $master "${label}_buffer"]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_at_pin $buffer $bterm
  return $buffered
}

proc scan_output_buffer {block bterm index master} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [string match TIE* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    } else {
      $net rename "scan_out_logic_$index"
    }
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  [$buffer findITerm Y] connect $port_net
  place_at_pin $buffer $bterm
  return $buffer
}

# TEST CONTROL PORTS
# scan_en and test_mode are held by case analysis when the ports are
# buffered, so they get no buffer either. Each is given one ahead of all its
# loads.
foreach name {scan_en test_mode} {
  scan_input_net $block [$block findBTerm $name] $name $port_buffer_master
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

  set previous [scan_input_net $block [$block findBTerm "scan_in\[$index\]"] scan_in_$index $port_buffer_master]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port_buffer [scan_output_buffer $block [$block findBTerm "scan_out\[$index\]"] $index $port_buffer_master]
  [$port_buffer findITerm A] connect $previous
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
