T18: the top rebuilt with the SRAM band inside the core and a matched scan branch
=================================================================================

Run T18 rebuilds the top from the synthesis of run T17 (same RTL, same
synthesis inputs) with three changes to the flow:

- **SRAM band** (25b1c79). ``place_macro`` moves each mirrored upper
  SRAM 24 nm up until its pins sit on M4 tracks. T17's synthesis grew the
  die by two rows, the core's top then fell on the M4 pitch, and seven
  upper SRAMs ended 24 nm above the core (inside the die). The CI flow
  check failed on them (``macro ... lies outside the core``). The
  floorplan now measures the band after placement, places it again lower
  by whole M4 pitches if needed, and stops if any macro is outside the
  core. Here the band moved 48 nm down, to 162.192 um.
- **Scan branch** (a07d497). The partitions' ``scan_clk`` branch copies
  the ``clk_core`` branch cell for cell (BUFx24 drops, BUFx16f branch
  buffers, where it had the lines' BUFx4f), and the routed ECO centres
  the offsets of the four ``scan_clk`` pins from their ``clk_core`` pins
  (``doc/spec.rst``, Clock distribution).
- **Clock leaf repeaters** (e9174b1). The routed ECO's leaves step also
  treats leaf nets of one to three sinks, with a repeater halfway.

Stages run
----------

All at 8 threads with the committed commands of e9174b1, on the routed
partition of run P11:

.. list-table::
   :header-rows: 1

   * - stage
     - T17 (79a0884)
     - T18 (e9174b1)
   * - floorplan
     - 7 SRAMs 24 nm above the core
     - band at 162.192 um, every macro inside the core
   * - scan line at the tree stage (SS, estimated wires)
     - 365.3 ps without delay cells, 2 cells
     - 328.2 ps without delay cells, 4 cells
   * - global route: setup SS, TNS, hold FF
     - -2.6 ps, -9.8 ps, +6.8 ps
     - -14.5 ps, -541.7 ps, +8.0 ps
   * - cells after global route
     - 125,365
     - 125,107
   * - detailed route
     - no violation
     - no violation (2,436 s, 17.7 GB)

The scan branch reaches the partitions 37 ps sooner at SS on estimated
wires, which leaves the line room to be aimed by its delay cells. The worse
setup at global route comes from ``u_match.u_overflow.entry_stamp`` paths,
on which the stage's repair ended at -48.2 ps before the final recovery;
the placement differs from T17's from the floorplan on.

CI's layout part was run on T18's CI placement (``make ci-flow-top`` and
the steps of ``make ci-layout`` after it, with the placed partition's
views as in CI): the flow checks, the floorplan check and early sign-off
(lock, placement, exceptions, constrained, sdc) pass. Run with the routed
partition's views instead, the flow checks also report the partitions'
``scan_clk`` pins as unclocked, since the rate100 flow constraints define
no scan clock; CI does not read those views.

Not run
-------

The routed ECO, patch, boundary and final stages were not run on T18. The
partition's configuration input changed in the RTL after this run started
(run P12), so the top is to be rebuilt on that partition; T18 stays as
the record that the rebuilt floorplan, scan branch and routing hold.
