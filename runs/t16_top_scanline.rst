T16: boundary stage with the scan line refitted, and a slew session
===================================================================

Run T16 takes the same patched top as runs T14 and T15 (``5_5_patched.odb``,
T13's routed top) through the boundary stage again, now with the SDC of
4459112 (the specification's shift budgets, counted from the top registers'
mean ``scan_clk`` arrival), and then the final stage. It carries these
changes, each found on T14 or T15:

- **Scan line.** The partitions' ``scan_clk`` pins hang on a line of delay
  cells that the routed ECO aims at the partitions' ``clk_core`` pins. It
  measured those pins in rate100, where the clock enters through the
  ``clk_core`` port, while in shift ``scan_clk`` enters the core trunk
  through the root mux's scan leg, which is faster: on this database the
  ``clk_core`` pins' mean is 381.8 ps at SS in rate100 and 329.4 ps in
  shift (310.5 and 268.3 ps at TT, 273.2 and 236.3 ps at FF). The
  ``scan_clk`` pins therefore came about 50 ps after the ``clk_core`` pins
  in shift, against the partition's own sign-off, which has both at one
  arrival. The measure step now takes the target with ``test_mode`` high,
  and the boundary stage measures the line at the three corners and refits
  it before listing hold (6ceca0f): from two LVT and two SLVT delay cells
  (394.3 ps at SS) to one LVT cell, predicted at 339.9, 264.0 and 223.6 ps
  against targets of 329.4, 268.3 and 236.3 ps.
- **Drivers step.** A step is kept only where it gains 10 ps at the load.
  On T15 ``place24566`` went from BUFx12 to BUFx16f for 3.8 ps, and its
  97-load net, routed anew, read up to 367 ps at sign-off.
- **Repeaters.** A chain that costs hold stays, and the pin joins the pins
  step's list with what it lacks (T15 took six chains out for hold with
  550 ps of setup to spare, and four of those pins then missed slew by up
  to 309 ps). One-load nets over the limit get chains too.
- **Third session** (e53f4a4, added during this run, see below): the nets
  of buffers with 16 loads or more that have a load within 20% of the slew
  limit are split, with a twin of the buffer beside the far half of the
  loads, and one-load nets within 20% of the limit get chains.

Provenance
----------

The stages through the patch are T13's, as for T14 and T15; their stamps
were set by hand to the inputs of the commit below. The views are those of
735d4b3 (with the slew limit on the inputs and scan_in's hold arcs, without
the derates on the check arcs that 0281720 adds). The boundary stage's
measurements, first lists and first session ran with the flow of 6ceca0f.
Its second session stopped at once on a bracket missing in the repeaters
step (``invalid bareword "isBlock"``); with that mended (32e6455) the second
session was run alone on the first session's database and lists, with the
stage's own command. Sign-off of the result (below) left 23 pins over the
slew limit, and the third session was added to the stage (e53f4a4) and run
alone on the second session's database, again with the stage's command.
Every session ran the code of e53f4a4 for the steps it takes, so the
boundary stamp was set by hand to that commit's inputs.

Boundary stage
--------------

Measurements (rate100, one corner each) and the refit of the scan line as
above. First lists at FF, each on the patched top with the line refitted
and the 1,724 MAC input hold cells out: 93 endpoints under 4 ps of hold in
rate100, 92 in rate50 and 698 in shift (the MAC inputs, which need their
hold cells back in shift, and the partitions' scan inputs).

First session (rate100, both corners): 1,724 MAC input hold cells out, the
scan line refitted, ``repair_design`` (85 slew violations found), 57
drivers stepped up of 86 with a load over 256 ps, 699 listed hold pins all
met in nine steps, 1,946 nets routed again; detailed routing ends with 0
violations. On ``mac*_tx_tready`` shift hold asked 49.0, 46.7, 33.8 and
33.2 ps at FF (ports 3, 2, 0, 1), and an HB4 with an HB2 (ports 3 and 2)
or an HB4 alone gave 53.8 and 35.2 ps, for rate100 setup of 20.7 and 76.4
ps at SS (181.6 ps without them). On T14, with the scan line 50 ps later,
the same pins had kept two cells each and still missed shift hold by 21.7
ps at FF.

Lists on the rerouted top: 1 endpoint in rate100, 0 in rate50 and 61 in
shift under 4 ps of hold at FF. Second session: 29 drivers stepped up, 33
repeater chains put in (5 of them with delay cells behind them for the
hold they cost), 67 listed pins met in one step, setup +7.9 ps in the
flow's extraction; detailed routing ends with 0 violations.

Sign-off of the second session's layout
----------------------------------------

``signoff run signoff/rsync.toml --only lock,design,equiv,structure,crossings,corners,parasitics,slack,electrical,size,antenna,frozen,rebuilt,levels -j 4``
at e53f4a4's parent's SDC (unchanged since 4459112) and 735d4b3's views
(``build/signoff/t16``, 32 minutes)::

    PASS  lock, design, equiv, structure, crossings, corners, parasitics, levels
    OPEN  size
    FAIL  slack        60 of 63: every timing item passes; the three pending
                       rows for shift hold have nothing left under them
    OPEN  electrical   10 of 19: slew, 23 pins at SS, 25 at TT, 49 at FF
    figures: setup_slack_ns=0.006896 hold_slack_ns=0.00241

Setup and hold meet in every mode and corner through the views: +6.9 ps of
setup at SS and +2.4 ps of hold. Shift hold on the MAC inputs, open since
T14, meets. The slew misses lie on two nets: the 90 loads of
``place32051`` (a BUFx10 across the hold buffer's read data, 333.5 ps at
SS and 352.1 ps at FF), whose step to BUFx12 the second session took back
as gaining too little (301.5 ps in its extraction), and ``scan_in[36]``'s
258 um branch from its port buffer to a hold cell (350 ps at SS). The
slew the second session read on ``place32051``'s net was that of the
wires before its own reroute: every session routes every net again along
the global routes, so a net that a session leaves alone can come out
slower.

Third session
-------------

rate100, both corners, steps ``incremental split repeaters pins
patch_route`` on the second session's database: 11 buffers with 16 loads
or more and a load over 256 ps, all 11 split (``place32051``: 90 loads
into 45 and 45, worst load 352.1 ps before), 7 one-load or partition
loads over 256 ps chained (``patch_hold_1211/A``, the ``scan_in[36]``
branch: two repeaters over 258.4 um), no hold lost below the margin.
The session's detailed routing ends with 0 violations. A first try of
this session was stopped by the kernel for memory, with the rebuild's
patch session (run T17) and four sign-off runs beside it; it was run again
alone.

Final layout
------------

122,091 cells, SLVT 8.5% (``make check-vt-top``). Sign-off with the same
groups as above on the final layout (``build/signoff/t16c``, 31
minutes)::

    PASS  lock, design, equiv, structure, crossings, corners, parasitics, levels
    OPEN  size
    FAIL  slack        60 of 63: every timing item passes; the three pending
                       rows for shift hold have nothing left under them
    FAIL  electrical   19 of 28: every slew, capacitance and fanout item
                       passes; the nine pending rows for slew have nothing
                       left under them
    figures: setup_slack_ns=0.009265 hold_slack_ns=0.000576

Both failures are the pending rows, which sign-off asks to remove since
nothing fails under them; they are removed. Setup meets with +9.3 ps and
hold with +0.6 ps over every mode and corner, through the views of
735d4b3. ``--only placement,macros,grid,routing,power,ir,lvs -j 3``
(``build/signoff/t16b``, 65 minutes) passes grid, placement, LVS, macros
and routing (1,198.1 mm of wire); power and IR stopped with an error, the
bench's activity build having failed to write an object file while the
disk was full, and were started again alone: ``--only power,ir -j 2``
(``build/signoff/t16_power``, 65 minutes) passes both, 166.3 mW in the
workload at TT and an IR drop of 2.03% on VDD and 1.69% on VSS, both
estimates since the SRAMs' views are typical only; ``make check-ir`` with
that run and P11's gives 2.19% of 3%.
DRC and clocks were started again after a first try on the second
session's layout stopped when the disk filled. ``--only drc -j 3``
(``build/signoff/t16_drc``, 56 minutes) passes, 3 of 3 items on 230 of
1,150 windows (155,107 markers in the 19 rules that stock blocks break
too, not judged). ``--only gatesim,rtl -j 2`` (``build/signoff/t16_gate``,
96 minutes): rtl is open against its pending rows, with the same 4,062
registers as T14 (T16 keeps T9's synthesis); gatesim stopped with an
error after 12 of 13 items had passed, the build of the synthesized
netlist's bench having failed while the disk was full, and was started
again alone (``build/signoff/t16_gatesim``). Clocks had not reported when
this was written, and the SDC audits were not started again.

Flat timing (``scripts/flat_timing.sh`` with T16's and P11's sign-off
parasitics, ``build/checks/flat_t16``):

=========  =====  ==============================================  ==========
mode       corner worst path                                      slack (ps)
=========  =====  ==============================================  ==========
rate100    SS     configuration crossing into u_port3's hash      -169.1
rate100    SS     mac2_tx_tready into u_port2's pacer             -26.7
rate100    FF     u_release txq_time into u_port0's transmit FIFO -4.9 (hold)
rate50     SS/FF  as rate100                                      -169.1, -4.9
shift      SS     u_port2 transmit FIFO to its pacer, inside      -26.1 (hold)
shift      FF     as at SS                                        -14.2 (hold)
=========  =====  ==============================================  ==========

The MAC inputs meet shift hold flat (24.7 ps at FF on u_port3). The
internal shift hold miss from a core-side to a MAC-side register, -69.1
ps on T15, is down to -26.1 ps with the scan line refitted; the line lands
about 10 ps after the target at SS, and its target is the mean of the
four ``clk_core`` pins against the latest ``scan_clk`` pin. The tready
setup miss is the views' missing derate, which the views of 0281720 carry.

Verdict
-------

T16 is the top's layout of record: the first top layout whose slack and
electrical groups pass at sign-off in every mode and corner. What it does
not close is in the views and the flat timing: its views' check arcs
carry no derate, and flat timing still fails on the configuration
crossing, the tready setup and the internal shift hold. Its synthesis is
T9's, so the rtl check fails as on T14.
