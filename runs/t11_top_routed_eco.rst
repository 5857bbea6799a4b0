T11: routed ECO on the top of run T10
=====================================

Run T11 takes the routed top of run T10 (its detailed route, unchanged)
through the new ECO stage of ``make eco-top`` (``flow/scripts/top_eco.tcl``),
its threshold-voltage step and the final stage. The ECO sessions and the
reroute ran at 005bbf7. The threshold-voltage step and the final stage ran
again at d15a059, with the commands of the two stages, on the same rerouted
database, after the step was allowed to take hold cells to SLVT. It answers
the misses of T10's sign-off that need cells on the routed database.

Parasitics
----------

The flow's own extraction of T10 read the routed top wrong. The clock
trunks' and lines' nets carry the names of their buffers, and in a SPEF file
a node ``clk_core_tap_2_1:34`` then reads as pin 34 of the instance
``clk_core_tap_2_1``. The reader dropped those nodes with a warning
(STA-1652), so the clock tree lost much of its wire: the source phase
register's clock read 275 ps at SS where sign-off's parasitics give 417 ps,
and the mean clk_core arrival 324 ps against 457. The setup figures that
T10 recorded after detailed routing (-65.0 ps) and after its
threshold-voltage ECO (-3.3 ps) rest on that reading. With the 88 such nets
renamed before extraction, the flow reads -31.9 ps of setup on T10's routed
top, and its arrivals match sign-off's to 0.1 ps (mean 457.1, 365.8 and
318.9 ps at SS, TT and FF; ``src_phase`` 417.1, 305.3 and 242.8 ps).

First pass
----------

The first pass (flow of 38e6d2d) repaired hold one mode and one corner a
session: rate100 at TT and FF, rate50 at TT and FF, shift at SS, TT and
FF, after the line refit and leaf splits at TT. It added 346 hold cells,
of which 268 in the rate100 session at FF, and rerouted the top with no
violation. Setup at SS in rate100 then read -184.9 ps (TNS -2,647.5 ps):

- An HB4 hold cell on ``src_tuser[2]``, chosen at FF where it is worth
  40 ps, drives a long wire at SS with a slew of 337 ps and 233 ps of delay
  (-184.9 ps at ``u_ingress.capture_user[2]``).
- The rate50 sessions put two HB4 cells on the reset release
  ``u_clkgen.core_reset_n`` for a few ps of hold there, and they cost
  rate100 at SS 220 ps (-90.3 ps at ``u_port0/rst_core_n``).

A session loaded with one corner sees no setup at the other, and a session
of one mode none in the other modes. The second pass repairs rate100 hold
with both corners loaded and leaves rate50 out, since after the refit its
hold read +3.1 ps at FF and +4.9 ps at TT. Shift is still repaired at FF
alone: its paths are disabled or timed as crossings in rate100. The first
pass's threshold-voltage step reported -591.4 ps in its own session after
its third round, while its database, read again, gives -131.9 ps, so that
session's figures after swaps are not used.

ECO sessions
------------

The second pass (flow of 005bbf7) runs five sessions. Each loads one
mode, extracts the top's wires and reads the constraints after them:

.. list-table::
   :header-rows: 1

   * - session
     - work
     - result
   * - rate100, SS
     - hclk port buffer, line measurement, repair_design
     - 39 slews over the margin, 20 cells resized
   * - rate100, FF
     - line measurement
     -
   * - rate100, TT
     - line measurement and refit, clock leaves over 50 ps split, repair_design
     - 41 leaf nets split, 2 slews over the margin
   * - rate100, SS and FF
     - hold
     - 343 endpoints, 305 hold cells; -7.3 ps left where setup allows no more
   * - shift, FF
     - hold (source inputs left to sign-off), full reroute
     - 7 endpoints, 13 hold cells

From the logs::

    [INFO FLW-0969] Line phase: 0 RVT, 0 LVT, 15 SLVT delay cells; predicted 478.7/361.0/295.9 ps against targets 457.1/365.8/318.9 ps (worst error 23.0 ps)
    [INFO FLW-0969] Line scan: 0 RVT, 2 LVT, 2 SLVT delay cells; predicted 401.8/307.9/257.6 ps against targets 383.6/312.4/275.1 ps (worst error 18.2 ps)
    [INFO FLW-0969] Line late: 0 RVT, 3 LVT, 25 SLVT delay cells; predicted 483.7/360.8/291.4 ps against targets 457.1/365.8/318.9 ps (worst error 27.5 ps)
    [INFO FLW-0970] Clock leaves over 50 ps at typical: 41 leaf nets split

Reroute and threshold voltage
-----------------------------

The full reroute ended with no violation and 1,197.3 mm of wire (T10:
1,196.2 mm), and no antenna violation. On the rerouted database (rate100,
both corners, flow extraction)::

    worst slack max -51.0
    tns max -910.0
    worst slack min -1.4

The worst paths are the source data inputs, each with two HB4 hold cells in
RVT, one from the tree stage and one from the ECO; at SS an HB4 driving a
few um of wire takes 130 to 185 ps. The threshold-voltage step barred the
hold cells (the platform's ``*xp*`` pattern) and reached -43.9 ps with 886
swaps. With hold cells allowed to take their SLVT twin it reached::

    [INFO FLW-0947] Round 1: 935 cells tried, 935 kept in all
    [INFO FLW-0947] Round 2: 30 cells tried, 965 kept in all
    [INFO FLW-0948] Setup by threshold voltage in rate100: 965 cells taken to SLVT.
    worst slack max -12.3
    tns max -19.4
    worst slack min -1.4

Own checks
----------

- Scan flush on the final database (``make check-scan-top``): SCAN FLUSH
  PASS, 20 chains, 17,409 flops, 1,206 cycles.
- Flat timing and the IR sum were not run on T11.
