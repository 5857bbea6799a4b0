T15: boundary stage with corrected views, lists at FF and repeaters
=====================================================================

Run T15 takes the same patched top as run T14 (``5_5_patched.odb``, T13's
routed top) through the boundary stage again and the final stage. It
carries four corrections, each found on T14:

- **Slew limit on the views' inputs.** The partition's hand-off views
  carried no slew limit on their pins, so neither the top's repair nor
  sign-off judged the edge that the top delivers to a partition. Each
  input pin of the views now carries the kit's 320 ps
  (``flow/scripts/port_views.tcl``). Sign-off of lock, slack and
  electrical on T14 with these views (``build/signoff/t14_views``, 30
  minutes) passes slack 60 of 60 and fails electrical on 22 pins at SS,
  the worst ``u_port3/txq_time[14]`` at 742 ps and ``u_port3/test_mode``
  at 677 ps.
- **Hold arcs on scan_in.** The views are written under rate100's
  constraints, where scan_in is idle: a hold false path and a maximum
  delay. The views therefore had no hold arc on scan_in, and the top's
  shift sign-off timed no hold into the partitions' chains at all; flat
  timing of T14 read -74.7 ps at SS and -58.4 ps at FF there. The view
  session now takes those two exceptions off, and scan_in gets hold arcs
  (121.2 ps against scan_clk at SS on ``scan_in[0]``).
- **Hold lists at FF in rate100 too.** A session that loads both corners
  gives a virtual MAC clock one latency, the slow corner's late one, so
  the two-corner ``repair_timing -hold`` of T14 put 1,765 buffers on MAC
  outputs that one-corner timing does not ask for. Rate100 is now listed
  at FF in a session of its own, like rate50 and shift, and the two-corner
  sessions repair only the listed pins; after the first reroute the three
  modes are listed again.
- **Repeaters.** ``repair_design`` on the routed top, timed from the
  extracted SPEF, mends no long wire (54 slew violations found, no buffer
  put in), and a stronger driver cannot carry some nets:
  ``u_port3/txq_time[14]`` ran 215 um on M2 from the release unit to the
  far partition. The second session chains a BUFx6f every 100 um on the
  line from the driver to each partition pin still within 20% of the
  limit, and takes a chain out where it costs setup or hold; hold is then
  read before the new wires are extracted, and so reads low.

Provenance
----------

The stages through the patch are T13's, as for T14; their stamps were set
by hand to the inputs of the commit below. The views were written by the
flow of 735d4b3. The boundary stage's first session and the lists ran with
the flow of 223cca3; its first second session (flow of 7aea5ba) was
disturbed when ``top_eco.tcl`` was edited under it (OpenROAD reads a
sourced script as it goes, and the session stopped on a line that the edit
had moved), and the second session was run again alone, on the first
session's database and lists, with the flow of 5e30b45, whose stage
command joins the repeaters to it. The boundary stage ran with the shift
MAC budgets of e5cb87b; 4459112 takes them back after the stage (see
below), so a rebuild of this commit runs the boundary stage again and
does not repeat T15 cell for cell.

Boundary stage
--------------

First session (rate100, both corners): 1,724 MAC input hold cells out,
75 drivers stepped up, 251 listed hold pins (93 in rate100, 92 in rate50
and 250 in shift at FF, overlapping) all met in nine steps, 698 nets
routed again. The shift list now includes the partitions' scan_in pins
(about 80 ps asked on ``u_port0/scan_in``; three delay cells each), which
rate100 gives no early arrival: the pins step counts their cells' own
delay there (223cca3). Lists on the rerouted top: 0 endpoints in rate100
and rate50 and 1 in shift under 4 ps of hold at FF. Second session: 40
drivers stepped up, 33 partition pins over 256 ps, 27 repeater chains put
in and 6 taken out again (each on ``u_port3/txq_time``, for hold read at
1.3 to -7.6 ps before the new wires were extracted), 1 listed pin met, 144
nets routed again; detailed routing ends with 0 violations. The disturbed
first try of that session had read -570.1 ps of setup after its drivers
step; the repeated session read +4.1 ps throughout; the cause was not
found. Cells: 121,163 (T14 124,158), SLVT 8.6% (``make check-vt-top``).
``make check-scan-top``: SCAN FLUSH PASS, 20 chains, 17,409 flops.

Sign-off
--------

``signoff run signoff/rsync.toml --only lock,design,equiv,structure,crossings,corners,parasitics,slack,electrical,size,antenna,frozen,rebuilt,levels -j 4``
at 4459112's SDC and the views of 735d4b3 (``build/signoff/t15``, 32
minutes)::

    PASS  lock, design, equiv, structure, crossings, corners, parasitics, levels
    OPEN  size (103,270 cells)
    FAIL  slack        57 of 60: hold/shift at SS, TT, FF
                       (-107.2, -84.3, -75.8 ps; 591 to 592 MAC input endpoints)
    FAIL  electrical   10 of 19: slew in every mode and corner (44 pins at SS, 59 at FF)
    figures: setup_slack_ns=0.007603 hold_slack_ns=-0.10722

Setup meets every mode and corner (worst +7.6 ps at SS in rate100); hold
meets rate100 and rate50 at every corner (worst +3.6 ps at FF). Both failures follow from this
run's own history, and neither is in T14:

- **Shift hold on the MAC inputs.** The boundary stage ran with e5cb87b's
  virtual shift budgets, under which the MAC inputs needed no hold cells,
  and took out all 1,724. Sign-off, with the specification's shift
  budgets that 4459112 restores, asks for them back (-107.2 ps at SS on
  ``mac0_rx_tvalid``). A boundary stage run with the current SDC lists
  these pins in shift at FF and puts the cells back, as the tree stage
  did; on ``mac*_tx_tready`` that takes rate100 setup (T14: -21.7 ps of
  shift hold at FF there).
- **Slew.** The repeaters bring 29 of the 33 partition pins within the
  limit; the four left are those whose chains were taken out for hold
  (``u_port3/txq_time[2]`` 629 ps at SS). And net24565, 97 loads driven by
  ``place24566``, which the second session's drivers step took from BUFx12
  to BUFx16f, reads up to 367 ps at its loads after the reroute (within
  the limit on T14). The drivers step judges a step on the old wire, and
  the reroute changes the wire.

Flat timing of T15 (``scripts/flat_timing.sh`` with T15's and P11's
sign-off parasitics, ``build/checks/flat_t15``):

=========  =====  ==============================================  ==========
mode       corner worst path                                      slack (ps)
=========  =====  ==============================================  ==========
rate100    SS     configuration crossing into u_port3's hash      -192.9
rate100    SS     u_release fifo_read into u_port2's transmit FIFO -13.1
rate100    FF     u_release txq_time into u_port0's transmit FIFO  -5.2 (hold)
rate50     SS/FF  as rate100                                      -192.9, -5.2
shift      FF     MAC inputs into the receive parsers              -60.3 (hold)
shift      SS     u_port3 transmit FIFO to its pacer, inside      -69.1 (hold)
=========  =====  ==============================================  ==========

The MAC tready setup miss of T14 (-25.5 ps) is gone, since the tready
inputs lost their shift hold cells; the scan_in hold miss (-74.7 ps on
T14) is gone with the views' scan_in arcs. The shift hold miss inside
u_port3 runs from a core-side register (clocked through the partition's
clk_core pin) to a MAC-side one (through its scan_clk pin): the top's
arrivals at those two pins differ in shift, which a view cannot show, as
it keeps no path between two of its own clock pins. Whether T14 had it
too is not known: flat timing reports one worst path a partition, and
T14's was scan_in at -74.7 ps.

Runs started at 01:40 on the same layout: ``--only drc -j 3``
(``build/signoff/t15_drc``, 56 minutes) passes drc, 3 of 3 items on 230 of
1,150 windows (155,028 markers in the 19 rules that stock blocks break
too, not judged); ``--only placement,macros,grid,routing,power,ir,lvs -j 3``
(``build/signoff/t15b``) had passed placement, grid, LVS, power, macros
and IR (static, 45 pin shapes a supply on M9) at landing, with routing
still running. Clocks, gatesim, rtl, SDC, constrained and exceptions
(``t15_clocks``, ``t15_gate``, ``t15_audit``) had not reported.

Verdict
-------

T15 is not better than T14 at sign-off, and T14 stays the top's layout of
record. What T15 shows is in the flow: views that carry their inputs'
slew limit and scan_in's hold arcs, hold lists at FF in every mode,
repeaters for long partition branches, and the shift budgets of the
specification. The next boundary run starts from these with the current
SDC; the drivers step should judge a step after the reroute, and chains
taken out for hold need their hold repaired rather than their slew left.
