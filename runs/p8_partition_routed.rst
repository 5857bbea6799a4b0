P8: the partition routed, with the scan chains stitched again after the tree
============================================================================

The partition ran from synthesis to GDS at commit f525131
(``make route-port NUM_CORES=4`` in a checkout of that commit, then the
ORFS final stage), and the whole sign-off ran on it
(``signoff run signoff/rsync_port.toml -j 8``, 27 minutes).

Cause and fix
-------------

In P6, 2,291 of the 2,727 hold cells sat on scan hops, and detailed routing
did not converge at 68.1%. On P6's tree database, four of five hops between
two clock leaves had taken a hold cell, against one in eighty inside a
leaf: such a hop meets the skew and the derates of two separate branches at
the fast corner. The chains are now stitched again in POST_CTS_TCL, whole
leaves to a chain and each chain walked from flop to nearest flop with a
10 um penalty for a change of leaf. That leaves 491 of 3,851 hops between
leaves, for 11.5 mm of scan wire instead of 5.6 mm.

The first two tries crashed repair_design in the tree stage
(``Signal 11``, ``odb::dbITerm::getInst`` under ``findFlatDbNet``), once
with the loadless buffers deleted through odb and once through the timer.
``remove_buffers`` after a fresh parasitics estimate ran through.

.. list-table::
   :header-rows: 1

   * - figure
     - P6 (731c347)
     - P8 (f525131)
   * - hold cells at global route
     - 2,727 (2,291 on scan hops)
     - 729 (278 on scan hops)
   * - cells at global route
     - 21,115
     - 19,243
   * - utilization after routing
     - 68.1% (not routed)
     - 63.8%
   * - detailed routing
     - 7,129 markers after the first pass, stopped
     - 7,064, 1,230, 968, then 0 markers, about 80 minutes at four threads
   * - setup WNS rate100, slow, extracted
     - -1.4 ps at global route
     - +11.0 ps
   * - hold WNS rate100, fast, extracted
     - +8.0 ps at global route
     - +5.9 ps

Sign-off verdict
----------------

::

    SIGNOFF FAIL rsync_port (not signed off): 10 passed; failed: gatesim,
      equiv, structure, routing, lvs, corners, parasitics, slack, clocks,
      electrical, sdc, constrained, exceptions; open: rtl, power, ir, record

Most of the failed checks fail only because their pending rows, written
for the unrouted P7, no longer find anything to excuse; those rows are
removed. Routing (0 router violations), DRC (no class beyond a stock
block's), LVS, extraction, crossings (15 of 15), bench, coverage (100% and
100%) and mutants (29 of 30, 17 of 20) pass on the routed database.
Setup holds in every mode and corner (worst +11.0 ps, rate100 SS), and hold
in rate100 and rate50 (worst +5.9 ps, FF). Wire length is 100.3 mm, 27%
of it on M2.

What fails, each now a row of ``signoff/pending``:

- equiv: 4 of 3,866 registers (u_tx_pace.mac_tx_tdata[38], [76], [104],
  [116]) have next states in the final netlist that differ from the
  synthesized one, and every final-netlist bench run fails on a frame that
  matches no source packet. The layout flow has changed the logic of these
  four bits. The cause is not found yet. The D drivers of two of them are
  the same cells in the placed and the tree databases, and the restitch
  with its removal of loadless buffers is the first suspect.
- structure: scan_out[5] to [7] have drivers that can fight, and
  electrical: 13 ports (scan_in[0] to [7] and five more) meet logic with
  no buffer. The restitch takes each chain's first SI straight from its
  port net and so leaves the port buffer without a load.
- slack: hold in shift, -83.3 ps (SS) on scan_in[0] and on paths across
  the MAC and core trees, 18 to 35 endpoints. The flow repairs hold with
  the functional constraints only.
- electrical: 37 to 44 pins over the 0.32 ns slew limit in every mode,
  worst 0.362 ns (FF), not yet traced.
- gatesim: reset_alone from the seed2 start on the synthesized netlist,
  and every run on the final netlist (above).
- structure: txq_keep[0] unread; power and IR have no activity, because
  the workload run fails on the final netlist.

The layout picture is ``doc/images/rsync_port_routed.png``. Not done: an
ECO stage for the shift-mode hold and the slew misses, the hand-off views
of the routed database (``make views-final-port`` stopped at the partition
report, which crashed in ``find_timing_paths`` and is fixed in 85fec9d),
and the insertion, skew and SLVT scripts on the routed database. The
sign-off figures give clk_core at 195 ps and the MAC root at 293 ps
(rate100, SS), and 10.7% SLVT cells by the flow's report.
