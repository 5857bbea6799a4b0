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

The run is ``make final-top`` at 8 threads from a clean build folder, on
main at ea9cab5 for the RTL, constraints and flow.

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

Still to run at landing: the routed ECO (in its hold sessions), the patch,
boundary and final stages, the top's sign-off, and flat timing and the
other own checks on the routed top.
