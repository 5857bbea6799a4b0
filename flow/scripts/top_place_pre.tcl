set block [ord::get_db_block]

# PORTS STRAIGHT INTO A PARTITION
# A MAC port stands on the die edge about 1 um below its partition pin, and
# the partition buffers the pin inside. A port buffer of the top can only go
# beside the partitions, so each of about 1,200 MAC nets ran over the
# partition on M6 to a channel and back, and global routing overflowed
# there. Nets that join one top port to one partition pin and nothing else
# are kept as plain wires.
set wires 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
    $net setDoNotTouch 1
    incr wires
  }
}
utl::info FLW 932 "$wires nets from a top port straight to a partition pin are kept unbuffered"
