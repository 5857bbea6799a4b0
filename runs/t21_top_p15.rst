T21: the top rebuilt on partition P15
=====================================

The top is built again from synthesis (``make final-top NUM_CORES=8``,
main at e846519, started at 23:53) for T20's misses at sign-off:

- partition P15's views and MAC latency file, whose shift hold sessions
  give the short branches of ``mac_tx_tready`` their delay
  (``runs/p14_partition_tready_margin.rst``), for the shift hold miss at
  the four partitions' ``mac_tx_tready`` pins (-41.0 ps at FF on T20);
- the scan line aimed 17 ps ahead of the partitions' ``clk_core`` pins
  (``CLOCK_SCAN_OFFSET``, 16b9651), for flat timing's shift hold inside
  the partitions (-40.8 ps at FF inside u_port1 on T20);
- a bottom halo of 0.5 um in the partition grid (1460a85), for the VSS
  drop along the rail at the top of the rows below each partition (2.58%
  against 2.3% on T20).

Floorplan
---------

Synthesis and the floorplan stage ran at 23:54 to 23:58. On the floorplan
database the core's M5 VSS straps below u_port2 now end at 3.263 um, and
each carries the M2 to M5 via stack onto the VSS rail at 3.24 um (two
straps read at x = 271.32 and 276.72 um; on T20 they ended at 2.723 um
with no via on that rail).

Placement, tree and global route
--------------------------------

The placement, tree and global route stages ran to 01:15 (8 threads,
beside P15's sign-off). The global route has no overflow on any layer
(1,450,042 um of wire, 128,533 nets), and the flow's timing after it reads
setup -38.6 ps at SS in rate100 (TNS -314.5 ps) and hold +8.0 ps at FF,
within the stage's floor of -42 ps; T20 read -23.1 ps there.

Detailed routing
----------------

Detailed routing in the first session was stopped at that session's end;
the stage was run again (``make final-top NUM_CORES=12``, main at b9803ef,
the same inputs by content, so every stage before it was current) and
routed with no violation in 30 min at 12 threads (2,241 violations after
the first iteration, 71 after the third). The later stages run at 12
threads.

Routed ECO and patch
--------------------

Figures of the flow's own extraction, from the session logs:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - rate100 at SS (hclk port buffer, measure)
     - setup -45.6 ps, hold +22.4 ps; clk_core registers' mean arrival
       469.1 ps; ``scan_clk`` after ``clk_core`` at the four partitions
       47.9, 49.9, 34.8 and 29.4 ps (the tree's scan line, 3 RVT cells)
   * - rate100 at FF and TT (measure; lines, leaves)
     - phase line 16 delay cells, late line 29, scan line 1 RVT cell,
       predicted within 2.6 ps of the scan line's targets at the three
       corners (25.9 and 28.5 ps for the other two lines); 34 clock leaf
       nets split or repeated
   * - rate100, both corners, hold
     - 214 hold buffers; setup -45.6 ps, hold -0.5 ps
   * - shift at FF, hold and full reroute
     - 74 hold buffers, hold +8.0 ps; reroute with no violation (26 min)
   * - threshold voltage swaps
     - 1,408 cells to SLVT; setup from -154.7 to -75.7 ps (the swaps'
       session reads the rerouted wires)
   * - patch lists at FF
     - rate50: 11 endpoints under 4 ps of hold; shift: 44
   * - first patch session
     - 46 listed pins met in seven steps; setup steps on 28 endpoints
       (worst ``u_match.u_bank0.d_stale[3]``, -74.7 to -22.0 ps); 54 hold
       buffers; reroute with no violation (26 min)
   * - second patch session
     - setup steps on 15 endpoints (``d_stale[3]`` -17.5 to +24.1 ps); 19
       hold buffers, hold +4.9 ps; reroute with no violation (26 min)

After the swaps the worst setup, -57.5 to -65.5 ps, is on the four
partitions' ``mac_tx_tready`` pins, whose paths carry the tree stage's
hold cells on the MAC inputs; the boundary stage takes them out, as on
T20.

Boundary stage
--------------

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - measure at SS, TT, FF
     - ``scan_clk`` after ``clk_core`` at the four partitions: -14.7,
       -12.4, -11.2 and -16.1 ps at SS, -14.0, -12.1, -13.0 and -17.5 ps at
       FF (the aim is -17 ps; T20 read +18.0 to +37.5 ps at SS)
   * - first session
     - 1,466 hold cells taken out between the 592 MAC inputs and the
       partitions; 583 listed hold pins, four of them short: the
       ``mac_tx_tready`` pins asked 15.1 to 21.9 ps at FF and took one
       SLVT buffer each (7.7 to 8.7 ps), which leaves 8.8 to 9.7 ps of
       rate100 setup at SS (27.5 ps before it); setup +2.5 ps and hold
       +1.7 ps in rate100; reroute with no violation
   * - lists at FF on its wires
     - rate100 and rate50: 2 endpoints under 4 ps each; shift: 53, worst
       ``u_release.g_port[0].u_port.queue[86]`` SI at -17.8 ps, then the
       four ``mac_tx_tready`` pins at -9.2 (u_port2), -5.7, -5.5 and -4.0
       ps
   * - second session
     - 53 listed pins in two steps: ``queue[86]`` SI took one delay cell
       (25.9 ps); the four ``mac_tx_tready`` pins, asked 8.0 to 13.2 ps,
       took none, since the rate100 setup left there (7.0 to 9.2 ps at
       SS) admits no cell; rate100 setup +1.8 ps and hold +5.9 ps; reroute
       with no violation
   * - third session
     - 14 nets of 16 loads or more split, five repeater chains; reroute
       with no violation; rate100 setup +0.6 ps and hold +6.5 ps before
       the reroute, +0.0 and +5.9 ps on its wires (the fourth session's
       opening figures)
   * - fourth session (running)
     - 3 nets of 78 to 88 loads split, no repeater; reroute running
       when this record was last written

The ``mac_tx_tready`` pins are the one hold miss that the stage leaves:
P15 gave them the 37 ps that it gained timed alone (T20 asked 51.5 to
58.9 ps there), and about 13 ps at FF is still missing. The fourth
session, the final stage and sign-off were running when this record was
last written.
