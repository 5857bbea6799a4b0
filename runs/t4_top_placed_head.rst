T4 and T5: the top at commit a63ec8f, placed, then its clock trunk
===================================================================

The whole flow of both levels ran through top placement at commit a63ec8f
(``make place-top NUM_CORES=8`` in a checkout of that commit), whose RTL is
that of abe3d9a: the intake rings per bank, registered batch occupancy,
registered source inputs and bank read request registers, none of which
had been placed before. Synthesis gave 119,676 cells. Global placement
took 70 minutes and detailed placement with its setup repair 18.

T4: placement
-------------

Slow corner, ideal clocks, placement parasitics, from the flow's
``report_place.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - rate100
     - rate50
   * - setup WNS, all groups
     - -49.4 ps
     - -34.4 ps
   * - setup WNS, clk_core (clk_core_div2 in rate50)
     - -49.4 ps
     - +91.0 ps
   * - setup TNS
     - -8,328.4 ps
     - -41.8 ps
   * - hold WNS, fast corner
     - -10.1 ps
     - -10.1 ps

The design has 123,307 cells, 18,071 of them flops, 17,197 um2 of cell area
at 52.8% of the core, and 4.8% SLVT. The rate100 miss is 7.4 ps outside the
plan's -42 ps. The worst paths start at the match's intake queue and end at
the SRAM address pins of both tables, through the flow comparison of the
queue head and the bank's issue select::

    slack  arrival levels  start -> end
    -49.4   807.7   18  u_match.g_queue[0].flow[1] -> u_match.u_bank0.u_way1.u_sram/addr_in[7]
    -40.1   798.4   20  u_match.g_queue[0].flow[1] -> u_flow.u_bank0.u_sram/addr_in[4]
    -34.4   208.2    2  u_regs.cfg_port_hash_mask[13] -> u_port3/cfg_hash_mask[1]
    -32.2   817.3   19  u_match.u_batch.g_next[0].rank[6] -> u_flow.queue_flow[9]/D
    -29.9   810.1   14  u_match.u_bank1.w_write -> u_match.u_overflow.state[9]/D
    -29.5   815.5   14  u_flow.u_bank0.u_sram/rd_out[8] -> u_match.u_bank0.d_flow_hit/D

Two wire delays of about 110 ps each (an OR5 driving across the match and
the last buffer to the SRAM pin) make up a quarter of the worst path. The
hash-mask wires to port 3 miss as in T2, because the partition's view asks
for the mask about 650 ps ahead of the bound: the mask feeds the hash logic
ahead of its first flop inside the partition.

T5: the clock trunk on the T4 placement
---------------------------------------

The tree stage ran on the T4 database by hand (the stage's ORFS target
``do-4_1_cts`` with the scripts of commit 8dd296d, four threads, 25
minutes), so that the trunk could be judged on a real placement for the
first time. The trunk has 21 buffers over 258 um from the clock generator
to the root point, and 11 taps take 17,919 sinks. The insertion and skew
script (``scripts/clock_report_top.tcl``, rate100) gives, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - latest
     - spread
     - target
   * - registers below the taps
     - 17,919
     - 483.2 ps
     - 563.2 ps
     - 79.9 ps
     - 420 ps, 80 ps: insertion missed
   * - partition clk_core pins
     - 4
     - 640.8 ps
     - 659.6 ps
     - 18.8 ps
     - 700 ps with the partition's 228 ps: 887.6 ps, missed
   * - SRAM clock pins
     - 22
     - 638.5 ps
     - 745.6 ps
     - 107.2 ps
     - on the register tree

The partition pins are reached last, while they should be reached first, by
the partition's own 228 ps. The SRAMs hang on leaves of the register tree
but are clocked at 638.5 to 745.6 ps, up to 180 ps after the latest register, which the later setup
repair sees on every SRAM read path. After the tree the setup repair left
-181.2 ps (u_flow.scrub_row) over 4,343 endpoints, and hold at the
partition inputs stood at -353.5 ps (rst_core_n of port 3), of which the
repair took it to -139.8 ps before it stopped (RSZ-0066).

Cause and next step: the trunk is balanced to its taps, but the partitions'
pins need an early branch of their own, about 230 ps ahead of the register
taps, and the SRAM pins need to move onto the taps' first level. The tree
stage was not run again.

Not done: the trial global route of the T4 placement for congestion was
started in the placement stage's report and ran well over an hour in its
overflow iterations; its result is not part of this record.
