source $::env(FLOW_SCRIPTS)/top_lib.tcl

set block [ord::get_db_block]

# CLOCK GENERATOR FENCE
# The blockage that held the fence free gives way to an exclusive region,
# and the clock generator's cells are freed for legalization inside it.
set fence [clkgen_fence_box]
set box {}
foreach value $fence {
  lappend box [$block micronsToDbu $value]
}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
    odb::dbBlockage_destroy $blockage
  }
}
set region [odb::dbRegion_create $block clkgen]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region clkgen]
lassign $box lx ly ux uy
foreach inst [clkgen_members] {
  $group addInst $inst
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {min(max($x, $lx), $ux - [[$inst getMaster] getWidth])}] \
    [expr {min(max($y, $ly), $uy - [[$inst getMaster] getHeight])}]
}
utl::info FLW 907 "Clock generator fence holds [llength [$group getInsts]] cells"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SUPPLY OF NEW CELLS
# Timing-driven placement and the scan stitch (its port buffers) add cells
# without supply connections.
global_connect
