T9: the top routed with the age-order match
===========================================

The top ran the whole flow from synthesis at commit 869743d (the overflow
timeout scan in age order), on the placed abstract of the partition of run
P11, with ``make grt-top``, then ``make route-top`` and ``make final-top``
at ce662dc, all at 8 threads. The final stage merges the routed
partition's GDS of P11. The stage inputs of synthesis to global route are
the same at both commits.

Placement, tree and global route
--------------------------------

Synthesis gave 113,633 cells (3.5 minutes), global placement took 32
minutes, the tree stage with its repair 13 and the rate100 hold session 2,
and global routing with its repair 31.

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - setup WNS
     - setup TNS
     - hold WNS (fast)
     - cells
   * - placed, rate100 and rate50
     - -24.8 ps
     - -59.6 ps
     - -9.5 ps
     - 116,472
   * - tree with repair and the rate100 hold session
     - -14.6 ps
     -
     - -0.2 ps
     -
   * - global route (no overflow, 1,407 mm)
     - -28.3 ps
     - -1,868.9 ps
     - -0.2 ps
     - 121,058

At placement the worst paths are ``src_phase`` (-24.8 ps, from the clock
generator's flop to the west edge) and the configuration pins of
partition 3 (-21.9 ps), both bounded at 833 ps. At global route the worst
path runs from the bank's same-set flag through the overflow entries'
match and timeout mark into their state (21 levels, -28.3 ps). In T8 the
source captures were the worst paths at global route; whether the change of
869743d lengthened this one was not read.

From ``scripts/clock_report_top.tcl`` on the tree's database, with the
routed partition's 188.8 ps::

    clk_core       slow   partition       4    446.0    447.2    446.6   1.2  skew met, 636.2 into partitions: met
    clk_core       slow   tree        17276    475.9    540.4    513.3  64.5  skew met, INSERTION MISSED
    clk_core_div2  slow   partition       4    594.2    595.4    594.8   1.2  skew met, 784.4 into partitions: MISSED
    hclk           slow   tree          133   1248.3   1358.1   1259.7 109.8  SKEW MISSED

Detailed route
--------------

Detailed routing took 70 minutes and ended with 7 markers, all M4 metal
spacing between an SRAM and the ``read_data[0]`` wire of the SRAM beside
it, at the same height (y = 203.66 um) in seven of the band's SRAMs::

    violation type: Metal Spacing
      srcs: inst:u_match.u_bank0.u_way3.u_sram net:u_match.u_bank0.u_way2.read_data\[0\]
      bbox = (232.9640, 203.6640) - (232.9880, 203.7120) on Layer M4

Total wire length is 1,185.6 mm. The SRAMs of each column are stacked with
no gap: ``u_way2`` spans 203.664 to 245.664 um and ``u_way3`` below it
161.664 to 203.664 um, both with their left edge at 232.964 um. The upper
SRAM's lowest pin, ``read_data[0]``, lies at the shared edge, so its M4
wire cannot keep its spacing to the lower SRAM's obstruction. A vertical
gap of a few tracks between stacked SRAMs in the macro placement is the
fix, and needs a new floorplan.

Sign-off
--------

The whole sign-off was started on the final database at f17c88f
(``signoff run signoff/rsync.toml -j 8``) and stopped after 50 minutes,
when its DRC had finished 24 of 230 windows, which puts the whole deck at
about seven hours on this machine. The groups it had finished::

    FAIL  size         1 of 2 items passed
          fail cells: 1.0327e+05 cells (at most 54000), buffers and ties aside; 36000 planned
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    4 of 6 items passed
          fail constant_output: ahb_hresp
          fail unread_input: 25 unread inputs: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[10] ...
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    2 of 10 items passed

The structure misses are the interface's own: every response is OKAY,
only word accesses are defined and no writable field is wider than ten
bits. They are listed under ``[[allow]]`` with those reasons. The crossing
entries named registers of the synthesized netlist (``u_regs.read_value``
where the final netlist has ``u_regs.u_core.read_value``), and crossings
into the hardened partitions' configuration, scan and MAC reset pins had no
entry; the entries now follow the final netlist. A second run without DRC,
gate-level simulation and mutants, at the commit of those entries, is
recorded below.

A second run at commit ec05c15, on the same database, left out DRC,
gate-level simulation, mutants, bench and coverage (``signoff run
signoff/rsync.toml -j 8 --only lock,size,structure,crossings,placement,
macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,levels``)::

    FAIL  size         1 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   9 of 19 items passed
          fail slew/rate100/SS: 6 pins over; worst clkbuf_0_clk_fabric/A 0.5189 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core
    FAIL  slack        42 of 60 items passed
          fail setup/rate100/SS: -0.064097 ns, u_buffer.granted_bank[0]$_DFFE_PP_/QN to
               u_release.g_port[0].u_port.fifo_data[386]$_DFFE_PP_/D; 441 of 38199 endpoints miss
          fail hold/rate100/SS: -0.11842 ns, mac2_rx_tkeep[15] to u_port2/mac_rx_tkeep[15]; 591 of 38104 endpoints miss
          fail hold/rate50/FF: -0.1325 ns, u_clkgen.core_reset_n$_SDFF_PN0_/QN to u_port3/rst_core_n
          fail output_setup/rate50/SS: -0.029182 ns, u_clkgen.src_phase$_DFF_P_/QN to src_phase
    PASS  corners      14 of 14 items passed

The hold misses on the MAC inputs come from the views: the top was placed,
treed and repaired with the placed partition's Liberty views and is timed
here with the routed partition's. Each miss with its figure is in
``signoff/pending``.

Not done or not checked
-----------------------

- The 7 routing markers were not repaired; no ECO can move the pins.
- No shift-mode hold repair runs at the top, and rate50 keeps the
  ``src_phase`` and ``rst_core_n`` misses of T8.
- DRC (about seven hours on this machine in 230 windows), gate-level
  simulation and mutants did not run on this layout; the top's mutants ran
  at RTL level on the bench of ca66055 outside this run.
- Flat timing, the IR sum and the scan flush of the top ran later, on the
  same databases (below).

Own checks on this layout
-------------------------

These ran on the T9 top database with the P11 partition, from the sign-off
outputs above (``build/signoff/t9_only``) and P11's sign-off run, at commit
2e4def1 of the check scripts.

``make check-scan-top`` shifts a pattern through every chain of the routed
top's netlist::

    17409 scan flops in 20 chains
    SCAN FLUSH PASS: 20 chains, 1206 cycles

``make check-ir`` adds the two levels' drops::

    rsync        pass         2.15     15.0
    rsync_port   pass         0.15      1.1
    sum                       2.30
    IR SUM PASS: 2.30% within 3.00%

``make check-flat-timing`` fails. The worst paths of the whole design
(``all``), slack in ps::

    rate100  slow  setup  all   -78.8  u_regs.cfg_port_hash_mask[12] -> u_port3/u_rx_hash.lower_partial[4]
    rate100  slow  hold   all   -34.0  u_clkgen.src_phase -> src_phase
    rate100  fast  hold   all   -59.3  u_clkgen.core_reset_n -> u_port3/u_tx_fifo.frames_held[2]
    rate50   fast  hold   all  -132.4  u_clkgen.core_reset_n -> u_port3/u_tx_fifo.frames_held[2]
    shift    slow  setup  all  -181.1  u_clkgen.core_reset_n -> u_port0/u_tx_fifo.txq_ready
    shift    slow  hold   all  -674.0  u_port0/u_tx_fifo.read_gray[4] -> u_port0/u_tx_fifo.u_read_sync.stage[4]
    shift    slow  hold   u_port0  -376.3  u_port0/u_tx_pace.mac_tx_tkeep[6] -> mac0_tx_tkeep[6]

Three causes show. The reset release and the source phase leave raw
clk_core flops about 430 ps ahead of the tree's registers. In shift the
partitions' scan_clk pins were reached 30 ps after the port while their
clk_core pins, which carry scan_clk too, came 0.7 ns later down the core
trunk, so each partition's crossings between its two sides are 674 ps
short, which its own sign-off, with both pins at one arrival, cannot see.
The static configuration into the MAC side (-78.8 ps) is bounded by the
top's set_max_delay of 833 ps to the partition pins. Flat timing carries
that bound on through the partition's input buffer and logic to the
MAC-side register inside, while the top's sign-off ends it at the pin and the
partition's own sign-off starts a bound of its own there. The next top run hangs
the clock generator's late registers and the partitions' scan_clk pins on
delay-set lines (``flow/scripts/top_clock_lines.tcl``).
