source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_lib.tcl
source $::env(PROJECT_DIR)/flow/scripts/top_lib.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set top [expr {$::env(DESIGN_NAME) eq "rsync"}]
set tolerance 100
proc um {dbu} {
  return [[ord::get_db_block] dbuToMicrons $dbu]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# STARTING UTILIZATION
# Counted from the synthesized netlist over the placed core, the partitions
# and SRAMs as placed area, less the keep-out at the top.
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
set placed_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$top} {
  lassign [keepout_box] keepout_lx keepout_ly
  set core_area [expr {$core_area - ([um [$core xMax]] - $keepout_lx) * ([um [$core yMax]] - $keepout_ly)}]
  set target $::env(TOP_UTILIZATION)
} else {
  set target $::env(CORE_UTILIZATION)
}
set utilization [expr {100.0 * $placed_area / $core_area}]
puts [format "starting utilization %.2f%%, target %s%%" $utilization $target]
if {abs($utilization - $target) > 1.0} {
  fail [format "starting utilization %.2f%% is not %s%%" $utilization $target]
}
if {!$top} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  puts [format "partition core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
  if {abs($ratio - 2.0) > 0.1} {
    fail [format "partition core is %.2f:1, not 2:1 with the long edge south" $ratio]
  }
}

# ROUTING LAYERS
set top_signal [expr {$top ? "M7" : "M5"}]
set top_supply [expr {$top ? "M9" : "M5"}]
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $top_signal] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_signal || ([$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $signal_level)} {
  fail "signal routing must end on $top_signal"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $signal_level} {
        fail "pin [$bterm getName] is above $top_signal"
      }
    }
  }
}
foreach net {VDD VSS} {
  set highest 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set highest [expr {max($highest, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$highest != [[$tech findLayer $top_supply] getRoutingLevel]} {
    fail "$net straps end on level $highest, not on $top_supply"
  }
}

# PIN SIDES
proc edge_of {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
set sides [expr {$top ? {
  {mac[0-3]_* south} {clk_mac*_[0-3] south} {rst_mac[0-3]_n south}
  {src_* west} {ahb_* west} {clk_core north}
} : {
  {mac_* south} {clk_mac100 south} {clk_mac50 south} {rst_mac_n south}
  {desc_* north} {txq_* north} {cfg_* north} {clk_core north} {rst_core_n north}
}}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of $bterm]
  if {$edge eq "inside"} {
    fail "pin [$bterm getName] is not on the die edge"
  }
  foreach rule $sides {
    if {[string match [lindex $rule 0] [$bterm getName]] && $edge ne [lindex $rule 1]} {
      fail "pin [$bterm getName] is on the $edge edge, not the [lindex $rule 1]"
    }
  }
}

if {$top} {
  # West pins above the partition row on M4 and M6
  set row_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^(src|ahb)_} [$bterm getName]]} {
      set bpin [lindex [$bterm getBPins] 0]
      if {[[$bpin getBBox] yMin] < $row_top} {
        fail "pin [$bterm getName] is beside the partition row"
      }
      if {[[[lindex [$bpin getBoxes] 0] getTechLayer] getName] ni {M4 M6}} {
        fail "pin [$bterm getName] is not on M4 or M6"
      }
    }
  }

  # MAC pins below their partition pins
  foreach bterm [$block getBTerms] {
    if {![regexp {^(mac[0-3]_|clk_mac(100|50)_[0-3]$|rst_mac[0-3]_n$)} [$bterm getName]]} {
      continue
    }
    set partition_pin ""
    set net [$bterm getNet]
    for {set hop 0} {$hop < 2 && $partition_pin eq ""} {incr hop} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
          set partition_pin $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    if {$partition_pin eq ""} {
      fail "pin [$bterm getName] reaches no partition pin"
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set partition_box [$partition_pin getBBox]
    if {abs([$pin_box xCenter] - [$partition_box xCenter]) > $tolerance} {
      fail "pin [$bterm getName] is not below [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"
    }
  }

  # clk_core just west of the keep-out
  set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  if {[um [$clock_box xMax]] > $keepout_lx || [um [$clock_box xMin]] < $keepout_lx - 30.0} {
    fail "clk_core does not enter just west of the keep-out"
  }
}

# KEEP-OUT
if {$top} {
  set keepout [list {*}[lmap value [keepout_box] {$block micronsToDbu $value}]]
  lassign $keepout lx ly ux uy
  proc overlaps {box lx ly ux uy} {
    return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
  }
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the keep-out"
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction covers the keep-out on [$layer getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire $lx $ly $ux $uy]} {
          fail "[$net getName] has a wire in the keep-out"
          break
        }
      }
    }
  }
}

# CLOCK GENERATOR FENCE
if {$top} {
  set group [$block findGroup clkgen]
  if {$group eq "NULL" || [llength [$group getInsts]] == 0} {
    fail "the clock generator has no fence"
  } else {
    lassign [lmap value [clkgen_fence_box] {$block micronsToDbu $value}] lx ly ux uy
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $lx || [$box yMin] < $ly || [$box xMax] > $ux || [$box yMax] > $uy} {
        fail "[$inst getName] lies outside the clock generator's fence"
      }
    }
  }
}

# MACROS
if {$top} {
  # Partitions in a row along the south edge, west to east
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lappend partitions [list [$inst getName] [[$inst getBBox] xMin] $inst]
    }
  }
  set by_name [lsort -dictionary -index 0 $partitions]
  set by_x [lsort -integer -index 1 $partitions]
  if {[lsearch -all -inline -index 0 -subindices $by_name *] ne [lsearch -all -inline -index 0 -subindices $by_x *]} {
    fail "partitions are not in order from west to east"
  }
  # The partitions may stand a strip of rows above the core's south edge,
  # for the port buffers between the die pins and the partition pins.
  set south_gap [expr {[info exists ::env(PARTITION_SOUTH_GAP)] ? $::env(PARTITION_SOUTH_GAP) : 0.0}]
  set previous ""
  foreach entry $by_x {
    set inst [lindex $entry 2]
    set rise [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    if {[$inst getOrient] ne "R0" || abs($rise - $south_gap) > 0.3} {
      fail [format "[$inst getName] is not upright %.2f um above the south edge of the core (%.2f um)" $south_gap $rise]
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < $::env(PARTITION_CHANNEL) - 0.5 || $channel > 12.0} {
        fail [format "channel of %.2f um before [$inst getName]" $channel]
      }
    }
    set previous $inst
  }

  # SRAMs in the north band, pins facing a shared channel or the intake
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 22} {
    fail "[llength $srams] SRAMs, not 22"
  }
  proc pin_side {inst} {
    return [expr {[$inst getOrient] in {MY R180} ? "east" : ([$inst getOrient] in {R0 MX} ? "west" : "none")}]
  }
  proc parent {name} {
    return [join [lrange [split $name .] 0 end-2] .]
  }
  proc neighbour {inst side srams} {
    set box [$inst getBBox]
    set best ""
    set best_gap 1e12
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap >= 0 && $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    return [list $best $best_gap]
  }
  set band_ly [expr {[$core yMax] - [$block micronsToDbu 84.0] - $tolerance}]
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$box yMin] < $band_ly} {
      fail "$name is not in the 84 um band on the north edge"
    }
    set side [pin_side $inst]
    if {$side eq "none"} {
      fail "$name has orientation [$inst getOrient]"
      continue
    }
    lassign [neighbour $inst $side $srams] facing gap
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
      if {$side ne "west" || ($facing ne "" && [um $gap] < $::env(SRAM_WEST_GAP) - 1.0)} {
        fail "link bank $name does not face the intake"
      }
      continue
    }
    if {$facing eq "" || [pin_side $facing] eq $side || [[$facing getMaster] getName] ne [[$inst getMaster] getName]} {
      fail "$name does not face a macro of its own kind across a pin channel"
    } elseif {abs([um $gap] - $::env(SRAM_CHANNEL)) > 0.1} {
      fail [format "$name faces a %.2f um channel, not %s um" [um $gap] $::env(SRAM_CHANNEL)]
    } elseif {[string match fakeram_256x64 [[$inst getMaster] getName]] && [parent $name] ne [parent [$facing getName]]} {
      fail "$name shares its channel with another bank's ways"
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SI and QN, across any
# buffers that placement put on it.
proc next_scan_input {net} {
  set frontier [list $net]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}
proc reaches_port {net port} {
  set frontier [list $net]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set roots [dict create]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set chain_roots {}
  set last ""
  while {[set flop [next_scan_input $net]] ne "" && $length <= $scan_flops} {
    incr length
    set root [lindex [clock_root [$flop findITerm CLK]] 0]
    if {$root ni $chain_roots} {
      lappend chain_roots $root
    }
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  puts [format "chain %2d: %5d flops on %s" $index $length $chain_roots]
  if {$length == 0 || ![reaches_port $net "scan_out\[$index\]"]} {
    fail "chain $index does not run from scan_in to scan_out"
    continue
  }
  if {[llength $chain_roots] != 1} {
    fail "chain $index mixes clock roots: $chain_roots"
  }
  dict incr roots [lindex $chain_roots 0]
  if {$length > 1050} {
    fail "chain $index holds $length flops, more than about 1,000"
  }
  if {[receives_crossing $last]} {
    fail "chain $index ends on [$last getName], which samples another domain"
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [lindex [clock_root [$inst findITerm CLK]] 0]
    if {![dict exists $roots $root]} {
      fail "clock root $root has no chain of its own"
      dict set roots $root 0
    }
  }
}

# VERDICT
foreach failure [lrange $failures 0 40] {
  puts "FLOORPLAN FAIL: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 911 "$::env(DESIGN_NAME): [llength $failures] floorplan and scan checks failed"
}
puts "FLOORPLAN PASS: $::env(DESIGN_NAME) $::env(CHECK_DB)"
