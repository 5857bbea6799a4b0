P11: the partition signed off
=============================

The partition ran the whole flow from synthesis with the flow of commit
042c718 (``make final-port views-final-port``, 8 threads), with the hand-off
views written at ce662dc, and the whole sign-off ran on it at commit
4633023 (``signoff run signoff/rsync_port.toml -j 6 --record``): SIGNOFF
PASS, 26 groups passed, 8 not applicable. The RTL of the partition is that
of P10.

Cause and fix
-------------

P10 missed shift-mode hold by 66.0 ps at SS on the scan_in paths of three
chains, while the flow's own shift session read +9.0 ps on the same paths.
The flow read the stock flop libraries, in which the clock gate's GCLK arc
carries the condition ``(ENA) + (!ENA * SE)``. With SE held at 1 in shift,
OpenSTA passes no rising edge through the gate, so every register behind a
clock gate was untimed in the flow. Those registers also dropped out of the
mean clock arrival from which the port budgets count, and the flow took
``u_rx_hash.upper_partial[12]`` as the scan_in reference where sign-off
takes ``u_tx_fifo.input_time[0]``.

The timing sessions now read run-time copies of the flop libraries whose
clock gates have no condition on that arc (``flow/scripts/icg_liberty.py``,
which stops unless every ICG cell loses exactly one condition, and fails on
a library with the condition changed). On the P10 database a slow-corner
session with these copies chose sign-off's reference register and read
-66.0 ps on sign-off's worst path.

A session with both corners loaded takes the register nearest the mean at
every corner as the reference, which need not be the one that sign-off
takes at either corner. Shift hold is therefore repaired one corner a
session, after the tree and again on the routed database
(``flow/scripts/read_corner.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - P10 (e3ef48f)
     - P11 (042c718)
   * - shift hold after the tree, SS and FF (flow)
     - +9.0 ps (gated registers untimed)
     - -60.5 to +9.7 ps (14 cells), -15.5 to +8.0 ps (96 cells)
   * - global route: overflow, setup, hold
     - 0, +0.7 ps, +8.2 ps
     - 0, +1.2 ps, +8.0 ps
   * - ECO on the routed database
     - rate100 and shift sessions
     - rate100, shift at SS (no miss), shift at FF (16 cells), reroute
   * - threshold-voltage swaps
     - 104 cells
     - 114 cells
   * - setup, rate100 SS (sign-off)
     - +16.6 ps
     - +5.5 ps
   * - setup, rate50 SS (sign-off)
     - +125.6 ps
     - +82.4 ps
   * - hold, rate100 and rate50 FF (sign-off)
     - +1.7 ps
     - +1.6 ps
   * - hold, shift SS, TT, FF (sign-off)
     - -66.0, -52.6, -42.3 ps
     - +15.3, +13.0, +7.8 ps
   * - cells, cell area, utilization
     - 19,102
     - 19,209, 3,161.6 um2, 63.7%
   * - wire length, router markers, DRC
     - 100.1 mm, 0, 0
     - 100.4 mm, 0, 0

Sign-off
--------

From ``report.json`` of the run::

    PASS  slack        51 of 51 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       21 of 21 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS rsync_port: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power, workload at TT
     - 5.71 mW (clock 2.12 mW, leakage 0.06 mW)
   * - IR drop
     - 0.155% of VDD (1.08 mV)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all modules and control
     - 29 of 30, 17 of 20
   * - port skew, clock slew
     - 50.3 ps, 29.6 ps
   * - synthesized cells, registers
     - 17,864, 3,878

The record was written to ``runs/signoff.csv`` by this run, so its record
group compared nothing.

Own checks
----------

On the final database: ``make check-clocks-port`` gives clk_core 144.4 to
188.8 ps (skew 44.4 ps) and the MAC root 255.8 to 309.2 ps (53.4 ps) at SS,
all within target; ``make check-vt-port`` gives 9.4% SLVT (1,803 of 19,209
cells); ``make check-scan-port`` flushes all eight chains (3,872 flops, 783
cycles).

The clock figures above were taken without wire delay: the script
extracted the routed database but did not read the SPEF back. On the same
database with the wires read (0d90333, run on the day of run T14), clk_core
arrives at 193.0 to 238.8 ps (skew 45.7 ps) and the MAC root at 298.9 to
341.3 ps (42.4 ps) at SS, still within target. The hand-off views had the
same fault (run T14).

Not done or not checked
-----------------------

- Rate100 setup fell from +16.6 to +5.5 ps, since the new shift sessions
  put delay cells on paths that rate100 also uses; the worst path was not
  read in detail.
- The hand-off views now carry arcs against ``scan_clk`` as well. They were
  checked only against P10's views, whose functional arcs were unchanged.
- The flow's reports (``port_report.tcl``) still load both corners, so
  their shift figures can differ from sign-off's by a few ps.
