T7: the top placed at 1ff619d, and the cause of its congestion
=================================================================

The top ran through placement at commit 1ff619d (RTL 716193e, the flow
word read once at intake accept) with ``make place-top NUM_CORES=8``, on the
partition's placed abstract of the same commit. Synthesis took 4 minutes,
the floorplan 2, timing-driven global placement 32, resizing 4 and detailed
placement with its setup repair 5.

Placement
---------

Slow corner, ideal clocks, placement parasitics (``report_place.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - rate100
     - rate50
   * - setup WNS, all groups
     - -10.6 ps
     - -10.6 ps
   * - setup WNS, clk_core (clk_core_div2 in rate50)
     - -0.0 ps
     - +97.0 ps
   * - setup TNS
     - -10.6 ps
     - -10.6 ps
   * - hold WNS, fast corner
     - -9.9 ps
     - -9.9 ps

The repair after detailed placement started from -102.6 ps over 1,697
endpoints. The only miss left is the hash-mask wire to port 3, whose
partition view asks for the value 660 ps ahead of the 833 ps bound::

    slack  arrival levels  start -> end
    -10.6   183.2      2  u_regs.cfg_port_hash_mask[15] -> u_port3/cfg_hash_mask[3]
     -0.0   758.4     17  u_match.return_request[0][4] -> u_match.u_bank0.u_way2.u_sram/addr_in[3]
      0.1   768.5     14  u_match.u_bank1.u_way0.u_sram/rd_out[0] -> u_match.u_bank1.d_dead[0]/D

The design has 124,063 cells, 18,393 of them flops, 17,329 um2 of cell
area at 52.7% of the core, and 4.2% SLVT.

Congestion
----------

The trial global route of the placement ended without overflow, but only
after all 50 of its extra rounds (32 minutes). To see where the router had
to work, the same placement was routed with 5 rounds only
(``flow/scripts/top_congestion.tcl``)::

    Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1834933    639108     34.83%      2 /  0 /   52
    M4       1860012    406095     21.83%      3 /  0 / 2067
    M6       1601732    271361     16.94%      5 /  0 / 5891
    Total   11536318   2308543     20.01%     10 /  2 / 8025

All 6,337 overflowed gcells lay in the partition row (y below 46 um), and
8,010 of the 8,025 overflow were horizontal. The nets through them were the
MAC data and keep nets and their port buffers. The SRAM band and the centre
band had none.

The cause is the port buffering of the global placement stage. A MAC pin
stands on the die edge about 1 um below its partition pin, and the
partitions sat on the core's south edge, so no row lay between the two.
Each of the 1,227 buffers between a top port and a partition pin went into
the 10 um channels between the partitions or the end gaps, up to 50 um
away, and both halves of its net ran over the partition on M6, the only
horizontal layer above it, or along the row on M4. With those buffers
removed from the same placement (and the cells legalized again), 3 rounds
left no overflow.

A stricter reading with every layer's adjustment at 0.6 and one round
ranks what comes next: the mouths and channels of the west hold-buffer
pairs (x 50 to 175 um, y 135 to 210 um), with ``src_tdata`` and the hold
buffers' read data, and the west edge where the source bus enters. Neither
overflows at the flow's adjustment of 0.25.

Fix
---

The partition row now stands 3.24 um (12 rows) above the core's south edge,
which leaves 8 rows after the 1 um macro halo for about 300 port buffers of
0.27 um under each partition. Sign-off wants a buffer at each port that
switches, so the buffers stay; leaving the MAC nets unbuffered was tried
first and dropped, since that check cannot be judged before routing. The
result is T8.

The trial route also no longer takes the unbuffered clock net (18,268 pins
before the tree), which it routed as one Steiner tree: with it, the same 3
rounds on the repaired copy took 26 minutes, and without it a whole trial
took 39 s to 2.4 minutes. After the tree the clock is routed as leaf nets
of about 50 sinks.

Global placement time
---------------------

Global placement took 32 minutes at 8 threads, against 70 in T2 and T4.
Most of it is the first timing-driven repair, which buffered 2,214 nets
with 8,063 buffers (2,205 slew and 223 capacitance violations, 795 long
wires) and then rebuffered every pin (8,065 buffers removed, 11,853
inserted), at about one core busy. The second repair, at 19.5% overflow,
took 2 minutes. A trial with a single repair at 20% overflow
(``-timing_driven_net_reweight_overflow 20``) took as long, since that one
repair did the same work (2,511 nets, 9,427 buffers), and its placement
came out worse: the repair after detailed placement started from -184.5 ps
over 4,311 endpoints and ended at -39.5 ps (``src_phase``). The stock two
repairs were kept.

Not done or not checked
-----------------------

- Whether a top port joined straight to a partition pin passes sign-off's
  electrical check: it needs extracted wires, and no routed top exists.
- The trial routes are FastRoute's estimate only. Pin access at the SRAMs'
  left-edge pins and the hold buffers that the tree stage adds near them
  were not judged here.
