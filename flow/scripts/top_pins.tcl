source $::env(FLOW_SCRIPTS)/pin_lib.tcl
source $::env(FLOW_SCRIPTS)/top_lib.tcl

set block [ord::get_db_block]
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set core [$block getCoreArea]

# Partition pin that a top port reaches, directly or through one buffer
proc partition_pin {bterm} {
  set net [$bterm getNet]
  for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
        set next [$other getNet]
      }
    }
    set net $next
  }
  return ""
}

# MAC PINS
# Each MAC pin of the top goes on the south edge straight below the
# partition pin that it feeds.
foreach bterm [$block getBTerms] {
  if {![regexp {^(mac[0-3]_|clk_mac(100|50)_[0-3]$|rst_mac[0-3]_n$)} [$bterm getName]]} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    utl::error FLW 910 "[$bterm getName] reaches no partition pin"
  }
  set box [$iterm getBBox]
  place_one_pin [$bterm getName] south M5 [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# CLOCK ROOTS
# clk_core enters on the north edge just west of the keep-out, over the
# clock generator's fence. hclk and scan_clk reach only the generator's root
# muxes, so they enter beside it: from the west edge, their wires to the
# fence took 0.46 ns of buffers, and the fabric root's wire back west had a
# slew of 0.52 ns.
lassign [clkgen_fence_box] fence_lx fence_ly fence_ux fence_uy
set fence_x [expr {($fence_lx + $fence_ux) / 2}]
place_one_pin clk_core north M7 $fence_x
place_one_pin hclk north M7 [expr {$fence_x - 3.0}]
place_one_pin scan_clk north M7 [expr {$fence_x + 3.0}]

# WEST EDGE
# Source and AHB-Lite above the partition row on M4 and M6, the source bus
# nearest the SRAM band; test and reset ports below them.
set partition_uy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_uy [expr {max($partition_uy, [[$inst getBBox] yMax])}]
  }
}
set from [expr {[$block dbuToMicrons $partition_uy] + 2.0}]
set to [expr {[$block dbuToMicrons [$core yMax]] - 2.0}]
set placed [port_names {mac* clk_mac* rst_mac* clk_core hclk scan_clk}]
set rest {}
foreach name [port_names *] {
  if {$name ni $placed && ![string match src_* $name] && ![string match ahb_* $name]} {
    lappend rest $name
  }
}
place_edge west {M4 M6} $from $to [list $rest [port_names ahb_*] [port_names src_*]]

check_all_pins_placed
