T12: patch of the routed top of run T11
=======================================

Run T12 takes the rerouted top of run T11 (the database after its
threshold-voltage step, now ``5_4_eco_vt.odb`` of ``make eco-top``) through
the new patch stage of ``make patch-top`` and the final stage, with the flow
of bfb6698. It answers T11's last sign-off misses: 12.3 ps of setup on three
endpoints, hold at FF in rate100, rate50 and shift, and ten slews over
320 ps at SS.

Causes in T11
-------------

- The worst setup path runs from ``u_regs.u_core.counter[451]`` to
  ``counter[479]`` through a chain of 14 OR gates, all SLVT already. Its
  launching flop hangs on a leaf of tap 1_0 (500.6 ps at SS) and its
  capturing flop on a leaf of tap 0_0 (412.0 ps), so the path loses 88.6 ps
  to skew between two taps of the core tree. The capturing flop was LVT,
  since the threshold-voltage step swaps only cells that drive the path.
- The reset release into ``u_port3/rst_core_n`` misses rate50 hold at FF by
  11.2 ps, against the partition view's hold arc of 76.4 ps. At SS in
  rate100 the same pin has 313.8 ps of setup.
- Hold at FF (-1.4 ps, ``queue_data[63]`` to ``queue_data[318]/SI``, in
  rate100, rate50 and shift) was repaired on T11 before its reroute, and the
  routed wires took the margin.

Patch stage
-----------

The stage (``flow/scripts/top_eco.tcl``, steps ``list`` to
``patch_route``) runs three sessions on the routed database:

.. list-table::
   :header-rows: 1

   * - session
     - work
     - result
   * - rate50, FF
     - list the endpoints under 4 ps of hold
     - 22 endpoints, the worst ``u_port3/rst_core_n`` at -11.2 ps
   * - shift, FF (source inputs left out)
     - the same
     - 21 endpoints, the worst -1.4 ps (the SI path above)
   * - rate100, SS and FF
     - slews, setup, listed hold pins, rate100 hold, then the touched nets
       routed again
     - below

In the rate100 session::

    worst slack max -12.3   (before any edit)
    worst slack min -1.4
    [INFO RSZ-0034] Found 23 slew violations.          (9 cells resized, 14 nets repaired)
    [INFO FLW-0979] u_regs.u_core.counter[479]$_SDFF_PN0_/D: setup -12.3 to 5.2 ps, SDFHx1_ASAP7_75t_SL, 1 clock delay cells
    [INFO FLW-0979] u_match.u_bank0.d_older[2][1]$_DFF_P_/D: setup -6.1 to 19.2 ps, SDFHx1_ASAP7_75t_SL, 1 clock delay cells
    [INFO FLW-0982] u_port3/rst_core_n: 15.2 ps asked, 22.5 ps added by 1 cells (HB2xp67_ASAP7_75t_R), rate100 setup 313.8 to 255.4 ps
    [INFO FLW-0982] u_buffer.g_bank[7].u_bank.queue_data[318]$_DFFE_PP_/SI: 5.4 ps asked, 11.4 ps added by 1 cells (HB1xp67_ASAP7_75t_R), rate100 setup 678.3 to 652.4 ps
    [INFO RSZ-0032] Inserted 47 hold buffers.
    worst slack max 5.2
    worst slack min 0.2
    [INFO FLW-0983] 173 nets routed again globally

Four capturing flops took their SLVT twin and one BUFx2 on their clock pin
each. The 22 listed hold pins took one HB1 each, except the reset release
(one HB2), all within rate100 setup at SS.

Routing
-------

The first attempt kept every untouched wire and ran detailed routing on the
database as read. The router took every net that had a global route as its
own, routed it over the wires already there, and reported 2.5 million
violations halfway through its first pass; it was stopped. A trial on the
routed partition, with the global routes of the untouched nets cleared,
routed only the changed nets but still found 470 spacing violations among
the wires read back, and its first pass over the whole die took six
minutes. The stage therefore takes up every signal wire after the
incremental global route and routes the top again along the kept global
routes: the touched nets' new ones and every other net's from the routing
stage. Detailed routing took 30 minutes on 8 threads::

    iteration        0       1       2    3   4   5   6   7
    violations   38214    5065    2837   56   7   5   5   0

with 1,197.3 mm of wire (T11: 1,197.3 mm) and no antenna violation.

Timing on the final database
----------------------------

The flow's own extraction of ``6_final.odb``, one mode and corner a session
with the sign-off constraints (a probe session outside the flow), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slews over 320 ps
   * - rate100, SS
     - +5.5
     - +19.0
     - 1 (``_136470_/A``, 323.1)
   * - rate100, FF
     - +136.8
     - +2.8
     - not judged at FF
   * - rate50, FF
     - +342.9
     - +3.6
     -
   * - shift, FF
     - +335.4
     - +3.6
     -

Sign-off
--------

``signoff run signoff/rsync.toml -j 8 --only lock,design,size,equiv,
structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels`` at bde36cb (``build/signoff/t12``)::

    PASS  lock, design, equiv, structure, crossings, placement, lvs, grid,
          power, ir, parasitics, corners
    PASS  slack        60 of 60 items
    OPEN  size         1.0327e+05 cells (at most 54000)
    FAIL  electrical   13 of 19 items: slew at SS, one pin at 323.1 ps
                       (pending); slew at FF, 20 pins, worst 329.1 ps

The groups after corners (clocks, macros, routing, sdc, constrained,
exceptions, levels) did not report. The run was stopped after two hours,
when the clock audit of rate50 at SS had run for an hour and the other two
modes' audits had not started (T10's took about ten minutes each).

Worst slack by mode and corner, from the sign-off reports, in ps:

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
     - +5.5
     - +106.4
     - +136.8
     - +19.0
     - +9.4
     - +2.8
   * - rate50
     - +85.1
     - +263.7
     - +342.9
     - +19.0
     - +9.4
     - +3.6
   * - shift
     - +85.1
     - +296.9
     - +335.4
     - +19.0
     - +9.4
     - +3.6

The sign-off figures equal the flow's own to 0.1 ps. Against T11, setup
went from -12.3 to +5.5 ps and the three hold misses (-1.4, -11.2 and
-1.4 ps) are gone. The slews at FF are new: they lie on the 90 loads of
one BUFx10 net, whose slew at FF is above its slew at SS, and the patch's
repair ran before the reroute with a 10% margin.

Own checks
----------

- Scan flush on the final database (``make check-scan-top``): SCAN FLUSH
  PASS, 20 chains, 17,409 flops, 1,206 cycles.
Flat timing at d5509be (``make check-flat-timing`` with the top's and P11's
sign-off parasitics; the flop libraries from ``make liberty``, see
``doc/checks.rst``) fails. Worst slack over the design, in ps:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup
       - hold
     * - rate100, slow
       - -196.7 (``mac2_tx_tready`` to ``u_tx_pace.mac_tx_tkeep[12]``)
       - +19.0
     * - rate100, fast
       - +111.3
       - -22.0 (``txq_time[1]`` to ``u_port0/u_tx_fifo.input_time[1]``)
     * - rate50, slow
       - -170.4 (``cfg_port_hash_mask[13]`` to ``u_port3/u_rx_hash``)
       - +19.0
     * - rate50, fast
       - +253.9
       - -22.0 (as rate100)
     * - shift, slow
       - -170.4 (as rate50)
       - -74.6 (``scan_in[21]`` to a MAC-side flop's SI in u_port0)
     * - shift, fast
       - +253.9
       - -60.5 (as shift, slow)

  The reset release into u_port3 now passes flat in rate50 (+10.9 ps).
  The causes of the others are in ``doc/checks.rst``, flat timing of the
  routed levels.

Not done or not checked
-----------------------

- DRC, gate-level simulation, mutants, bench and coverage are left out of
  the sign-off run, as in T10 and T11.
- A second patch of T11's database with a 20% slew margin (flow of
  8c3b731) repaired 69 slews (22 cells resized, 54 nets) and routed with no
  violation, but the flow's extraction of its routed database reads the
  same pins over: ``_136470_/A`` at 323.0 ps at SS and the BUFx10 net's
  loads up to 325.9 ps at FF, with setup and hold as in T12 (+5.5 and
  +2.5 ps). These pins lie under the margin on T11's wires and go over only
  on the rerouted ones, so their repair has to follow the reroute. It was
  not signed off, and the figures above are T12's.
- The patch's hold repair reads rate100 at SS and FF. rate50 and shift are
  judged at FF by their lists alone, and at SS and TT only by sign-off.
