set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)

# AREAS BY KIND
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$block dbuToMicrons [$master getWidth]]
  set height [$block dbuToMicrons [$master getHeight]]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition_width $width
    set partition_height $height
    set partition_area [expr {$partition_area + $width * $height}]
    incr partitions
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# CORE
# The width is the partition row with its channels and end gaps. The height
# gives the starting utilization over the core less the keep-out, where the
# keep-out's share inside the core is taken out of the corner.
set core_width [expr {$partitions * $partition_width + ($partitions - 1) * $::env(PARTITION_CHANNEL) + 2 * $::env(PARTITION_END_GAP)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set keepout_core [expr {($keepout - $margin) * ($keepout - $margin)}]
set placed [expr {$cell_area + $sram_area + $partition_area}]
set core_height [expr {($placed / ($::env(TOP_UTILIZATION) / 100.0) + $keepout_core) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set utilization [expr {100.0 * $placed / ($core_width * $core_height - $keepout_core)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 905 [format "Top areas: cells %.1f, SRAMs %.1f, partitions %.1f um2" $cell_area $sram_area $partition_area]
utl::info FLW 906 [format "Top core %.3f x %.3f um at %.2f%% utilization, centre band %.1f um" \
  $core_width $core_height $utilization [expr {$core_height - 84.0 - $::env(PARTITION_SOUTH_GAP) - $partition_height}]]
