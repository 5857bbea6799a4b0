source $::env(FLOW_SCRIPTS)/top_lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [$block dbuToMicrons [$core xMin]]
set core_ly [$block dbuToMicrons [$core yMin]]
set core_uy [$block dbuToMicrons [$core yMax]]

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# PARTITION ROW
# Ports 0 to 3 from west to east along the south edge. The row starts on a
# common multiple of the site and M5 track pitches, so that every partition
# pin lands on a top-level track. The rows left below the partitions hold the
# top's port buffers of the MAC pins, straight between each die pin and its
# partition pin. With the partitions on the core's edge those buffers stood
# in the channels, and each net ran over a partition on M6 and back, which
# overflowed global routing there.
set partitions [macros_of $::env(PARTITION_MASTER)]
set partition_width [$block dbuToMicrons [[[$block findInst [lindex $partitions 0]] getMaster] getWidth]]
set partition_y [expr {$core_ly + $::env(PARTITION_SOUTH_GAP)}]
set x [snap [expr {$core_lx + $::env(PARTITION_END_GAP)}] 0.432]
foreach name $partitions {
  place $name $x $partition_y R0
  set x [snap [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}] 0.432]
}

# SRAM BAND
# One 84 um band along the north edge, on a multiple of the M4 pitch so that
# the macro pins sit on tracks. A macro placed MY has its pins on its east
# edge, R0 on its west edge: facing macros share one pin channel, and backs
# abut. The upper macro of a stack is mirrored about its horizontal axis
# (MX or R180), since its lowest pin lies 48 nm above its bottom edge and
# its wire could not keep the M4 spacing to the macro below (seven markers
# in run T9). Mirrored, the pins nearest the shared edge on both sides are
# the clock pins, 312 nm from it.
#
# place_macro moves a macro until its pins sit on their layer's tracks. The
# mirrored macros land 24 nm above the requested row, so the band is placed,
# measured, and placed again lower by whole M4 pitches if its top passed the
# core's, lower macros first (in run T17 seven upper macros ended 24 nm above the core, since the
# core's top fell on the pitch and left no slack).
proc place_band {band_ly} {
  set channel $::env(SRAM_CHANNEL)
  set core_lx [[ord::get_db_block] dbuToMicrons [[[ord::get_db_block] getCoreArea] xMin]]
  set x [snap [expr {$core_lx + $::env(SRAM_WEST_GAP)}] 0.054]

  # Link banks, stacked, with pins west toward the intake
  set links [macros_of fakeram7_256x34]
  place [lindex $links 1] $x $band_ly R0
  place [lindex $links 0] $x [expr {$band_ly + 42.0}] MX
  set x [expr {$x + 8.93}]

  # Hold buffer, four facing pairs
  set holds [macros_of fakeram_256x128]
  foreach {west east} $holds {
    place $west $x $band_ly MY
    place $east [expr {$x + 16.72 + $channel}] $band_ly R0
    set x [expr {$x + 2 * 16.72 + $channel}]
  }

  # Expected table and flow state, 2x2 clusters with the ways of one bank
  # facing one channel
  set clusters {}
  foreach {first second third fourth} [macros_of fakeram_256x64 u_match.*] {
    lappend clusters [list $first $second $third $fourth]
  }
  foreach {first second third fourth} [macros_of fakeram_256x64 u_flow.*] {
    lappend clusters [list $first $second $third $fourth]
  }
  foreach cluster $clusters {
    lassign $cluster first second third fourth
    place $second $x $band_ly MY
    place $first $x [expr {$band_ly + 42.0}] R180
    place $fourth [expr {$x + 16.72 + $channel}] $band_ly R0
    place $third [expr {$x + 16.72 + $channel}] [expr {$band_ly + 42.0}] MX
    set x [expr {$x + 2 * 16.72 + $channel}]
  }
  return $x
}

proc band_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      lappend found $inst
    }
  }
  return $found
}

proc band_top {} {
  set top 0
  foreach inst [band_macros] {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  return $top
}

set band_ly [expr {floor(($core_uy - 84.0) / 0.048) * 0.048}]
set x [place_band $band_ly]
set excess [expr {[band_top] - [$core yMax]}]
if {$excess > 0} {
  set pitches [expr {int(ceil([$block dbuToMicrons $excess] / 0.048 - 1e-9))}]
  set band_ly [expr {$band_ly - 0.048 * $pitches}]
  utl::info FLW 1011 [format "SRAM band %.3f um above the core; placed again %d M4 pitches lower, at %.3f um" [$block dbuToMicrons $excess] $pitches $band_ly]
  foreach inst [band_macros] {
    $inst setPlacementStatus NONE
  }
  set x [place_band $band_ly]
}

set fence_lx [lindex [clkgen_fence_box] 0]
if {$x > $fence_lx} {
  utl::error FLW 908 [format "SRAM band ends at %.1f um, past the clock generator at %.1f um" $x $fence_lx]
}
utl::info FLW 909 [format "SRAM band ends at %.1f um, %.1f um short of the clock generator" $x [expr {$fence_lx - $x}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 1012 "macro [$inst getName] lies outside the core"
  }
}
