T22: the top on P15 with the scan line 32 ps ahead
==================================================

T21's build folder did not survive a change of machine: its last boundary
session was rerouting when the session that ran it ended, and neither its
final stage nor its sign-off ran (``runs/t21_top_p15.rst``). The top is
therefore built again from synthesis, on partition P15 rebuilt from
committed files (``runs/p14_partition_tready_margin.rst``, P15 rebuilt),
with one change:

- the scan line aims the partitions' ``scan_clk`` pins 32 ps ahead of
  their ``clk_core`` pins (``CLOCK_SCAN_OFFSET``, 17 ps on T21), for the
  four ``mac_tx_tready`` pins, which T21's boundary lists left 4.0 to 9.2
  ps short of shift hold at FF with no rate100 setup left for a delay cell.
  Their shift budget counts from the top's registers' mean, so each ps
  that the pin comes earlier gives them one ps at FF. Timed alone at FF on
  P15's tree stage, the partition's MAC-to-core Gray pointer synchronizers
  keep 39.8 ps of shift hold against an early pin, so with the flat
  derates of the two branches (about 29 ps on T20) flat timing is expected
  to read them short; a partition whose shift hold sessions cover an
  early pin (P16, ``runs/p16_partition_scan_early.rst``) missed rate100
  setup and was not used.

RTL and constraints are those of ea9cab5; the flow is that of 1b0e3fa.
``make final-top NUM_CORES=12`` on main at 1b0e3fa, started at 18:56, 12
threads in every stage; then the top's sign-off (``signoff run
signoff/rsync.toml -j 8 --record``) and the own checks, once the build and
the partition's sign-off end.

Progress
--------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, floorplan (18:56 to 19:02)
     - 115,523 cells synthesized, as on T20
   * - global and detailed placement (to 19:47)
     - rate100 setup +0.3 ps at SS and rate50 +4.5 ps (ideal clocks,
       placement parasitics); the placement's trial global route has no
       overflow (1,369,686 um of wire, 17.7% of the routing resources)
   * - tree stage (19:47 to 20:23)
     - partitions' ``clk_core`` pins at 418.3 to 419.5 ps (SS, estimated
       wires); the scan line from 326.5 to 387.1 ps with 2 delay cells
       (aim 418.9 - 32 = 386.9 ps); late line 18 delay cells, phase line
       7; port registers' mean 518.9 ps. Hold sessions: rate100 3
       buffers (hold +1.9 ps, setup -21.6 ps at that session's end);
       rate50 SS none, FF 9 (hold +7.7 ps); shift SS 518 (from -111.0 to
       +6.9 ps), FF 940 (from -44.1 to +8.0 ps). The shift SS session
       ended at -66.0 ps of setup in its own mode; its paths were not
       read
   * - global route
     - running at landing (20:30)
