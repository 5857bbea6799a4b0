set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above the layers that
# the tree is routed on. The trunk and the tree's inner nets are routed on
# M6 and M7, but the estimate stays on M5 for every clock net, since one
# model serves all of them and leaves are routed lower.
set_wire_rc -clock -layer M5
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer

# ROOT MUXES
# A clock passes four gates of its root mux ahead of the trunk, which at
# twice the drive in SLVT, with the same function and pins, take about half
# as long.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clkgen\.u_(core|fabric)_mux\.} [$inst getName]] && [regexp {^(AND2|OR2)x2_ASAP7_75t_R$} $master]} {
    replace_cell [get_cells [$inst getName]] [regsub {x2_ASAP7_75t_R$} $master x4_ASAP7_75t_SL]
  }
}

# DIVIDED CLOCKS
# The stock step runs repair_clock_inverters after this hook, and with the
# divided clock created on the inverter after the divider's flop the timer
# then crashed in the tree builder. Generated clocks are removed for the
# tree, and the SDC creates them again once it is built.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# SRAM CLOCKS
# The tree builder gives SRAM clock pins, and the clock gates in front of
# them, a macro tree of their own, clocked well apart from the registers.
# The clock pin of each SRAM's gate (or of the SRAM, where it has no gate)
# is taken off before the tree and hung on the register tree after it.
set ::taken_off {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set pin $input
        }
      }
    }
    lappend ::taken_off $pin
    $pin disconnect
  }
}
utl::info FLW 926 "[llength $::taken_off] SRAM clock paths taken off the tree"

source $::env(FLOW_SCRIPTS)/top_trunk.tcl
source $::env(FLOW_SCRIPTS)/top_clock_lines.tcl

# TREE BELOW THE TAPS
# Only the listed nets get a tree, so the trunk is not buffered again. The
# fabric's root buffer is listed, and any other root of the clock generator
# that reaches registers outside it.
set clock_nets [concat $::tap_nets $::fabric_root_net]
foreach inst [$block getInsts] {
  if {![string match u_clkgen.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq $::trunk_root || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set outside 0
    foreach load [$net getITerms] {
      if {![string match u_clkgen.* [[$load getInst] getName]]} {
        incr outside
      }
    }
    if {$outside > 1} {
      lappend clock_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(TAP_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
utl::info FLW 927 "Tree below the taps on [llength $clock_nets] nets"
