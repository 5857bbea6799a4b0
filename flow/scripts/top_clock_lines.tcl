set block [ord::get_db_block]
set group [$block findGroup clkgen]
set line_master [[ord::get_db] findMaster $::env(CLOCK_LINE_BUFFER)]
set core_root $::trunk_root

# CORE CLOCK PORT BUFFER
# clk_core met the root mux and the clock generator's registers with no
# buffer between. One buffer at the port now drives them all.
set port_net [[$block findBTerm clk_core] getNet]
set raw [odb::dbNet_create $block clk_core_raw]
$raw setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $raw
}
set port_buffer [odb::dbInst_create $block $masters(TRUNK_BUFFER) clk_core_port]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $raw
lassign [clkgen_fence_box] fence_lx fence_ly fence_ux fence_uy
set fence_x [expr {($fence_lx + $fence_ux) / 2}]
$port_buffer setLocation [$block micronsToDbu $fence_x] [$block micronsToDbu [expr {$fence_uy - 1.0}]]
$port_buffer setPlacementStatus PLACED
$group addInst $port_buffer

# LATE REGISTERS OF THE CLOCK GENERATOR
# The reset release and the source phase are launched into the tree's
# registers and to the source port, so they are clocked near the tree's mean
# arrival, on lines that the tree stage sets by delay (::clock_lines). In
# rate50 they are also most of the clk_core registers, so the source port's
# budget counts from them. The divider and the root mux's own registers stay
# at the port, since the tree follows them.
set late {}
set phase {}
foreach iterm [$raw getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[$iterm isOutputSignal] || ![string match u_clkgen.* $name] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  if {[string match u_clkgen.u_core_mux.* $name] || [string match u_clkgen.divided* $name] || [string match u_clkgen.seed_load* $name]} {
    continue
  }
  if {[string match u_clkgen.src_phase* $name]} {
    lappend phase $iterm
  } else {
    lappend late $iterm
  }
}
if {[llength $phase] != 1 || [llength $late] == 0} {
  utl::error FLW 940 "Clock generator: [llength $phase] source phase and [llength $late] other late registers found"
}

set ::trunk_root $raw
set late_input [hang_buffer $line_master clk_core_late $fence_x [expr {$fence_ly + 1.0}] $late]
$group addInst [$late_input getInst]

# SOURCE PHASE REGISTER
# The register leaves the fence for the source port on the west edge, so
# that its output budget is not spent on the die's width, and its clock line
# runs there beside the data.
set flop [[lindex $phase 0] getInst]
$group removeInst $flop
set pin_box [[lindex [[$block findBTerm src_phase] getBPins] 0] getBBox]
set flop_x [expr {[um [$core xMin]] + 2.0}]
set flop_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
$flop setLocation [$block micronsToDbu $flop_x] [$block micronsToDbu $flop_y]
$flop setPlacementStatus PLACED
# The buffers that placement put on the output's wire from the fence go,
# down to the port's own buffer, and an inverter on the way moves to the
# register.
set net [[$flop findITerm QN] getNet]
while {1} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    break
  }
  set cell [[lindex $loads 0] getInst]
  set output [$cell findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    break
  }
  set output [$output getNet]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $cell} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  } elseif {[string match INV* [[$cell getMaster] getName]]} {
    $cell setLocation [$block micronsToDbu [expr {$flop_x + 2.0}]] [$block micronsToDbu $flop_y]
    set net $output
  } else {
    break
  }
}

set phase_input [hang_buffer $line_master clk_core_phase_drop [expr {$flop_x + 1.0}] $flop_y $phase]
set start_x $fence_x
set start_y [expr {$fence_ly - 1.0}]
if {$flop_y > $start_y} {
  set start_x [expr {$fence_lx - 1.0}]
  set start_y $flop_y
}
lay_trunk $line_master clk_core_phase $start_x $start_y [expr {$flop_x + 1.0}] $flop_y $phase_input
set phase_head [lindex $::trunk_buffers end]
set ::clock_lines [list \
  [list late [$late_input getInst] $late $fence_x [expr {$fence_ly + 2.0}]] \
  [list phase $phase_head $phase $start_x $start_y]]

# PARTITION SCAN CLOCKS
# In shift the partitions' MAC registers run on their scan_clk pins, and
# their core registers on their clk_core pins, far down the core trunk. The
# scan_clk pins are reached on a branch of their own, like the clk_core
# pins, which the tree stage delays to the clk_core pins' arrival
# (top_cts.tcl): reached straight from the port in run T9, the MAC outputs
# missed hold by up to 436 ps in shift, and flat timing showed the
# partitions' own crossings 674 ps short.
# The branch copies the clk_core pins' branch cell for cell, drops and
# branch buffers alike, so that both pins of each partition move together
# from corner to corner and from partition to partition, and one line of
# delay cells can set them level. Up to run T17 its drops and branch
# buffers were the lines' BUFx4f: on run T16 its two branch levels took
# 85 and 81 ps at SS against 59 and 51 ps on the clk_core branch, so
# u_port2's scan_clk pin came about 64 ps after its clk_core pin at SS
# with a single delay cell left in the line, and flat timing read -26.1 ps
# of shift hold inside u_port2.
# The branch starts behind the port's input buffer, and the buffers that
# placement put on the old wires to the pins go.
set ::trunk_root [[$block findBTerm scan_clk] getNet]
foreach iterm [$::trunk_root getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::trunk_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
set scan_pins {}
set old_nets {}
foreach partition $partitions {
  set pin [$partition findITerm scan_clk]
  lappend scan_pins $pin
  if {[$pin getNet] ne $::trunk_root} {
    lappend old_nets [$pin getNet]
  }
}
foreach pin $scan_pins {
  $pin disconnect
  $pin connect $::trunk_root
}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [[$driver getInst] findITerm A]
  set upstream [$input getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  if {$upstream ne "NULL" && $upstream ne $::trunk_root} {
    lappend old_nets $upstream
  }
}
set scan_y [expr {$partition_y + 1.0}]
set pin_xs {}
set inputs {}
foreach pin $scan_pins {
  set x [lindex [iterm_xy $pin] 0]
  lappend pin_xs $x
  lappend inputs [list [hang_buffer $masters(DROP_BUFFER) clk_scan_drop_[[$pin getInst] getName] $x $scan_y [list $pin]]]
}
lassign [pair_levels $masters(TRUNK_BUFFER) clk_scan_partition_branch $pin_xs $inputs $scan_y] scan_root_x input
lay_trunk $masters(TRUNK_BUFFER) clk_scan_partition_trunk $fence_x [expr {$fence_ly - 1.0}] $scan_root_x $scan_y $input
lappend ::clock_lines [list scan [lindex $::trunk_buffers end] $scan_pins $fence_x [expr {$fence_ly - 1.0}]]

# FABRIC TRUNK
# The fabric root mux stands in the clock generator, while the fabric's
# registers lie in the west half of the die. A buffer at their centre takes
# them all, and a trunk from the mux reaches it, so that the tree below
# starts there.
set fabric_driver ""
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_clkgen.u_fabric_mux.u_root"} {
    set fabric_driver [$inst findITerm Y]
  }
}
if {$fabric_driver eq ""} {
  utl::error FLW 941 "The fabric root mux u_clkgen.u_fabric_mux.u_root was not found"
}
set ::trunk_root [$fabric_driver getNet]
set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$::trunk_root getITerms] {
  if {$iterm eq $fabric_driver} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend sinks $iterm
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]
set fabric_input [hang_buffer $masters(TAP_BUFFER) clk_fabric_root $centre_x $centre_y $sinks]
lassign [iterm_xy $fabric_driver] source_x source_y
set length [lay_trunk $masters(TRUNK_BUFFER) clk_fabric_trunk $source_x [expr {$fence_ly - 1.0}] $centre_x $centre_y $fabric_input]
set ::fabric_root_net clk_fabric_root
utl::info FLW 942 [format "Fabric trunk: %.0f um to %d sinks at (%.1f, %.1f) um; %d late clock generator registers" \
  $length [llength $sinks] $centre_x $centre_y [llength $late]]

set ::trunk_root $core_root
global_connect
