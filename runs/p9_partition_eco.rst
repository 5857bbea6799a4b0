P9: the partition with hold sessions by mode and an ECO on the routed database
==============================================================================

The partition ran from synthesis to GDS with the layout flow of commit
07760d4 (``make final-port``, eight threads for routing and the ECO), and
the whole sign-off ran on it (``signoff run signoff/rsync_port.toml -j 8``
at commit e385113, 17 minutes).

Cause and fix
-------------

P8 missed shift-mode hold by 83.3 ps and the slew limit on 37 to 44 pins.
Four changes went into this run:

- The tree stage repairs hold again in a fresh session for each of rate100
  and shift, reading that mode's constraints alone, after the parasitics,
  because the port budgets take the registers' mean clock arrival when the
  constraints are read. A rate50 session was tried and dropped: its hold
  cells on the core ports took up to 152 ps of rate100 setup.
- The tree stage no longer puts clock buffers ahead of registers on core
  inputs. They made such registers up to 53 ps later than the mean arrival
  at FF, so that their port hold needed more delay than setup could give:
  a fresh rate100 repair then ended at -26.8 ps, and at -1.6 ps without
  them.
- repair_design aims 10% under the slew limit from the tree stage on.
- A scripted ECO stage repairs hold and slew on the routed database from
  extracted parasitics, once with the rate100 and once with the shift
  constraints, then routes the block again. Rerouting only the touched nets
  over the old wires ended the first pass with over 500,000 markers, so the
  routing session takes up every signal wire and routes afresh.

.. list-table::
   :header-rows: 1

   * - figure
     - P8 (f525131)
     - P9 (07760d4)
   * - placed setup rate100 / rate50, SS
     - 
     - +10.5 ps / +134.5 ps
   * - global route: overflow, setup, hold
     - 0, -1.1 ps, +8.0 ps
     - 0, +0.7 ps, +8.2 ps
   * - detailed routing
     - 0 markers, about 80 minutes at four threads
     - 4,951, 910, then 0 markers, 40 minutes at eight threads
   * - ECO, extracted hold before and after (flow's reading)
     - no ECO
     - rate100 -13.8 to -5.4 ps, shift +1.2 to +8.8 ps; routed again to 0 markers
   * - cells, utilization, wire
     - 19,243, 63.8%, 100.3 mm
     - 19,194, 63.8%, 100.1 mm
   * - sign-off setup, worst
     - +11.0 ps rate100 SS
     - +15.5 ps rate100 SS
   * - sign-off hold rate100 / shift
     - +5.9 ps FF / -83.3 ps SS
     - -5.8 ps FF / -68.2 ps SS
   * - pins over the slew limit
     - 37 to 44 in every mode
     - none

Sign-off verdict
----------------

::

    SIGNOFF FAIL rsync_port (not signed off): 18 passed; failed: gatesim,
      structure, slack, electrical; open: equiv, rtl, power, ir, record

Lock, placement, grid, size, design, crossings (15 of 15), LVS, routing (0
router violations), parasitics, corners, constrained, clocks (port skew
28.9 ps against 41.7 ps at SS), exceptions, SDC, bench (18 of 18), DRC,
coverage (100% and 100%) and mutants (29 of 30, 17 of 20) pass. The slew
and scan_out driver misses of P8 are gone; their pending rows, and the one
for the gate-level reset_alone run that the bench model fix of 8e4ad25
cured, fail only because they find nothing to excuse and are removed.

What fails, each now a row of ``signoff/pending``:

- equiv and rtl: three registers (u_tx_pace.mac_tx_tdata[86], [95],
  [116]), so every bench run on the final netlist fails, with power and IR
  after them. The netlists at each stage showed the cause. The flow
  buffers its ports before global placement, while the scan ports are still
  unconnected, so no scan port had a buffer: scan_out sat on its last
  flop's functional net, repair then put buffers on that net that fed
  functional loads as well, and the second stitch moved the port's driver
  to another flop, with those loads. P8's four registers had the same
  cause. Commit 678d452 gives each chain its own input and output buffer.
- electrical: 11 scan ports without a buffer, from the same cause.
- slack: shift hold -68.2 ps at SS from scan_in[0] straight into an SI pin,
  where the flow's session read +1.2 ps before its repair; and rate100 and
  rate50 hold -5.8 ps at FF on four core-port registers (txq_valid to
  u_tx_fifo.txq_ready), which hold repair left because more delay would
  take the port path's setup.

The hand-off views of the routed database were written (``make
views-final-port``, one session a corner), and the own scripts read it:
clk_core reaches its 2,299 registers at 144.8 to 188.8 ps (SS, rate100,
44.0 ps skew, against 700 ps and 100 ps), the MAC clocks reach theirs
through the root mux at 255.8 to 293.4 ps (37.6 ps skew, against 350 ps and
80 ps), and 9.4% of the 19,194 cells are SLVT (at most 28%). The scan
flush (``make check-scan-port``) shifts a pattern through all eight chains
of the final netlist in 784 cycles and passes.
