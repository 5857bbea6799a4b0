T14: boundary stage on the patched top
======================================

Run T14 takes the routed top of run T13 (``5_route.odb`` of its patch
stage, which the flow now calls ``5_5_patched.odb``) through a new stage,
``make boundary-top``, and the final stage. It brings the top to two
corrections at its boundary with the partitions, both found by flat timing
of run T12 (``doc/checks.rst``, flat timing of the routed levels):

- **Views with wires.** ``flow/scripts/port_views.tcl`` extracted the
  routed partition's wires but never read the SPEF back, and
  ``extract_parasitics`` alone gives the timer nothing. Every hand-off view
  of P11 was so written without wire delay, and the top's repairs and its
  sign-off of runs T10 to T13 timed the partitions through them. The SPEF
  that the views now read equals the partition sign-off's byte for byte
  (same rules, same database); the earlier note that the flow's extraction
  leaves the vias out was wrong. With the wires read, the clock-to-output
  of ``mac_tx_tdata[9]`` is 394.9 ps at SS (325.6 before) and 201.4 ps at
  FF (189.8). ``scripts/clock_report.tcl`` had the same fault on routed
  databases and reads its SPEF back too.
- **MAC budgets from the partition registers.** The top counts its MAC
  budgets in rate100 and rate50 from a virtual MAC clock per port at the
  partition registers' mean arrival (``doc/spec.rst``, MAC budgets at the
  top), where ``at_mean_arrival`` counted them from the clock's edge at the
  port. The tree stage had put 1,724 HB4 delay cells on the 592 MAC inputs
  against the old budgets, which flat timing read as a 196.7 ps setup miss
  at SS on ``mac*_tx_tready``.

Provenance: the stages through the patch are T13's, built with the flow
and constraints of c6740ec; their stamps in this build were set by hand to
the inputs of the commit below, so that ``make`` starts at the boundary
stage. A build from a clean checkout of that commit instead runs the tree
stage and every later one with the new views and budgets, and so does not
repeat T14 cell for cell. The boundary stage ran with the flow of
6b9c2bd and the final stage with that of d8f5ca9, whose stage commands are
the same.

Boundary stage
--------------

Each session first takes out every delay cell and hold buffer between a
MAC input port and its partition pin (``unhold``, 1,724 cells on 592
ports). Sessions of rate50 and shift at FF then list the pins under 4 ps
of hold; a rate100 session with both corners repairs slews, steps up the
driver of every load within 20% of the 320 ps limit, repairs setup, puts
delay cells on the listed pins within rate100 setup, repairs rate100 hold
and routes the touched nets; a second session repeats the repairs on the
rerouted wires and routes again.

First session, as logged::

    worst slack max -151.5   (as read: new views and budgets, HB cells in)
    worst slack min -99.5
    [INFO FLW-0985] 1724 hold cells taken out between 592 MAC input ports and the partitions
    worst slack max -12.0    (scan_out[44] and [47], their 833 ps bound in rate100)
    [INFO FLW-0986] 86 drivers with a load over 256.0 ps
    [INFO FLW-0994] 75 drivers stepped up
    [INFO RSZ-0051] Resized 2 instances (scan_out paths)
    worst slack max 5.4
    [INFO FLW-0980] 684 listed hold endpoints   (92 in rate50, 684 in shift)
    [INFO FLW-0996] 684 listed pins in 12 steps, 4 still short
    [INFO RSZ-0032] Inserted 1765 hold buffers.
    worst slack min 3.6
    [INFO FLW-0983] 5435 nets routed again globally

Detailed routing along the kept global routes ended with no violation
(38,491 after the first pass, 0 after the eighth).

Second session, on the rerouted wires::

    worst slack max 3.0      (as read)
    worst slack min 2.4
    [INFO RSZ-0034] Found 20 slew violations.
    [INFO FLW-0986] 53 drivers with a load over 256.0 ps
    [INFO FLW-0994] 38 drivers stepped up
    [INFO FLW-0979] u_match.u_overflow.state[5]$_SDFF_PN0_/D: setup 4.2 to 24.7 ps, 1 clock delay cell
    [INFO FLW-0997] 1 ports under 5 ps of setup: {scan_out[44]}   (1 cell resized)
    [INFO RSZ-0032] Inserted 9 hold buffers.
    worst slack max 6.7
    worst slack min 2.4
    [INFO FLW-0983] 100 nets routed again globally

Detailed routing ended with no violation (38,705 after the first pass, 0
after the seventh). The stage took 1 hour 30 minutes on 8 threads.

Findings of the stage
---------------------

- **Shift hold on ``mac*_tx_tready``.** In shift the top still counts the
  MAC budgets from ``at_mean_arrival`` of ``scan_clk``, which at the top
  finds only its own scan registers, while the partitions capture on their
  MAC-side registers about 100 ps later at FF. The list asked 64.8 to
  80.6 ps more delay on the four ``tx_tready`` pins; two cells gave
  53.8 ps before rate100 setup fell to 20.7 ps, and a third would have
  broken it. The other 680 listed pins were met. The fix is the same
  virtual clock in shift, counted from the partition registers' mean on
  their ``scan_clk`` and ``clk_core`` pins; it came in e5cb87b (Shift MAC
  budgets, below).
- **Hold buffers on the MAC outputs.** The two-corner session cannot give
  a virtual clock a latency per corner, so its early latency is FF's and
  its late one SS's. At FF it therefore captures the MAC outputs at SS's
  late latency, and ``repair_timing -hold`` put 1,765 buffers on the 512
  ``mac*_tx_tdata`` outputs and the other MAC outputs (673 endpoints,
  -99.5 ps as read) that one-corner timing does not ask for: on run T11
  the old views read this hold -9.0 ps at FF in a one-corner probe, and
  the wires add 11.6 ps to a MAC output's clock-to-output at FF, so about
  +2.6 ps is expected (an estimate, not run). Sign-off at FF reads
  the MAC outputs' hold at +126.9 ps with the buffers in. They
  cost no setup that sign-off sees; they are area and power. The fix is to list
  rate100 hold at FF in a session of its own, as rate50 and shift are.
- **Slews at partition pins.** The views carry no slew limit on their
  pins, so neither the repair nor sign-off judges the slew that the top
  delivers to a partition. The drivers step found ``u_port3/txq_time[14]``
  at 801.2 ps at SS, 736.5 ps after its inverter was stepped up in both
  sessions, and ``u_port3/test_mode`` at 675.8 ps behind a BUFx24 that has
  no stronger twin; the partition's own sign-off assumes a BUFx4 driver at
  each input. The fix is a slew limit on the views' input pins, so that
  the repair buffers these long nets.

Sign-off
--------

``signoff run signoff/rsync.toml -j 6 --only lock,design,equiv,structure,
parasitics,sdc,constrained,exceptions,crossings,slack,electrical,corners``
(``build/signoff/t14``), with the views of 0d90333 and the MAC budgets of
b5c9983::

    PASS  lock, design, equiv, structure, parasitics, crossings, corners
    sdc, constrained, exceptions: still in their audits when written
    FAIL  electrical   19 of 22 items; the three slew rows of T13 are met
                       (no slew over its limit at any corner), so the rows go
    FAIL  slack        58 of 60 items
          hold/shift/TT: -7.1 ps, mac3_tx_tready; 2 of 38,125 endpoints
          hold/shift/FF: -21.7 ps, mac3_tx_tready; 4 endpoints, -54.1 ps in all

Worst slack by mode and corner from the sign-off's path reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - rate100
     - +5.1
     - +103.6
     - +134.2
     - +16.5
     - +7.7
     - +1.8
   * - rate50
     - +7.0
     - +196.2
     - +305.9
     - +16.5
     - +7.7
     - +2.2
   * - shift
     - +86.1
     - +298.0
     - +335.6
     - +16.5
     - -7.1
     - -21.7

Flat timing
-----------

``scripts/flat_timing.sh`` on T14 and P11 with both levels' sign-off SPEF
(``build/checks/flat_t14``), worst in ps:

.. list-table::
   :header-rows: 1

   * - miss
     - T12
     - T14
   * - MAC ``tx_tready`` setup, rate100 SS
     - -196.7
     - -25.5
   * - configuration crossing into ``u_rx_hash``, setup SS
     - -170.4
     - -146.1
   * - transmit queue into the partitions, hold FF
     - -22.0
     - +0.8 (met)
   * - ``scan_in`` into MAC-side chains, shift hold SS
     - -74.6
     - -74.7 (-58.4 at FF)
   * - ``mac*_tx_tready``, shift hold FF
     - met
     - -3.1

The ``tx_tready`` setup miss is what is left of the shift-hold delay cells:
the top reads that path +20.7 ps through the view, flat timing -25.5 ps.
The views' check arcs carry no derate, while flat timing derates the
partition's data and clock paths by 5% each way; on a path of some 300 ps
inside the partition that is of the size of the difference, and is the
likely cause. The virtual clock's mean reference, which differs from the
capturing register's own arrival, may add to it. Neither was measured.

Not done
--------

- A second run, ``signoff run signoff/rsync.toml -j 4 --only grid,lvs,
  power,ir,placement,macros,routing`` (``build/signoff/t14b``, 52
  minutes), passes all seven groups: wire 1,198.6 mm, power 166.5 mW at
  TT (an estimate: the SRAM views are typical only), IR drop 2.07% of the
  supply on the worst net; ``make check-ir`` with P11 sums 2.22% of 3%.
- The remaining groups ran on T14 in later runs of the same layout:

  ``signoff run signoff/rsync.toml --only drc -j 6`` (``build/signoff/t14_drc``,
  30 minutes): drc passes 3 of 3 items on 230 of the die's 1,150
  windows; 154,981 markers lie in 19 rules that stock blocks break too and
  are not judged; the SRAMs are black boxes with their LEF pins.

  ``--only clocks -j 3`` (``build/signoff/t14_clocks2``, 2 hours 45
  minutes): 18 of 27 items pass; the nine open rows are T13's, with T14's
  figures (TT clock slew 74.2 ps on 26 hclk leaf pins; src_phase 133.3 ps
  from the clk_core mean at SS in rate50 and shift).

  ``--only gatesim,rtl -j 3`` (``build/signoff/t14_gate``, 71 minutes):
  gatesim passes 24 of 24 items, every bench run on the synthesized and
  the final netlist from three random starts and from all ones. rtl fails:
  4,061 of 17,490 registers and 268 of 3,454 SRAM inputs are not matched
  to the RTL. Synthesis flattens the names of packed two-dimensional and
  unpacked arrays (``u_buffer...queue_data[0]`` to ``[383]`` for
  ``[2:0][127:0]``; ``u_match.return_request[0][0]`` to ``[7]`` for two
  entries of four bits), so 79 RTL registers have no partner and the
  cones that read them are not proved. Whether that is all of it is not
  shown; synthesis that keeps register names is the planned fix.

  ``--only antenna,size,frozen,rebuilt,levels,goals,faults,sdc,constrained,exceptions -j 3``
  (``build/signoff/t14_rest``, 2 hours 46 minutes): constrained and
  exceptions pass, levels passes, size is open (103,270 cells), antenna,
  frozen, rebuilt and faults are N/A, goals has no bench figures in a run
  without the bench (the bench figures come from the bench runs), and sdc
  fails in shift: the virtual scan_clk of e5cb87b puts the MAC budgets
  88.5 ps after the mean scan_clk arrival over the top's registers, which
  the check reads as easier than the specification (minimum input delay
  +88.5 ps, maximum output delay 3.911 ns against 4 ns). 4459112 takes
  that back; the current SDC then times every mode as that of 2a742c4,
  with which the first sign-off of T14 (``build/signoff/t14``) passed sdc,
  constrained and exceptions, and with which slack failed shift hold on
  ``mac*_tx_tready`` by 21.7 ps at FF.

  With the views of cfb735b, which carry a slew limit on their inputs but
  not yet the scan_in hold arcs of 735d4b3, ``--only slack,electrical -j 3``
  (``build/signoff/t14_views``, 30 minutes) passes slack 60 of 60 and
  fails electrical on 22 partition pins at SS, the worst
  ``u_port3/txq_time[14]`` at 742 ps against 320 ps.

- Bench, coverage and mutants judge the RTL and bench, which are those of
  c8d4853's runs (no change to ``rtl/`` or ``tests/`` since).
- ``make check-scan-top`` on T14: SCAN FLUSH PASS, 20 chains, 17,409
  flops, 1,206 cycles. ``make check-vt-top`` gives 8.4%
  SLVT (10,402 of 124,158 cells; 8.5% of 122,564 on T12).

Shift MAC budgets
-----------------

The shift hold miss on ``mac*_tx_tready`` came from the top's shift
budgets, not from the layout. e5cb87b gives the MAC ports in shift a
virtual ``scan_clk`` per port at the partition registers' mean behind their
``scan_clk`` and ``clk_core`` pins (``doc/spec.rst``, MAC budgets at the
top). A one-corner probe at FF on T14 read shift hold +2.2 ps and rate100
unchanged (+134.2 ps setup, +1.8 ps hold). ``signoff run
signoff/rsync.toml -j 6 --only lock,crossings,slack`` at e5cb87b on the
same layout (``build/signoff/t14_shift``, 32 minutes)::

    PASS  lock, crossings
    slack  60 of 62 items; the two shift hold rows fail only as
           "nothing fails under the pending row", and are removed
    figures: setup_slack_ns=0.005145 hold_slack_ns=0.0018

Shift worst slack: setup +86.1, +298.0, +335.6 ps and hold +16.5, +7.7,
+2.2 ps at SS, TT and FF. ``signoff run --early`` with that SDC on the
placed top (``build/signoff/early_shiftmac``) passes lock, placement,
SDC, constrained and exceptions. Flat timing, which counts from all
``scan_clk`` registers of both levels, still reads -3.1 ps on
``mac3_tx_tready`` at FF. The SDC, constrained and exceptions groups of the
full sign-off were not run on the routed top with this SDC.
