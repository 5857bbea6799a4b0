T20: the top rebuilt on the repaired RTL and partition P13
==========================================================

Run T20 rebuilds the top from synthesis with the two top-level repairs
(an intake with flow-state evidence no longer stalls for an overflow entry,
cc4b16b; TIMEOUT and RET_LIFE by a four-phase handshake, c3e01f9 and
8f689b7) on the hand-off views of partition P13, with the MAC latency file
regenerated from P13 (ea9cab5). It is the first top built with every flow
change since T17 carried through its later stages: the SRAM band kept
inside the core (25b1c79), the scan branch built like the ``clk_core``
branch (a07d497), leaf repeaters in the routed ECO (e9174b1) and the fourth
boundary session (692320b).

The run is ``make final-top`` from a clean build folder, on main at
ea9cab5 for the RTL, constraints and flow through detailed routing, and
at 8a04337 (the same RTL and constraints) from the patch stage on. It ran
at 8 threads through the patch stage and at 12 from the boundary stage
on.

Stages run
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3 min
     - 115,523 cells, 47,222.2 um2 with SRAMs and partitions
   * - floorplan
     - 2 min
     - core 450.684 x 245.160 um at 52.99%; the SRAM band was 24 nm above
       the core after ``place_macro`` and was placed again one M4 pitch
       lower (FLW 1011), at 162.192 um
   * - global placement (timing-driven)
     - 32 min
     - 
   * - placement
     - 14 min
     - setup -12.6 ps (TNS -106.9 ps), 118,297 cells, 52.7% utilization,
       SLVT 4.7% (rate100, SS, placement parasitics)
   * - clock trees and hold sessions
     - 33 min
     - clock lines: phase 339.5 to 515.4 ps with 7 delay cells, scan 326.5
       to 435.8 ps with 4, port registers' mean 520.3 ps over 646 registers
   * - global route
     - 24 min
     - setup -23.1 ps (TNS -292.9 ps), hold +6.8 ps, 124,848 cells, no
       overflow; T18 read -14.5 ps and -541.7 ps here
   * - detailed route
     - 41 min
     - no violation (39,629 after the first iteration)

Clock insertion and skew at the tree stage (``scripts/clock_report_top.tcl``
on ``4_cts.odb``, SS, the partition's insertion taken as 226 ps (P13)):

.. list-table::
   :header-rows: 1

   * - mode
     - register insertion
     - register skew
     - into partitions
     - hclk skew
   * - rate100 (clk_core)
     - 460.9 to 546.9 ps
     - 86.0 ps
     - 644.4 ps
     - 101.5 ps
   * - rate50 (clk_core_div2)
     - 602.0 to 688.1 ps
     - 86.0 ps
     - 785.6 ps
     - 101.5 ps
   * - shift (scan_clk)
     - 411.5 to 536.2 ps
     - 124.7 ps
     - 595.0 ps
     - 

The targets are 420 ps of insertion, 80 ps of skew and 700 ps into the
partitions. The routed ECO's line and leaf steps act after this stage, so
these figures are the tree's, not the routed top's.

Routed ECO and patch
--------------------

The routed ECO (``make eco-top``) ran again from its first session, since
the earlier start had been stopped in its shift session's reroute. Its
figures, in the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - rate100 at SS (hclk port buffer, measure)
     - setup -36.2 ps, hold +21.2 ps; clk_core registers' mean arrival
       464.6 ps
   * - rate100 at TT (lines, leaves)
     - phase line 16 delay cells, late line 29, scan line 3, predicted
       within 27.9 ps of the three corners' targets; 42 clock leaf nets
       split or repeated
   * - rate100, both corners, hold
     - 317 hold buffers; setup -76.8 ps, hold +1.9 ps
   * - shift at FF, hold and full reroute
     - 276 hold buffers; reroute in 46 min with no violation
   * - threshold voltage swaps
     - 2,183 cells to SLVT; setup from -311.5 to -172.3 ps (TNS -4,792.3
       to -962.5 ps)

The worst setup after the swaps, -172.3 ps, is on the four partitions'
``mac_tx_tready`` pins. Their paths carry the tree stage's hold cells on
the MAC inputs (three HB4 delay cells and a buffer, 250 ps), which the
boundary stage takes out before it counts the MAC budgets again. The
swaps and the patch stage leave such pins alone, since they are no flop's
data pin.

The patch stage (``make patch-top``) first stopped in its rate100 session:
the shift list named ten ``ahb_hrdata`` outputs (hold down to -2.1 ps at
FF), and the pins step looked each listed name up as a pin. From 8a04337
an output port takes its delay cells ahead of the buffer that drives it.
The routed ECO runs no pins step, so its stamp was set by hand to the
inputs of 8a04337 and the stage was not run a third time. The stage then
ran with the committed commands:

- lists at FF: 29 endpoints under 4 ps of hold in rate50 (worst
  ``u_port3/rst_core_n``, -32.5 ps) and 58 in shift (worst -12.9 ps);
- first session: 59 listed pins met in five steps, ten of them ports;
  setup steps on 27 endpoints; 80 hold buffers; reroute with no violation
  (51 min);
- second session: 19 hold buffers; setup -172.3 ps (the same pins), hold
  +5.7 ps; reroute with no violation (46 min).

repair_design reported 69 slew violations in both sessions and changed no
cell for them.

Boundary stage
--------------

The boundary stage (``make final-top`` at 12 threads, flow of 8a04337):

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - measure at SS, TT, FF
     - ``scan_clk`` after ``clk_core`` at the four partitions: 36.1, 37.5,
       18.6 and 18.0 ps at SS, 21.1, 22.2, 5.2 and 4.2 ps at FF
   * - first session
     - 1,509 hold cells taken out between the 592 MAC inputs and the
       partitions; 43 drivers stepped up; 565 listed hold pins, four of
       them short (``mac_tx_tready``, 51.5 to 58.9 ps asked, 16.4 ps given
       by a chain of two SLVT buffers); reroute with no violation
   * - lists at FF on its wires
     - rate100 and rate50: 2 endpoints under 4 ps each; shift: 137, worst
       -41.1 ps
   * - second session
     - 7 drivers stepped up, one repeater chain, 138 listed pins, the same
       four short with no further cell; reroute with no violation; setup
       +5.3 ps and hold +3.6 ps in rate100
   * - third session
     - 18 nets of 16 loads or more split, six repeater chains; reroute
       with no violation; setup +2.6 ps and hold -7.5 ps in rate100 (the
       fourth session's opening figures)
   * - fourth session
     - 3 nets split, no repeater; reroute with no violation

The first session's own timing read -862.1 ps of setup after its pins
step, on wires it had not yet extracted. Our own extraction of its routed
database read +8.9 ps (rate100, SS, ``u_match.u_bank0.d_same_set_2`` to
``u_match.u_overflow.age[9]``), as did the second session at its start.

The four ``mac_tx_tready`` pins are short because the two modes pull them
apart. In rate100 the pin has about 50 ps of setup at SS once the hold
cells are out (setup arc 343.2 ps against ``clk_mac100`` in P13's slow
view). In shift at FF it needs 37 to 45 ps more than the chain gives
(hold arc 105.2 ps against ``scan_clk`` in the fast view), and a delay
cell gives about half its SS delay at FF. The top counts the shift budgets
from its own ``scan_clk`` registers' mean, while the partition counted
them from the mean of its own registers, which by our reading of the two
constraint files sit later by about the partition's insertion. The
partition's hold cell on ``mac_tx_tready`` (one HB4 at
the input, ahead of every register behind it) was sized for the easier
budget. The mend belongs in the partition, with delay on the pin's short
branches alone; it changes the views, so the top would be built again.

We timed P13 alone in shift at FF (its sign-off database, parasitics and
constraints, read in OpenROAD): the budget counts from 123.0 ps, the clock
of ``u_desc_cdc.desc_data[2]``, and the hold paths from ``mac_tx_tready``
end at the output register (``u_tx_pace.mac_tx_tkeep[0]`` at 18.8 ps, then
``abort_held`` at 27.4 ps and the other ``tkeep``, ``tlast``, ``tuser``,
``tvalid`` and ``sending`` bits up to 66.5 ps), all behind the one HB4 at
the input. The rate100 setup path ends at the data clock gate's enable,
whose shift hold slack is 142.0 ps.

The third session's splits, repeaters and reroute took rate100 hold from
+3.6 to -7.5 ps, and nothing lists hold after it, so the stage ends below
zero there. The stage needs
a hold list and pins step after its last split, as the patch stage has.

Final stage
-----------

``make final-top`` wrote the GDS with the four partitions merged and the
layout picture (``doc/images/rsync_routed.png``). ``make check-vt-top``:
SLVT 8.2% of 125,024 cells (LVT 23.3%, RVT 68.5%). The flow's own drop
analysis of the final database reads 1.80% on VDD and 0.70% on VSS at SS
(estimates: the SRAM views are typical only).

Sign-off of the timing groups
-----------------------------

``signoff run signoff/rsync.toml --only parasitics,corners,slack,electrical
-j 12 --out build/signoff/t20_slack`` on main at 96ad70f (33 min):

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
           fail pending/slew/rate100/SS: nothing fails under the pending row ...: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   FAIL  slack        57 of 60 items passed
           fail hold/shift/SS: -0.028434 ns (at least 0), mac1_tx_tready to u_port1/mac_tx_tready; 4 of 38249 endpoints miss
           fail hold/shift/TT: -0.036583 ns (at least 0), mac1_tx_tready to u_port1/mac_tx_tready; 4 of 38249 endpoints miss
           fail hold/shift/FF: -0.040961 ns (at least 0), mac1_tx_tready to u_port1/mac_tx_tready; 4 of 38249 endpoints miss
   figures: period_ns=0.83333 setup_slack_ns=0.005366 hold_slack_ns=-0.040961

Electrical fails only on its nine pending rows from T17, under which
nothing fails now, so they are removed. Setup is +5.4 ps at SS in rate100
(``scan_out[44]``) and rate100 hold +6.2 ps at FF, where the flow's
two-corner session had read -7.5 ps before the fourth session. The
shift hold misses are the four ``mac_tx_tready`` pins alone; the next
shift endpoint holds +6.1 ps at TT.

Flat timing
-----------

``scripts/flat_timing.sh`` with both final databases, the top's SPEF of
the run above and P13's sign-off SPEF (``build/checks/flat_t20``, six
sessions side by side, 5 min):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst
     - path
   * - rate100, SS, setup
     - -1.2 ps
     - ``u_release.g_port[2].u_port.fifo_read[1]`` to
       ``u_port2/u_tx_fifo.input_data[39]``
   * - rate100, FF, hold
     - +6.5 ps
     - ``u_flow.read_held_flow[2]`` to an SRAM address
   * - rate50, SS and FF
     - +39.8 ps setup, +6.5 ps hold
     -
   * - shift, FF, hold
     - -40.8 ps
     - ``u_port1/u_tx_fifo.g_slot[12].slot_entry[111]`` to
       ``u_port1/u_tx_pace.mac_tx_tdata[111]``
   * - shift, SS, hold
     - -32.6 ps
     - the same kind of path in u_port1
   * - shift, FF, hold at the MAC tready
     - -7.0 to -14.6 ps
     - ``macN_tx_tready`` to ``u_tx_pace.mac_tx_tkeep[0]``, each partition

The configuration crossing that failed flat timing on T17 (-233.4 ps)
meets. The shift miss inside u_port1 runs from a core-side register to a
MAC-side one: the measure sessions read the top's ``scan_clk`` at u_port1's
``scan_clk`` pin 22.2 ps after its ``clk_core`` pin at FF (37.5 ps at SS),
and the partition was closed with the two pins on one edge. The
``mac_tx_tready`` misses are smaller flat than through the views (-41.0
ps), since flat the top's constraints count the shift budgets from the
mean over every ``scan_clk`` register, the partitions' included, but they
are misses too.

Sign-off of the other layout groups
-----------------------------------

``signoff run signoff/rsync.toml --only gatesim,size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,clocks,
sdc,constrained,exceptions,levels,goals -j 6 --out build/signoff/t20_rest``
on main at efcad47 (4 h 24 min,
beside partition runs P14 and P15):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - structure, equiv, rtl (7 of 7), gatesim (24 of 24), crossings (11 of
       11), placement, macros, grid, routing, power, LVS, DRC (3 of 3),
       levels
     - pass
   * - size
     - open on its row: 105,030 cells in sign-off's count
   * - IR
     - fail: VSS 2.5751% (18 mV) at ``patch_hold_351`` (274.239, 3.24)
       against 2.3%; VDD 1.30%
   * - sdc, constrained, exceptions, clocks
     - not judged: the rate50 audit at SS had not finished after 60
       minutes (patience 3) and the run stopped it
   * - goals
     - not judged in this run: the bench figures come from the bench group,
       which was left out
   * - antenna
     - not applicable

The IR miss lies along one row: at y = 3.24 um the drop rises from 0.8 mV
at x = 224 um to 18.0 mV at 268 to 276 um and falls to 0.6 mV at 336 um,
under u_port2 (231.6 to 333.7 um), while the rows below it read 0.1 to 0.2
mV. That is the VSS rail along the top of the twelve rows below the
partition, and the core's M5 straps stopped at the rail under it (2.72 um
for VSS, 2.99 um for VDD), short of the partition grid's 1.0 um halo
below the partition at 4.32 um, so the rail was fed through the M1 and M2
rails from the partition's ends alone. Anywhere else VSS reads at most
8.3 mV (1.18%). A pdngen session on T20's floorplan with a bottom halo of
0.5 um took the VSS straps to 3.263 um and put the M2 to M5 vias on that
rail; the grid has that halo since 1460a85. The rows hold the top's delay
cells on the MAC inputs (``patch_hold_*``), which the patch stage put
beside the partitions' MAC pins.

The four time-outs are the first of their groups on the top; on T17 the
same audits finished within the limit. The configuration now sets
patience 6.

Flat timing and the top's other own checks were not run again.
