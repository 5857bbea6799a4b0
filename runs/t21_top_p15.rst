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
