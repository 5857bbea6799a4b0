set block [ord::get_db_block]

# LEAVES OF THE REGISTER TREE
# Down from each tap through the tree's buffers to the nets that reach
# registers.
set buffer_masters [concat $::env(CTS_BUF_LIST) $::env(TAP_BUFFER)]
set leaves {}
foreach tap $::tap_nets {
  set pending [list [$block findNet $tap]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] getName] in $buffer_masters} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
    }
  }
}

# SRAM CLOCKS
# Each pin taken off before the tree goes on the nearest leaf.
foreach pin $::taken_off {
  lassign [[$pin getInst] getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0]
  $pin connect [lindex $nearest 1]
}
utl::info FLW 928 "[llength $::taken_off] SRAM clock paths hung on [llength $leaves] register tree leaves"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
set ::scan_stitch_by_leaf 1
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set ::scan_stitch_by_leaf 0
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# LEGALIZE
global_connect
detailed_placement
utl::info FLW 929 "Placement violations after the tree [check_placement -verbose]."
estimate_parasitics -placement
