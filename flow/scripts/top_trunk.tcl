source $::env(FLOW_SCRIPTS)/top_lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach variable {TRUNK_BUFFER TAP_BUFFER DROP_BUFFER} {
  set masters($variable) [[ord::get_db] findMaster $::env($variable)]
  if {$masters($variable) eq "NULL"} {
    utl::error FLW 920 "$variable $::env($variable) is not in the libraries"
  }
}

proc um {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# One buffer of the trunk: its output takes over the given loads, and its
# input waits on the clock root until the level above claims it.
proc hang_buffer {master name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $::trunk_root
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[$block micronsToDbu $x] - $width / 2}] [$block micronsToDbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  return [$buffer findITerm A]
}

# Branch levels of an H-tree on one bar: neighbours are paired at the
# midpoint until one input is left. Returns the root point's x and input.
proc pair_levels {master prefix xs inputs y} {
  set level 1
  while {[llength $inputs] > 1} {
    set next_xs {}
    set next_inputs {}
    for {set i 0} {$i < [llength $inputs]} {incr i 2} {
      set pair [concat {*}[lrange $inputs $i [expr {$i + 1}]]]
      set pair_xs [lrange $xs $i [expr {$i + 1}]]
      set x [expr {([tcl::mathfunc::min {*}$pair_xs] + [tcl::mathfunc::max {*}$pair_xs]) / 2}]
      lappend next_xs $x
      lappend next_inputs [list [hang_buffer $master ${prefix}_${level}_[expr {$i / 2}] $x $y $pair]]
    }
    set xs $next_xs
    set inputs $next_inputs
    incr level
  }
  return [list [lindex $xs 0] [lindex $inputs 0 0]]
}

# A trunk from the clock generator south to the bar and along it to the
# root point, with a repeater every TRUNK_SEGMENT um counted back from the
# root point and a head buffer just outside the fence.
proc lay_trunk {master prefix source_x start_y root_x bar_y input} {
  set vertical [expr {$start_y - $bar_y}]
  set horizontal [expr {abs($source_x - $root_x)}]
  set length [expr {$vertical + $horizontal}]
  set segment $::env(TRUNK_SEGMENT)
  set index 0
  for {set distance $segment} {$distance < $length - $segment / 4} {set distance [expr {$distance + $segment}]} {
    if {$distance <= $horizontal} {
      set x [expr {$root_x + ($source_x > $root_x ? $distance : -$distance)}]
      set y $bar_y
    } else {
      set x $source_x
      set y [expr {$bar_y + $distance - $horizontal}]
    }
    set input [hang_buffer $master ${prefix}_$index $x $y [list $input]]
    incr index
  }
  hang_buffer $master ${prefix}_$index $source_x $start_y [list $input]
  return $length
}

# CLOCK ROOT
# The core root reaches every partition's clk_core pin, and its driver must
# be a cell of the clock generator.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list $inst [um [[$inst getBBox] xMin]]]
  }
}
set partitions [lmap entry [lsort -real -index 1 $partitions] {lindex $entry 0}]
if {[llength $partitions] == 0} {
  utl::error FLW 921 "No instance of $::env(PARTITION_MASTER) found"
}
set ::trunk_root [[[lindex $partitions 0] findITerm clk_core] getNet]
foreach partition $partitions {
  if {[[$partition findITerm clk_core] getNet] ne $::trunk_root} {
    utl::error FLW 922 "[$partition getName]/clk_core is not on the core root [$::trunk_root getName]"
  }
}
set root_driver [$::trunk_root getFirstOutput]
if {$root_driver eq "NULL" || ![string match u_clkgen.* [[$root_driver getInst] getName]]} {
  utl::error FLW 923 "The core root [$::trunk_root getName] is not driven by the clock generator"
}
set ::trunk_buffers {}
set ::tap_nets {}
lassign [iterm_xy $root_driver] source_x source_y
lassign [clkgen_fence_box] fence_lx fence_ly fence_ux fence_uy
set start_y [expr {min($source_y, $fence_ly - 1.0)}]

# FLOORPLAN BANDS
# Top sinks are grouped by the column above each partition and by band:
# TAP_ROWS rows between the partitions and the core's north edge.
set partition_uy 0.0
foreach partition $partitions {
  set partition_uy [expr {max($partition_uy, [um [[$partition getBBox] yMax]])}]
}
set core_uy [um [$core yMax]]
set row_height [expr {($core_uy - $partition_uy) / $::env(TAP_ROWS)}]
set row_bounds {}
for {set i 1} {$i < $::env(TAP_ROWS)} {incr i} {
  lappend row_bounds [expr {$partition_uy + $i * $row_height}]
}

set column_bounds {}
for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
  set west [um [[[lindex $partitions $i] getBBox] xMax]]
  set east [um [[[lindex $partitions [expr {$i + 1}]] getBBox] xMin]]
  lappend column_bounds [expr {($west + $east) / 2}]
}

proc band_index {value bounds} {
  set index 0
  foreach bound $bounds {
    if {$value >= $bound} {
      incr index
    }
  }
  return $index
}

# SINKS BY GROUP
# SRAM clock pins were taken off the tree before it is built, and the
# partitions have a branch of their own.
set groups [dict create]
set sink_count 0
foreach iterm [$::trunk_root getITerms] {
  if {$iterm eq $root_driver || [[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  dict lappend groups "[band_index $x $column_bounds] [band_index $y $row_bounds]" [list $iterm $x $y]
  incr sink_count
}

# PARTITION BRANCH
# The partitions' own insertion comes on top of the pin's arrival, so their
# pins are reached on a branch of their own, ahead of the register taps. The
# pins are joined by an H-tree on a bar just north of the partitions, and a
# buffer beside each pin drives the pin's 83 fF alone, since the drop's wire
# resistance ahead of that load cost 250 ps from the bar of the register taps.
set partition_y [expr {$partition_uy + $::env(PARTITION_BAR_GAP)}]
set pin_xs {}
set inputs {}
foreach partition $partitions {
  set pin [$partition findITerm clk_core]
  set x [lindex [iterm_xy $pin] 0]
  lappend pin_xs $x
  lappend inputs [list [hang_buffer $masters(DROP_BUFFER) clk_core_drop_[$partition getName] $x $partition_y [list $pin]]]
}
lassign [pair_levels $masters(TRUNK_BUFFER) clk_core_partition_branch $pin_xs $inputs $partition_y] partition_root_x input
set length [lay_trunk $masters(TRUNK_BUFFER) clk_core_partition_trunk $source_x $start_y $partition_root_x $partition_y $input]
utl::info FLW 931 [format "Partition branch: %.0f um from the clock generator to its root point at (%.1f, %.1f) um, pins at %s um" \
  $length $partition_root_x $partition_y [join [lmap x $pin_xs {format %.1f $x}] ", "]]

# REGISTER TAPS
# A tap buffer at the centre of each group drives the group's tap net, where
# the stock builder roots the group's tree. The taps of one column hang on
# the column's point of the H-tree, on a bar at the middle height of the
# taps (Lecture 14: Clock Synthesis, sections Buffered H-tree and H-tree
# Algorithm).
set column_xs {}
foreach partition $partitions {
  set box [$partition getBBox]
  lappend column_xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}
set column_taps [dict create]
set tap_ys {}
foreach key [lsort [dict keys $groups]] {
  lassign $key column row
  set members [dict get $groups $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  set name clk_core_tap_${column}_$row
  dict lappend column_taps $column [hang_buffer $masters(TAP_BUFFER) $name $tap_x $tap_y [lmap member $members {lindex $member 0}]]
  lappend ::tap_nets $name
  lappend tap_ys $tap_y
  utl::info FLW 924 [format "Tap %s at (%.1f, %.1f) um takes %d sinks" $name $tap_x $tap_y [llength $members]]
}
set bar_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]

# COLUMN POINTS AND LEVELS
set xs {}
set inputs {}
foreach column [lsort -integer [dict keys $column_taps]] {
  set x [lindex $column_xs $column]
  lappend xs $x
  lappend inputs [list [hang_buffer $masters(TRUNK_BUFFER) clk_core_column_$column $x $bar_y [dict get $column_taps $column]]]
}
lassign [pair_levels $masters(TRUNK_BUFFER) clk_core_branch $xs $inputs $bar_y] root_x input
set length [lay_trunk $masters(TRUNK_BUFFER) clk_core_trunk $source_x $start_y $root_x $bar_y $input]

global_connect
utl::info FLW 925 [format "Trunk: %d buffers, %.0f um from the clock generator to the register root point at (%.1f, %.1f) um, %d sinks on %d taps" \
  [llength $::trunk_buffers] $length $root_x $bar_y $sink_count [llength $::tap_nets]]
