P16: the partition with an early scan_clk pin margin (not kept)
=================================================================

Aim: let the top's scan line bring the partitions' ``scan_clk`` pins
further ahead of their ``clk_core`` pins, which gives the four
``mac_tx_tready`` pins shift hold at the top one for one at FF without
costing rate100 setup (run T21 left them 4.0 to 9.2 ps short at FF), while
the partition's MAC-to-core registers keep their hold against such a pin
under flat timing's derates.

Change
------

The partition's shift hold sessions (tree and ECO stages, one corner a
session) take the ``scan_clk`` pin 70 ps (SS) and 60 ps (FF) early for the
paths launched there, as an early source latency on the pin, and raise the
MAC outputs' minimum output delay by the same amount, so that the margin
puts no cell on them (``SHIFT_SCAN_EARLY``). Sign-off and the views read
the constraints alone. The change is kept as
``runs/p16_partition_scan_early.patch`` (``git am`` on d18cb3a); it is not in
the build or CI.

Before the run, the tree stage's database of P15, rebuilt this session
(below), was timed at FF in shift on placement parasitics with the pin
60 ps early: only 13 endpoints came under 8 ps, every one a first stage of
the MAC-to-core Gray pointer synchronizers (``u_desc_cdc.u_write_sync``,
``u_tx_fifo.u_read_sync`` and ``u_sent_sync``), worst -20.2 ps
(``u_desc_cdc.u_write_sync.stage[2]``), so 39.8 ps without the margin. No
path launched and captured below the pin moved, since the early latency
stays on their common path.

Run
---

``make final-port views-final-port NUM_CORES=6`` on its own checkout
(2be67b5, 15:29 to 18:49 through the final stage). Its tree stage's ``mac_tx_tready`` figures
match P15's to the tenth, which suggests that synthesis through placement
at 6 threads came out as P15's at 8; the placements were not compared cell
by cell.

.. list-table:: Shift hold sessions
   :header-rows: 1

   * - session
     - P15
     - P16
   * - tree stage, hold buffers SS / FF
     - 16 / 68
     - 16 / 82
   * - ECO, hold buffers SS / FF
     - 0 / 55
     - 10 / 83
   * - ``mac_tx_tready`` against its margin, ECO at FF, before / after
     - +1.5 / +8.9 ps
     - -2.9 / +8.2 ps

.. list-table:: Final reports (the final stage's extraction)
   :header-rows: 1

   * - figure
     - P15
     - P16
   * - setup, rate100 / rate50 / shift, SS
     - +12.0 / +37.2 / +170.3 ps
     - **-17.5** / +42.1 / +170.3 ps
   * - hold, rate100 FF; shift SS / FF
     - +4.3; +14.6 / +7.0 ps
     - +5.3; +13.1 / +6.7 ps
   * - cells
     - 19,339
     - 19,382

The rate100 miss is one endpoint, ``mac_tx_tready`` to
``u_tx_pace.mac_tx_tkeep[0]``, whose short branch carries three HB4 hold
cells (``hold2146``, ``hold2023``, ``hold2147``), where P15 carries two
(``hold2148``, ``hold2020``; +81.7 ps of rate100 setup on that endpoint).
``hold2023`` is in the tree stage's database; ``hold2146`` and ``hold2147``
first appear in the ECO's database after its FF shift session (looked for
in the tree stage's, the ECO's rate100 and SS shift databases, and its
final one). That session took ``mac_tx_tready`` from -2.9 to +8.2 ps
against its margin (P15: +1.5 to +8.9 ps). So the extra cell is the
``mac_tx_tready`` margin's, on a short branch that the guard (the nets of
the pin's paths within 10 ps of its worst setup) does not hold, and a
shift session does not see what it costs rate100 at SS; the early-pin
margin changed the routed layout that the session met, not these paths.
On the final layout, timed at FF in shift with both margins, the worst
hold path through each of the three cells is the pin's own, at +56.4 to
+81.3 ps.

P16 was not signed off, its views
stage was stopped, and the top run T22 reads P15.
