T6: the top's clk_core trunk reworked on the T4 placement
=========================================================

The tree stage ran on a copy of the T4 placement (``do-4_1_cts`` at four
threads, with the partition views of T4), first three times without the
setup and hold repair to judge the trunk (``TOP_CTS_SKIP_REPAIR=1``), then
once in full. Figures come from ``scripts/clock_report_top.tcl``, slow
corner, every clock wire estimated on M5.

Cause
-----

T5 reached the partitions' clk_core pins last, at 641 to 660 ps, although
they should be reached about 228 ps before the top's registers. The path
report of the T5 tree showed where the time went::

    405.6 ^ clk_core_tap_u_port0/Y (BUFx16f_ASAP7_75t_SL)
    659.6 ^ u_port0/clk_core (rsync_port)

The pin has 83 fF in the partition's view, and the drop from the register
taps' bar to the pin is 109 um of M5 ahead of that load, which cost 254 ps.
The SRAMs were clocked at up to 746 ps because the wrapper's ICGx1 in RVT
took 215 ps on top of a register leaf. The register trunk itself had stages
of 46 to 83 ps, and the stock trees below the taps took another 105 to
130 ps.

Fix
---

- The partitions have a branch of their own: a head buffer on the root mux
  output, a trunk along the east side to a bar 3 um above the partitions, an
  H-tree on that bar whose leaves stand beside the clk_core pins, and a BUFx24
  beside each pin that drives it alone.
- The register branch is a second H-tree. Its column points drive tap
  buffers at the centres of their groups, now four rows of groups instead of
  three (15 taps of 338 to 2,146 sinks).
- The SRAM clock gates are taken to ICGx4 in SLVT and hang on inner nets of
  the register tree. Each one starts one level below its tap and then takes
  the inner net within 100 um whose arrival plus the gate's delay comes
  nearest to the nearest leaf's arrival.
- Non-leaf clock nets, the trunk among them, are routed on M6 and M7
  (``set_routing_layers -clock``, kept in the database).

Two trials were dropped. BUFx24 in the trunk was slower than BUFx16f on
100 um stages (51 against 47 ps), since its input load sits behind the
wire's resistance. The root mux gates in SLVT x4 were 9 ps slower than
the x2 they replaced, because their own input loads grew as well.

Results
-------

rate100, slow corner, after the tree and before repair. The partition
figure adds the partition's own 228 ps.

.. list-table::
   :header-rows: 1

   * - sinks
     - T5
     - T6
     - target
   * - top registers
     - 483.2 to 563.2 ps
     - 469.6 to 541.3 ps
     - 420 ps
   * - skew, top registers
     - 79.9 ps
     - 71.7 ps
     - 80 ps
   * - partition clk_core pins
     - 640.8 to 659.6 ps
     - 445.6 to 446.9 ps
     - 472 ps
   * - into the partitions
     - 887.6 ps
     - 674.9 ps
     - 700 ps
   * - skew across partitions
     - 18.8 ps
     - 1.2 ps
     - 100 ps
   * - SRAM clock pins
     - 638.5 to 745.6 ps
     - 483.1 to 555.3 ps
     - near the registers

From the T6 report::

    clk_core  slow  partition     4  445.6  446.9  446.3   1.2  skew met, 674.9 into partitions: met
    clk_core  slow  sram         22  483.1  555.3  529.9  72.3
    clk_core  slow  tree      17919  469.6  541.3  515.2  71.7  skew met, INSERTION MISSED

The register insertion is still 121 ps over its target. The root mux output
is reached at 124 ps, and with clock wires estimated on M5 a trunk stage
costs about 0.5 ps per um at best, while the farthest registers lie 560 um
of wire from rsync_clkgen. The pins are reached 69 ps before the mean of the
registers, not 228, so the partitions' sinks are clocked about 160 ps after
the top's. In T5 that offset was 365 ps.

Full run with repair
--------------------

The full tree stage (with the repair in ``top_cts.tcl``) was started on the
same copy and stopped in its setup repair, 22 minutes in, at the time set for
this record. The repair found 2,446 endpoints with setup violations after the
tree (4,343 in T5), with the worst at -373.2 ps on the scan_out[19] port
(``max_delay`` 833 ps), and had reached -67.6 ps after 930 iterations on the
SRAM address pins of the flow table::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
       0*| ... | -373.152 |   -85964.9 |   -61685.4 |   2446 | scan_out[19]
     930*| ... |  -67.627 |   -82654.7 |   -46655.7 |   2446 | u_flow.u_bank2.u_sram/addr_in[3]

Hold repair had not started, so neither hold WNS after repair nor the count
of hold buffers is known for this trunk.

Not done or not checked
-----------------------

- The full run to its end: setup WNS and TNS after repair, hold WNS after
  repair and the hold buffer count.
- rate50 and shift were not measured on the new tree, only rate100.
- Routing: the M6 and M7 range for non-leaf clock nets is stored in the
  database but no global route has run with it. Every figure above is on the
  M5 estimate, so the routed trunk should be faster than shown.
- The 420 ps target for the top's registers is missed by 121 ps, and the
  partitions' pins are reached 69 ps rather than 228 ps ahead of the
  registers. Neither can be closed by this trunk from the northeast corner.
