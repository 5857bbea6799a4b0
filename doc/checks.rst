Scan, flat timing and IR checks
===============================

The design is hardened in two levels: the port partition, placed four times
(``u_port0`` to ``u_port3``), and the top, which reads the partition through
its abstract. The sign-off command judges each level on its own. We cover
three properties with checks of our own, because they span the levels or
need a simulation that the command does not make:

- every scan chain shifts, end to end, on the gate-level netlist
- setup and hold are met across the partition boundary with both levels'
  real netlists and parasitics (flat timing)
- the static IR drops of the two levels together stay within the
  specification's 3% of the supply, since they add

Each check fails when it cannot run (a missing database, SPEF or report, a
tool that stops), and each has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - writes
   * - ``check-scan-port``
     - ``scripts/scan_flush.py``
     - ``SCAN_PORT_DB`` (default: the partition's ``6_final.odb``)
     - ``build/checks/scan_port/``
   * - ``check-scan-top``
     - ``scripts/scan_flush.py``
     - ``SCAN_TOP_DB`` (default: the top's ``6_final.odb``)
     - ``build/checks/scan_top/``
   * - ``check-flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``
     - ``FLAT_TOP_DB``, ``FLAT_PORT_DB`` and the sign-off parasitics
       folders ``FLAT_TOP_PARASITICS``, ``FLAT_PORT_PARASITICS``
     - ``build/checks/flat/``
   * - ``check-ir``
     - ``scripts/ir_sum.py``
     - ``IR_TOP_SIGNOFF``, ``IR_PORT_SIGNOFF`` (sign-off output folders)
     - standard output

The targets are defined in ``flow/checks.mk`` and run no flow stage first.
``check-scan-faults`` and ``check-ir-faults`` run the bad inputs below and
pass only when the checks reject them.

Scan shift
----------

Scan insertion gives the partition 8 chains and the top 20 chains of its
own (``scan_in[0]`` to ``scan_in[19]``). The top's other 32 chain ports pass
to the partitions, whose chains are flushed at their own level.

``scripts/scan_flush.tcl`` writes the level's netlist from its database with
``write_verilog``, and an empty module for each macro and hardened partition
with its outputs held low. ``scripts/scan_flush.py`` then traces each chain
from ``scan_in[i]`` through SI pins and QN outputs, following buffers and
inverters on the hops, since hold repair places delay cells there. The trace
fails when a chain breaks, forks, loops, or ends anywhere but
``scan_out[i]``, and when a scan flop is left on no chain. From the trace it
takes each chain's length and parity. Every SDFH or SDFL flop inverts, and so
does each inverter on a hop. A hop takes one cycle, except from a
negative-edge flop to a positive-edge one, which both capture in the same
cycle.

The testbench (``tests/scan/scan_flush_tb.sv``) holds ``test_mode`` and
``scan_en`` high, drives the scan clock on ``scan_clk`` (and on the
partition's ``clk_core``, which the top drives from ``scan_clk`` in test
mode), and ties every other input low. It shifts a pseudo-random stream of
its own into each chain at once, at a 40-unit period, with scan_in changed
and scan_out sampled a quarter period after the rising edge. Every scan_out
bit from the first that can hold stream data is compared with the stream,
delayed by the chain's latency and inverted by its parity, over the longest
chain plus 257 cycles. An unknown bit counts as wrong.

Cell models come from the kit's Liberty (typical corner, three threshold
flavors), which Yosys turns into Verilog in ``build/checks/models/``. The
kit's own Verilog models are built from UDPs and cover one flavor only.
Yosys leaves out the clock gates, which take the latch-and-AND model in
``tests/scan/clock_gate.v`` under each ICG cell name found. Icarus
simulates the result. It needs about 1 minute for the partition, and
15 minutes for the top, 11 of which go to compiling the netlist.

Flat timing
-----------

``scripts/flat_timing.sh`` writes both netlists from their databases and
runs one OpenSTA session for each mode (rate100, rate50, shift) and corner
(slow, fast), two at a time. Each session reads the kit's Liberty for its
corner, with the flop libraries taken from the flow's run-time copies
(``make liberty``), and the SRAM views. The kit's own clock gates pass no
edge with ``scan_en`` or ``test_mode`` held at 1, which left 21,788 shift
endpoints unconstrained on run T11; with the copies 12 are left. It links
the top with the partition's netlist in
place of all four abstracts, and reads the top's SPEF and one copy of the
partition's SPEF for each instance (``read_spef -path u_portN``). It fails
when a loaded net is left without parasitics. Sign-off writes both SPEFs
(``parasitics/SS.spef`` and ``FF.spef`` of each level's run), extracted from
the same databases as the netlists.

The top's SDC of the mode (``constraints/rsync_MODE.sdc``) is read as it
stands, with two changes that flattening needs:

- its ``set_disable_timing`` on each partition's idle MAC clock pin is
  dropped, and the partition's own case analysis on its MAC root mux gates
  holds that mux instead
- its bounds ``-to`` the partitions' reset and configuration pins find no
  endpoint on hierarchical pins, so the same bounds are given
  ``-through`` them

The partition's crossings are added in the top's clock names: the MAC clock
pair of each copy (``clk_mac100_N`` and ``clk_mac50_N``), and in the rate
modes its FIFO crossings between the MAC clock and the core root
(``clk_core`` in rate100, ``clk_core_div2`` in rate50). Each keeps the
partition's reason and its 833 ps bound.

Each session reports the worst setup and hold slack of the design, and for
each partition the worst setup and hold path through its pins. The reset and
configuration pins are left out of that boundary report, because their
bounded paths would hide the clocked ones. They still count among the
design's worst. The check fails on any negative slack.

Without SPEF the script stops with the missing file's name. A run without
parasitics must be asked for with ``FLAT_NO_PARASITICS=1``. Its clocks are
ideal and its wires have no load, so its figures are no sign-off figures.

Flat timing of the routed levels
--------------------------------

On the routed top of run T12 with partition P11 the check fails in every
mode. Its misses are of four kinds, each read path by path:

.. list-table::
   :header-rows: 1

   * - miss
     - worst (ps)
     - cause
   * - MAC inputs, setup at SS (all four ``tx_tready``)
     - -196.7
     - The top has no register on the MAC clocks, so ``at_mean_arrival``
       counts its MAC budgets from the clock's edge at the port (0 ps),
       while the partition and flat timing count from the partition
       registers' mean (about 295 ps at SS, 173 ps at FF). The tree stage's
       hold repair therefore put 1,724 HB4 cells on the 592 MAC inputs,
       three on most, and flat timing reads their delay as a setup miss.
       With the cells subtracted the path has +130 ps of setup and +40 ps
       of hold at FF. The top now counts these budgets from a virtual MAC
       clock at the partition registers' mean (``doc/spec.rst``, MAC
       budgets at the top), and the boundary stage of run T14 takes the
       cells out.
   * - configuration, setup at SS (``cfg_port_hash_mask`` into
       ``u_rx_hash``)
     - -170.4
     - One crossing (hclk to the MAC clock) over both levels. Each level
       bounds its own part by 833 ps and meets it (top under 300 ps,
       partition up to 727 ps), and the flat check bounds the whole path
       by 833 ps.
   * - core to partition, hold at FF (``txq_time`` into
       ``u_tx_fifo.input_time``)
     - -22.0
     - The top's sign-off read these +2.8 ps and more through the
       partition's fast view, which read about 24 ps less hold delay on
       that arc than the partition's own sign-off parasitics give. The
       cause was found on run T14: ``flow/scripts/port_views.tcl``
       extracted the partition's wires but never read the SPEF back, so
       every view of P11 was written without wire delay (the extracted
       SPEF itself equals sign-off's byte for byte). With the wires read,
       the fast view's clock-to-output of ``mac_tx_tdata[9]`` rises from
       189.8 to 201.4 ps and the slow view's from 325.6 to 394.9 ps.
   * - scan inputs in shift, hold (``scan_in[21]`` into a MAC-side flop of
       u_port0)
     - -74.6
     - Not established. The capturing flop sits behind the partition's
       MAC root mux on its ``scan_clk`` pin, and the top's view passes the
       path.

On run T14, after the boundary stage, the MAC input setup miss is -25.5 ps
(the delay cells left for shift hold, which the views read 46 ps better),
the transmit-queue hold at FF is met (+0.8 ps), the configuration
crossing reads -146.1 ps and the shift scan inputs -74.7 ps at SS
(``runs/t14_top_boundary.rst``). Two causes were then measured or found.
The MAC input setup miss is the views' missing derate: with the
partitions' derates taken out of the flat session it reads +27.4 ps, and
``write_timing_model`` sets the session's derates aside, so the views'
check arcs cannot carry them. The scan input miss is a missing arc: the
views were written under rate100's constraints, whose hold false path on
the idle scan_in left no hold arc, so the top timed no hold there; since
735d4b3 the views carry it.

On run T15 (``build/checks/flat_t15``, ``runs/t15_top_boundary2.rst``) the
MAC input setup and scan input misses are gone; the configuration crossing
reads -192.9 ps, the transmit FIFO input -13.1 ps of setup at SS and -5.2
ps of hold at FF, the MAC inputs -60.3 ps of shift hold at FF (the hold
cells that the boundary stage took out under the withdrawn virtual shift
budgets), and a path inside u_port3 from a core-side to a MAC-side
register -69.1 ps of shift hold at SS, which comes from the difference
between the top's arrivals at the partition's clk_core and scan_clk pins
in shift and which no view can carry.

Two of these causes are now mended in the flow. The scan line, which
feeds the partitions' scan_clk pins, aimed at the clk_core pins' rate100
arrival, about 50 ps later at SS than their arrival in shift; the routed
ECO now measures the target in shift, and the boundary stage refits the
line (run T16, ``doc/spec.rst``, clock distribution). The views' check
arcs now carry the partition's derates: ``flow/scripts/port_views.tcl``
times each input's worst path to each clock's registers with and without
the partition's derates, in the corner's own session, and raises that
input's setup and hold arcs against the clock's pin by the difference (up
to 51.8 ps at SS, 37.9 ps at TT and 30.6 ps at FF on P11's routed
partition, commit 0281720; the hold arc of ``mac_tx_tready`` against
``scan_clk`` at FF goes from 65.9 to 88.1 ps). Run T16 was built with the
earlier views; the rebuild of the top from synthesis (run T17) reads the
new ones.

On run T16 (``build/checks/flat_t16``, ``runs/t16_top_scanline.rst``) the
configuration crossing reads -169.1 ps at SS, the MAC tready setup -26.7
ps at SS (the views' missing derate: T16's views are the earlier ones),
the transmit FIFO's inputs -4.9 ps of hold at FF, and the path inside a
partition from a core-side to a MAC-side register -26.1 ps of shift hold
at SS and -14.2 ps at FF (u_port2; -69.1 ps on T15). The MAC inputs meet
shift hold flat, 24.7 ps at FF.

On run T17 (``build/checks/flat_t17``, ``runs/t17_top_rebuild.rst``), timed
through the derated views, the MAC tready setup and the transmit FIFO's
hold at FF are met, and every path across a partition's boundary meets
(setup +0.8 ps, hold +16.8 ps at worst). Two misses are left. The
configuration crossing reads -233.4 ps at SS; the partition's hash mask
now enters a synchronizer (run P12), which ends the crossing at the
partition's input. A path inside u_port2 from a core-side to a MAC-side
register misses shift hold by 21.7 ps at SS and 19.6 ps at FF; T17's
scan branch, built of BUFx4f, left the partitions' ``scan_clk`` pins
after their ``clk_core`` pins at SS with no delay cell in the line, and
since run T18 the branch is built like the ``clk_core`` branch.

IR sum
------

``scripts/ir_sum.py`` reads ``report.json`` of the top's and the partition's
sign-off runs and takes ``ir_drop_pct`` of each ir check, the worst drop
over that level's supply nets. It fails when a report is missing, when the
run left the ir check out, or when the check gave no figure, and otherwise
when the sum is above 3%. The levels' own limits are 2.3% and 0.7%. Adding
each level's worst net is conservative where VDD binds at one level and VSS
at the other.

Results
-------

The partition's databases are those in ``build/flow``. The top's placed
database was built from commit ``a63ec8f`` and read from a copy.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan, partition
     - ``rsync_port`` ``4_cts.odb`` and ``6_final.odb`` (not yet routed)
     - pass: 8 chains, 3,859 flops (456 to 525 a chain), no inverter on a
       hop, 781 cycles, 256 to 325 bits checked a chain
   * - scan, top
     - ``rsync`` ``3_place.odb``
     - pass: 20 chains, 17,705 flops (chain 0 has 133, the others 922 to
       925), 1,181 cycles
   * - scan, SI moved
     - partition netlist, flop 100's SI on its own D net
     - fail as expected: chain 1 breaks after the flop before it
   * - scan, SE low
     - partition netlist, flop 100's SE tied low
     - fail as expected: chain 1, 256 of 256 bits wrong
   * - flat timing
     - no SPEF at either level
     - fail as expected: ``SS.spef`` of the top's sign-off run is missing
   * - flat timing, no parasitics
     - placed top and placed partition, ideal clocks
     - worst setup 50.8 ps (rate100, slow), worst hold -12.7 ps (rate100
       and rate50, fast, into an SRAM's ``wd_in``) and -10.5 ps (shift,
       slow, from ``scan_in[14]``); across a partition boundary the worst
       setup is 300.2 ps and the worst hold 8.5 ps (fast, ``mac0_rx_tuser``
       to ``u_rx_parse.word_bad``)
   * - IR sum
     - ``build/signoff/port_full`` and no top run
     - fail: the top has no sign-off run, and the partition's ir check
       stopped in extraction with no routed net
   * - IR sum, made-up reports
     - 2.1% and 1.2%, then 2.2% and 0.6%
     - fail at 3.30%, then pass at 2.80%

The negative hold slacks without parasitics come from ideal clocks on a top
that has no clock tree yet, so we read nothing into them for the routed
design.

What was not run
----------------

- Scan on either routed database: the partition's ``6_final.odb`` has no
  routing yet and the top has none.
- Flat timing with parasitics: no level has a routed database with SPEF.
  The SPEF path was exercised in rate100 at the slow corner with OpenROAD's
  placement estimates of both placed databases. Every loaded net was
  annotated (the 81 bare drivers are unread inputs and SRAM outputs), and
  the session took 25 minutes. With the top's SPEF given to the partition's
  copies it failed as expected (65,040 loaded nets without parasitics).
  Neither run gives a timing figure, since the top has no clock tree and
  its clock nets were timed as single wires.
- IR sum on real figures: no sign-off run of either level has an IR figure.
