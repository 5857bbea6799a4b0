T8: the top placed, treed and globally routed at e3ef48f
=========================================================

The top ran through placement, the tree stage and global routing on branch
commits of e3ef48f (RTL 33dc721, the late flag from the match's intake
stamp), on the partition's placed abstract of the same commit:
``make place-top``, ``make cts-top`` and ``make grt-top`` at 8 threads. The
placement is that of commit 8246f1f, with the partition row 3.24 um above
the core's south edge (T7). The tree stage and global route were run twice;
the figures below are those of commit bdb3363 unless a column says
otherwise.

Placement
---------

Synthesis gave 113,852 cells. The core is 450.7 x 244.6 um. Global
placement took 31 minutes, resizing 4 and detailed placement with its
repair 4; the repair started from -99.9 ps over 1,219 endpoints.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal clocks
     - rate100
     - rate50
   * - setup WNS, all groups
     - +0.3 ps
     - +0.8 ps
   * - setup WNS, clk_core (clk_core_div2 in rate50)
     - +0.3 ps
     - +97.5 ps
   * - hold WNS, fast corner
     - -10.1 ps
     - -10.1 ps

The placed design has 116,465 cells, 17,428 of them flops, 16,346 um2 of
cell area at 52.7% of the core, and 4.8% SLVT. The trial route had no
overflow after 2 rounds (39 s), and the MAC port buffers stand in the rows
below the partitions.

Tree stage
----------

The trunk of d896d2f is unchanged: 36 buffers and 235 um to the register
root point at (226.5, 151.5) um, 17,276 sinks on 15 taps, and a partition
branch of 358 um. After the scan chains are stitched again by leaf,
repair_design buffers 41 nets of the new chains (the wire to scan_out[18]
was 93 fF and left that path 53.5 ps over its 833 ps bound in the first
run). Setup is then repaired from -118.8 ps (2,225 endpoints) to -1.6 ps,
and hold from -117.9 ps (1,938 endpoints, the worst at u_port3/rst_core_n)
to +5.6 ps. A rate100 session of its own (``mode_hold.tcl``, margin 8 ps)
ends at +7.0 ps. Read afresh, rate100 then has six setup endpoints below
zero, the worst at -1.6 ps (TNS -5.4 ps), and no hold miss.

From ``scripts/clock_report_top.tcl``, slow corner, clock wires on M5::

    clk_core  slow  partition      4  446.0  447.2  446.6   1.2  skew met, 675.2 into partitions: met
    clk_core  slow  sram          22  494.5  560.7  530.1  66.3
    clk_core  slow  tree       17276  447.7  543.7  513.7  96.0  SKEW MISSED, INSERTION MISSED
    hclk      slow  tree         133 1217.4 1325.2 1228.9 107.8  SKEW MISSED

.. list-table::
   :header-rows: 1

   * - mode
     - top registers
     - skew
     - into partitions
     - target
   * - rate100 (clk_core)
     - 447.7 to 543.7 ps
     - 96.0 ps
     - 675.2 ps
     - 420, 80 and 700 ps
   * - rate50 (clk_core_div2)
     - 596.0 to 692.0 ps
     - 96.0 ps
     - 823.4 ps
     - 420, 80 and 700 ps
   * - shift (scan_clk)
     - 945.8 to 1,276.0 ps
     - 330.2 ps
     - 1,173.2 ps
     - 80 ps skew

The register skew is 24 ps above T6's 71.7 ps on the T4 placement. In
rate50 the divider adds about 150 ps ahead of the root mux. In shift,
scan_clk passes placement buffers between its pin and the clock generator
(325 ps at FF, 579 ps at SS), and the tree below the root is the same.

Shift and rate50
----------------

A shift hold session after the rate100 one was tried in the first run and
dropped. On the tree's database, shift has 1,298 hold endpoints down to
-522 ps and setup down to -5,398 ps. In shift, the partition's view still
times its MAC pins against its clk_mac100 and clk_mac50 pins, so a path
such as ``mac0_tx_tready`` (a scan_clk input) into u_port0 meets a
clk_mac100_0 check, and no cell repairs it. The session inserted 768 cells,
left -754.9 ps at ``mac2_tx_tdata[60]``, and its cells on the source inputs
cost rate100 setup up to 137.4 ps (``src_tdata[233]`` into
``u_ingress.capture_data[233]``).

Rate50 has two paths that the rate100 repair cannot settle:

- ``src_phase`` misses setup by 99.4 ps. Its budget counts from the mean
  clk_core arrival, which is that of the tree (514 ps) in rate100 and that
  of the clock generator's flops (38 ps) in rate50, so the hold cells that
  rate100 needs on it lengthen the rate50 path.
- ``rst_core_n`` to the four partitions and ``u_core_reset_sync`` misses
  hold by up to 144.9 ps (154.8 ps in the first run), since rate50 captures
  it on clk_core_div2, about 165 ps after clk_core. A rate50 hold session
  on a copy of the first run resized 6 cells, left -66.0 ps and took
  rate100 setup on the same pins to -153.8 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - first run (BUFx2 hold cells)
     - bdb3363 (HB delay cells)
   * - hold cells from the tree stage
     - 7,257
     - 2,599
   * - overflow
     - 0 after 4 rounds
     - 0 after 4 rounds
   * - setup WNS before the stage's repair
     - -138.1 ps, 1,309 endpoints
     - -149.2 ps, 1,397 endpoints
   * - setup WNS, slow
     - -113.0 ps
     - -13.9 ps
   * - setup TNS, slow
     - -842.8 ps
     - -86.1 ps
   * - hold WNS, fast
     - +7.9 ps
     - +3.7 ps
   * - cells
     - 125,716
     - 120,924

Global routing takes about 80 s after 2 minutes of pin access, and the
whole stage with its repair 24 minutes. In the first run the stage's hold
repair put 236 more cells on the chains of seven BUFx2 on the source
inputs. After legalization (up to 10.6 um of displacement) and the
incremental route, one of them drove 18.3 fF, and the worst path became::

    src_tdata[228] -> u_ingress.capture_data[228]   -113.0 ps
      hold36375/Y  BUFx2  18.3 fF  slew 149.1  130.4 ps

With the HB delay cells freed in the tree stage, the worst paths at global
route are again the source inputs, at -13.9 ps (``src_tdata[453]``) and
above, within the floor of -42 ps. Usage is 34.5% on M2 and under 26% on
every other layer.

A fresh reading of the routed database (a new, not timing-driven global
route, the constraints read after the parasitics as sign-off reads them)
is less kind:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - rate100
     - -82.7 ps, 202 endpoints (``u_buffer.g_bank[7]`` write queue, source captures)
     - -2,944 ps
     - -2.6 ps (``src_phase``)
   * - rate50
     - -138.6 ps (``src_phase``)
     - -138.6 ps
     - -119.0 ps (``rst_core_n``)

The reference registers of the port budgets are chosen again at the mean
arrival with global-route wires, and that route did not favour critical
nets, so this reading and the stage's differ by about 70 ps.

Not done or not checked
-----------------------

- Detailed routing was not started: rate50 misses on ``src_phase`` and
  ``rst_core_n`` and shift mode cannot be timed with the partition's view.
- Register skew (96 ps) and insertion (544 ps against 420 ps) miss their
  targets, and hclk reaches rsync_regs at 1.2 ns with 108 ps of skew.
- Sign-off's electrical check of the MAC port buffers, and every check that
  needs detailed routes, extraction or a GDS.
- The SRAM channels were not given soft blockages. Usage at global route
  did not call for them, and pin access at the SRAMs' edge pins is judged
  only by detailed routing.
