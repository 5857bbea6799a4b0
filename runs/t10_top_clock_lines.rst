T10: top on the routed partition's views, clock generator lines, threshold-voltage ECO
======================================================================================

Run T10 rebuilt the top from synthesis on the RTL of 869743d, with the flow
of 2e4def1 to bb2ca28 (synthesis to the tree stage), and the global route,
detailed route, ECO and final stage of 4884168. It answers the misses of
run T9 (``runs/t9_top_routed.rst``):

- The top reads the routed partition's Liberty views (``TOP_VIEWS =
  views_final``), so that its hold repair sees the partition's real
  clock-to-output and hold. T9 had been repaired against the placed
  partition's views and missed hold by 118 ps on the MAC inputs.
- ``scan_clk`` is held at 0 by case analysis outside shift. In T9 it had no
  input delay and the partitions' ``scan_clk`` pins no clock in the rate
  modes.
- hclk and ``scan_clk`` enter on the north edge beside ``clk_core``, since
  both go only to the clock generator's root muxes. From the west edge their
  wires took 0.46 ns of buffers, and the fabric root's wire back west had a
  slew of 0.52 ns.
- A buffer at the ``clk_core`` port drives the root mux and the clock
  generator's registers. The registers that launch into the core and to the
  source port (the reset release, its synchronizer and count, the rate bit's
  synchronizer and ``src_phase``) hang on lines with delay cells set at the
  tree stage to 15 ps before the mean arrival at the source ports' registers.
  ``src_phase`` moves beside its port on the west edge with its own line.
- The partitions' ``scan_clk`` pins are reached on a branch like their
  ``clk_core`` pins and delayed to the ``clk_core`` pins' arrival, so that in
  shift each partition's crossings between its two sides see what its own
  sign-off saw (flat timing of T9: 674 ps short).
- A fabric trunk runs from the root mux to a buffer at the centre of the
  fabric's registers.
- Hold is repaired again in rate100, in rate50 one corner a session, and in
  shift one corner a session, the shift sessions leaving the source inputs
  to sign-off.
- Setup repair from the tree stage on aims 20 ps over, since detailed
  routing took 35 ps from the global route's estimate in T9. The last setup
  misses after detailed routing are mended by a threshold-voltage ECO
  (``make eco-top``), which changes no wire.

Tree stage
----------

From the tree stage's log::

    [INFO FLW-0946] Partitions' clk_core pins at 416.9, 416.4, 416.3, 415.7 ps
    [INFO FLW-0943] Clock line late: 61.4 ps to 505.9 ps with 18 delay cells, port registers' mean 519.7 ps over 646 registers
    [INFO FLW-0943] Clock line phase: 339.4 ps to 515.3 ps with 7 delay cells, port registers' mean 519.7 ps over 646 registers
    [INFO FLW-0943] Clock line scan: 359.3 ps to 419.9 ps with 2 delay cells, port registers' mean 519.7 ps over 646 registers
    [INFO FLW-0942] Fabric trunk: 436 um to 133 sinks at (101.9, 82.6) um; 10 late clock generator registers

The tree stage's repair ended at -26.9 ps of setup (rate100, slow corner,
placement parasitics) and inserted 1,790 hold buffers, most of them on the
MAC inputs, which the routed partition's views now time. The hold sessions
after it found little left: 2 buffers in rate100, none in rate50 at the slow
corner and 2 at the fast one, 8 and 4 in shift.

``scripts/clock_report_top.tcl`` on the tree stage's database (slow corner,
clock wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - T9
     - T10
   * - clk_core at the top's registers, rate100
     - 420 ps, skew 80 ps
     - 475.9 to 540.4 ps
     - 452.3 to 536.9 ps (skew 84.6)
   * - clk_core into the partitions, rate100
     - 700 ps
     - 636.2 ps
     - 604.8 ps
   * - clk_core_div2 into the partitions, rate50
     - 700 ps
     - 784.4 ps
     - 746.0 ps
   * - hclk at the fabric's registers
     - skew 80 ps
     - 
     - 454.8 to 560.1 ps (skew 105.3)
   * - scan_clk at the top's registers, shift
     - skew 80 ps
     - 
     - 402.8 to 523.8 ps (skew 120.9)

Global and detailed route
-------------------------

Global routing ended with no overflow at -12.7 ps of setup (TNS -38.8 ps)
and +7.2 ps of hold, against -28.3 ps in T9, with 122,111 cells, in 17
minutes. Detailed routing ended with no violation (T9: 7 M4 spacing markers
between stacked SRAMs, now mirrored), 1,196.2 mm of wire, in about 45
minutes.

Threshold-voltage ECO
---------------------

On the routed database with extracted parasitics (rate100)::

    worst slack max -65.0
    tns max -314.0
    worst slack min -3.6
    [INFO FLW-0947] Round 1: 275 cells tried, 275 kept in all
    [INFO FLW-0947] Round 2: 7 cells tried, 282 kept in all
    [INFO FLW-0948] Setup by threshold voltage in rate100: 282 cells taken to SLVT.
    worst slack max -3.3
    tns max -3.3

The same script took run T9's routed database from -64.1 to -16.3 ps with
1,676 swaps, before it was part of the flow.

These figures rest on a faulty reading of the flow's own SPEF, found in run
T11 (``runs/t11_top_routed_eco.rst``): nodes of the clock nets that share a
name with their buffers were dropped, and with them much of the clock
tree's wire. Read correctly, the routed top stood at -31.9 ps of setup
before the swaps.

Sign-off
--------

``signoff run signoff/rsync.toml -j 8 --only lock,design,size,equiv,
structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels`` at 4884168 (``build/signoff/t10``), in 74 minutes::

    PASS  lock, design, equiv, structure, crossings, placement, grid, lvs,
          parasitics, corners, macros, power, ir, sdc, constrained,
          exceptions, levels
    OPEN  size         1.0327e+05 cells (at most 54000)
    FAIL  routing      only the pending row of T9's M4 markers, which are gone
    FAIL  slack        setup/rate100/SS -12.8 ps (8 endpoints); hold/rate50/FF
                       -75.3 ps (u_clkgen.core_reset_n to u_port3/rst_core_n);
                       hold/rate100/FF -7.7 ps; output_hold/rate100/FF -14.2 ps
                       (src_phase); hold/shift -13.6, -8.5 and -16.1 ps
    FAIL  clocks       port_skew: src_phase within the window at SS in rate100
                       only (60.4 ps at TT, 76.1 at FF; 82.5 ps in rate50 at SS);
                       slew at TT 98.6 ps on 359 hclk fabric leaves
    FAIL  electrical   21 slews over 320 ps at SS (worst 536.1 ps); hclk port buffer
    figures: power_mw=165.72 (an estimate, SRAM views typical only)
             ir 1.856% (VDD), setup -12.8 ps, hold -75.3 ps, cell_area 17,017 um2,
             wire 1,196.2 mm

Against T9, the tree check, constrained, the routing markers, the MAC input
hold (-118.4 ps), rate50 ``src_phase`` setup and every shift output hold
now pass. ``make check-ir`` with P11 gives 1.86% + 0.15% = 2.01%, within
3%.

The ``src_phase`` register's line tracks the tree at SS only: its seven
RVT delay cells speed up less than the SLVT tree towards FF. In rate50 the
clk_core registers are the clock generator's alone, and their mean sits
between the early and late registers, so no single line delay serves both
modes. The fabric tree's leaves stay slow where its registers lie far
apart.

Own checks
----------

``make check-scan-top`` on the final database::

    SCAN FLUSH PASS: 20 chains, 1206 cycles

``make check-flat-timing`` with partition P11, each level's SPEF from its
sign-off run, fails. The worst paths, slack in ps::

    rate100  slow  setup  all      -256.0  u_regs.cfg_port_hash_mask[0] -> u_port0/u_rx_hash.lower_partial[19]
    rate100  slow  setup  u_port0  -193.4  mac0_tx_tready -> u_port0/u_tx_pace.mac_tx_tkeep[12]
    rate100  fast  hold   all       -35.0  u_clkgen.src_phase -> src_phase
    rate50   fast  hold   all       -81.0  u_clkgen.core_reset_n -> u_port3/u_tx_fifo.frames_held[2]
    shift    slow  hold   all       -37.1  u_port2/u_desc_cdc.read_gray[4] -> u_port2/u_desc_cdc.u_read_sync.stage[4]
    shift    fast  hold   all       -34.7  scan_in[26] -> u_port0/u_tx_fifo.u_sent_sync.stage[2]/SI

The partitions' own crossings in shift went from -674.0 ps (T9) to -37.1
ps with the scan branch. The reset release in rate50 and ``src_phase`` at
FF miss here as in sign-off. Two misses are new and not explained. The
configuration path carries the top's 833 ps bound on through the partition
(as in T9, -78.8 ps), now 256 ps short. The MAC ``tready`` inputs miss
setup by about 193 ps in every partition at the slow corner, while the
top's sign-off, through the partition's views, passes them; the tree
stage's 1,790 hold buffers, most of them on MAC inputs, are the first
suspect and were not read.

Not done or not checked
-----------------------

- DRC (about seven hours), gate-level simulation, mutants, bench and
  coverage are left out of the sign-off run; bench and coverage run in CI.
- The clock report's skew targets of 80 ps are missed by the top's register
  tree (84.6 ps), the fabric tree (105.3 ps) and the shift tree (120.9 ps),
  and the top's insertion (536.9 ps) misses 420 ps.
