# Mudbank-RSYNC

Mudbank-RSYNC is the replay synchronizer of a four-port 100GbE traffic-replay
ASIC in ASAP7. A replay source streams captured packets over a 512-bit
AXI4-Stream, each tagged with its flow and the signature of its predecessor.
The block holds each packet in a 32 KB on-chip buffer until its predecessor
has come back through the device under test on the other port of its pair,
or until a programmable timeout expires, and then sends it to its MAC, paced
to its capture time. The core runs at 1.2 GHz at the SS corner, with 22 SRAMs,
and is signed off in three modes: rate100, rate50 and shift.

The design has two levels. The top `rsync` holds the core pipeline, the
SRAMs, the registers and the clock generator. The port partition `rsync_port`
(header parser, CRC-32C signature, descriptor and transmit crossings, pacing)
is hardened once and placed four times.

**Status: the partition is signed off; the top is not.** The partition
`rsync_port` passes the whole sign-off (SIGNOFF PASS, run P11: layout of
the flow at commit 042c718, views at ce662dc, sign-off at 4633023), in
rate100, rate50 and shift at every corner. Its hand-off views, through
which the top is timed, were until now written without wire delay (the
views script extracted the wires but never read them back); since 0d90333
they carry them, which adds 69 ps to a MAC output's clock-to-output at SS.
The partition's own sign-off, which extracts afresh, is not affected.

The top `rsync` is routed to GDS with no routing violation and the routed
partition merged. Its layout of record is now run T16
(`runs/t16_top_scanline.rst`): T13's patched top through the boundary
stage of e53f4a4 (with the stage's commands of 6ceca0f, 32e6455 and
e53f4a4, as the record says) and the final stage. On the layout that the
boundary stage's second session left, sign-off of lock, design, equiv,
structure, crossings, corners, parasitics, slack, electrical, size and
levels (`build/signoff/t16`) passed every timing item through the views in
every mode and corner: setup +6.9 ps at SS, hold +2.4 ps, and shift hold on
the MAC inputs, open since T14, closed. It left 23 pins over the slew limit
at SS (49 at FF) on two nets, and the stage's third session (split and
repeaters) mended them: on the final layout (`build/signoff/t16c`) slack
and electrical pass in every mode and corner (setup +9.3 ps, hold +0.6
ps, no slew, capacitance or fanout violation), with lock, design, equiv,
structure, crossings, corners, parasitics and levels; grid, placement,
LVS, macros and routing pass too (`build/signoff/t16b`), DRC on 230
of 1,150 windows (`build/signoff/t16_drc`), and power and IR
(`build/signoff/t16_power`). The other groups
had not reported on the final layout when this was written (see the open
items).
What closed shift hold is the scan line: the partitions' `scan_clk` pins
were aimed at the `clk_core` pins' rate100 arrival, about 50 ps later than
their shift arrival, so in shift the partitions' MAC registers were
clocked late and the MAC inputs asked for more hold delay than rate100
setup could give. Refitted to the shift arrival, `mac*_tx_tready` needs
35 to 54 ps of delay cells at FF and keeps 20.7 ps of rate100 setup at SS.

T14 (`runs/t14_top_boundary.rst`) stays recorded with every sign-off group
run on it; T15 (`runs/t15_top_boundary2.rst`) was not better than T14.

Three changes in the flow since T16 have not yet reached a layout:
- **Register names.** The rtl check failed on T14 because synthesis
  merged the words of small arrays (u_match.return_request, two words of
  four bits, came out as one of eight) and the flip-flops lost the RTL's
  word names. `flow/scripts/synth_names.tcl` maps each module's memories a
  word at a time before synthesis (f29b87b). On the synthesized netlist
  with scan flops, the rtl check then passes in 341 s (17,547 of 17,551
  registers proved, 4 on 20,000 random cycles; a run of `signoff run
  --only rtl` with the synthesized database in place of the final one,
  `build/signoff/rtl_synth17` of the rebuild below). T16 keeps the old
  names, so its rtl check fails as T14's did.
- **Derated check arcs.** The partition views' setup and hold arcs now
  carry the partition's derates (0281720), which `write_timing_model` had
  set aside: up to 51.8 ps at SS. T16 was timed through views without
  them, so its sign-off reads the partitions' inputs more kindly than flat
  timing does.
- **Hold chains where setup binds.** The pins step falls back to SLVT
  buffers where rate100 setup stops the delay cells (a82a360).

Run T17, the top rebuilt from synthesis with all of these, has passed
synthesis, floorplan, placement, the clock trees, global routing (setup
-2.6 ps at SS, hold +6.8 ps at FF, no overflow), detailed routing (no
violation), the routed ECO and the patch (setup -22.2 ps in the flow's
own timing, through the derated views); its boundary and final stages
are still to run (`runs/t17_top_rebuild.rst`).

![Routed partition](doc/images/rsync_port_routed.png)

The routed partition of run P11, 102 x 52 um, with the MAC pins on the
south edge and the core pins on the north edge.

![Routed top](doc/images/rsync_routed.png)

The routed top of run T16, 453 x 247 um: the SRAM band along the north
edge, the keep-out in the northeast corner with the three clock pins beside
it, the four partitions along the south edge and the source and register
pins on the west edge.

## Targets and results

Partition figures come from the sign-off run of P11 (`runs/signoff.csv`),
top bench figures from `signoff run signoff/rsync.toml --only
lock,design,bench,coverage` on the bench of ca66055 and the RTL of 869743d.
Layout figures name their run in `runs/runs.csv`. Figures at the top that
rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| line rate, four ports of 60-byte frames | 100.0% | 98.9% | bench `+test=workload`, P11 sign-off | open |
| latency at 100G | 30 ns | 24.4 ns | bench `+test=latency`, P11 sign-off | met on RTL |
| latency at 50G | 60 ns | 48.7 ns | bench `+test=latency`, P11 sign-off | met on RTL |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | signoff `--only bench`, ca66055; P11 sign-off (18 of 18 items) | met |
| coverage, lines and branches | 90% | top 99.6% and 99.0%; partition 100% and 100% | signoff `--only coverage`, ca66055; P11 sign-off | met |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | partition 30 and 18 (CI at 4783f56, and on the bench of fbe35cb); top 24 and 18 on the bench of c8d4853 | signoff `--only mutants` (`doc/verification.rst`) | partition met, top open |
| no control output unknown after reset | none | none at either level | `tests/xcheck/run.sh` in CI | met on RTL (see open items) |
| partition setup, SS | -42 ps at placement, 0 at sign-off | +9.9 ps placed; +5.5 ps rate100, +82.4 ps rate50, +127.8 ps shift, extracted | P11 | met |
| partition hold | 0 at sign-off | +1.6 ps rate100 and rate50 (FF); shift +15.3, +13.0 and +7.8 ps (SS, TT, FF) | P11 | met |
| partition clock insertion, skew | MAC 350 ps, 80 ps; clk_core 700 ps, 100 ps | MAC 341.3 ps, 42.4 ps; clk_core 238.8 ps, 45.7 ps (SS, extracted wires read back) | `make check-clocks-port` at 0d90333 on P11 | met |
| partition cells | 23,000 planned, corrected to 13,000 (46,000 allowed) | 17,864 synthesized (2,618.7 um2), 19,209 routed, 63.7% of the core | P11 | within |
| partition power, IR, SLVT | 0.7% IR | 5.71 mW (workload, TT), IR 0.155%, SLVT 9.4% | P11 | met |
| top setup and hold | -42 ps at placement, 0 at sign-off | -32.7 ps placed (T10); at sign-off through the views, T16: setup +9.3 ps and hold +0.6 ps over every mode and corner, shift hold on the MAC inputs met (`build/signoff/t16c`); T14: shift hold -21.7 ps at FF | run T16 | met through the views; open flat (see open items) |
| top clk_core insertion and skew | 420 ps, 80 ps; 700 ps into partitions | registers 452.3 to 536.9 ps (84.6 ps skew), 604.8 ps into partitions in rate100, 746.0 ps in rate50, both with the partition's 188.8 ps without wires, so about 50 ps more with its 238.8 ps; hclk skew 105.3 ps (tree stage, SS) | run T10, `scripts/clock_report_top.tcl` | open |
| top SLVT share | 28% of cells | 8.5% of 122,091 cells | `scripts/vt_share.tcl` on T16 (`make check-vt-top`) | met |
| top cells | 18,000 planned, 54,000 allowed (1.5 x 36,000) | 113,633 synthesized; 103,270 logic cells in sign-off's count | T9 flow synthesis and sign-off size check | open |
| top routing, GDS, DRC, LVS, IR | see `doc/spec.rst` | routed with no violation, 1,198.6 mm (T14); GDS with the partitions merged; equivalence, LVS, grid, routing and macros pass (T14); DRC passes on 230 of 1,150 windows (T14, 30 minutes; the SRAMs are black boxes); IR drop 2.07% on the worst supply (T14, workload at TT; an estimate, since the SRAM views are typical only), IR sum of both levels 2.22% of 3% (`make check-ir` on T14 and P11) | T14 sign-off (`build/signoff/t14`, `t14b`, `t14_drc`) | met |
| protocol models | pass | pass, with the pipeline model following the match RTL of 1c0337f and 9dc283c | `make model` (`doc/spec_model.rst`) | met |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst` with its chapters), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The whole RTL at full size. All twelve runs of the bench pass at both
  levels, the partition tested where it stands in the top's bench. The
  overflow timeout scan marks the oldest waiting entry (869743d), so that
  overflow timeouts of one tick leave in age order; the hold run's sweep
  and its chains of up to ten entries timing out together fail on the
  earlier index-order scan and pass now.
- Constraints for both levels in all three modes. Early sign-off passes on
  the placed partition and on the top's CI placement.
- Both levels are placed on their designed floorplans in CI, held to the
  flow checks, the floorplan check and early sign-off.
- The partition: routed to GDS through a scripted ECO stage on the routed
  database and a threshold-voltage step, and signed off (P11). The flow's
  timing sessions read flop libraries whose clock gates pass the clock in
  every mode, as sign-off does, and repair shift hold one corner a session;
  that closed the shift-mode hold miss of P10 (-66.0 ps). Its own checks
  pass: clock insertion and skew, SLVT share, scan flush through all eight
  chains. Its hand-off views (LEF, Liberty a corner with arcs against every
  clock pin, netlist, SPEF, SDC, GDS) are made by `make views-final-port`.

Open (each is listed in `signoff/pending` where sign-off judges it):
- Flat timing of the routed top with P11 (`scripts/flat_timing.sh`,
  `build/checks/flat_t16` with T16's sign-off parasitics) fails. The
  configuration crossing into the partitions' hash reads -169.1 ps at SS
  (-146.1 on T14, -192.9 on T15): each level bounds its own part by 833 ps
  and meets it, while the whole crossing takes about 1,000 ps. The MAC
  tready setup reads -26.7 ps at SS, where the views read it met: T16 was
  timed through views whose check arcs carry no derate (the views of
  0281720 carry them, and reach a layout with T17). The transmit FIFO's
  inputs miss hold at FF by up to 4.9 ps (flat timing reads hold inside a
  block 4 to 6 ps worse than the views). In shift a path inside u_port2
  from a core-side to a MAC-side register misses hold by 26.1 ps at SS and
  14.2 ps at FF (69.1 ps on T15): the scan line now lands within about 10
  ps of the partitions' clk_core pins' shift arrival, and the rest of the
  skew between the two pins is not closed. The MAC inputs meet shift hold
  flat too (24.7 ps at FF). `doc/checks.rst`, flat timing of the routed
  levels.
- The rtl check: T16 keeps the synthesis of T9, whose merged array words
  failed the check on T14 (4,061 registers not proved, 79 RTL registers
  without partner). The fix in the flow (f29b87b) passes the check on the
  synthesized netlist; the top rebuilt from it (run T17) has not reached
  its final netlist.
- The clocks group, last complete on T14 (`build/signoff/t14_clocks2`, 18
  of 27 items pass). 26 hclk fabric clock leaves are over 60 ps at TT
  (74.2 ps). In rate50 and shift the clk_core registers are the clock
  generator's 16 alone, whose mean sits 133.3 ps below `src_phase` at SS,
  since the routed ECO set the source phase line to the rate100 mean of
  the whole tree; the root mux's and divider's registers stay at the port.
  Raising the clock generator's mean from the late line would break setup
  to `seed_load` and the partitions' `rst_core_n` (`doc/spec.rst`, clock
  distribution), so those six port-skew rows stay open. T16's clocks run
  (`build/signoff/t16_clocks`) had not reported when this was written.
- On T16's final layout, slack and electrical pass with the pending rows
  for shift hold and slew removed (`build/signoff/t16c`), and grid,
  placement, LVS, macros and routing pass (`build/signoff/t16b`). Power
  and IR stopped there with an error: the bench's activity build could not
  write an object file (the disk had filled during the run); they were
  started again alone: they pass (`build/signoff/t16_power`; 166.3 mW in
  the workload at TT, IR drop 2.03% on VDD, both estimates since the SRAM
  views are typical only; IR sum of both levels 2.19% of 3%, `make
  check-ir`). DRC passes on 230 of
  1,150 windows (`build/signoff/t16_drc`, 56 minutes). The rtl check
  fails on T16 as on T14 (4,062 registers, `build/signoff/t16_gate`),
  against its pending rows. Gate-level simulation stopped there with an
  error, its synthesized netlist's build having failed while the disk was
  full (12 of 13 items had passed), and was started again alone
  (`build/signoff/t16_gatesim`). Clocks (`t16_clocks`) had not reported
  when this was written, and the SDC audits, stopped when the disk
  filled, were not started again.
- Register insertion at the top is 536.9 ps against 420 ps, register skew
  84.6 ps and hclk skew 105.3 ps against 80 ps, and the partitions'
  clk_core in rate50 arrives 746.0 ps into them against 700 ps (T10, tree
  stage, with the partition's own insertion taken without its wires;
  about 50 ps more with them).
- Line rate is 98.9% in the workload run. In that run a bank spends 24% of
  its cycles on lookups, 20% on intakes, 23% on write-backs and 13% on
  scrubs; with an ideal second write port (bench build only) every port
  reaches 100.0%, so write-backs are the cause. A write buffer of two or
  four entries gave 97.0% and 98.5%, worse, and was not kept
  (`doc/spec_match.rst`, load).
- The expected-table compare and way select take two bank cycles, with
  bypasses so that the next lookup to a bank still sees every hit. The
  requirements put the read, compare and way select in one core cycle
  (review row D1).
- The top synthesizes to 113,633 cells, more than twice the 54,000 that
  the size check allows. `scripts/top_size.sh` counts them by instance and
  register (`doc/spec.rst`, Top size). Run S1 lists the reductions with
  their estimates; none of them reaches the bar.
- The top's mutant check catches 24 of 30 mutants against the bar of 26
  (control 18 of 20) with the bench of c8d4853 (bench 25.6 s, coverage
  99.6% of lines and 99.0% of branches). One survivor is shown equivalent,
  one changes only a scrubber's wait counter, one needs a hold that would
  put the runs about 20 s past their 40 s, and three need inputs or bounds
  that the interface does not define, so 24 is the most that this draw
  allows within the bench's time (`doc/verification.rst`). The top's
  mutants are not in CI (90 minutes on three threads for bench, coverage
  and mutants).
- The clock generator's divider gets a known phase in the four-state check
  only because Icarus takes the else branch of an unknown condition.
- CI takes about 30 minutes against an aim of 20. Its three parts (the
  partition's bench, coverage and mutants, the top's bench, coverage and
  four-state check, and the layout checks) run side by side since 2011ae8;
  CI passed at 2011ae8 in 29.8 minutes (1,785 s) with the layout stages it
  builds already current, beside the top's sign-off run. The bench and
  coverage groups took about 27 and 2 minutes at each level there. The bench of fbe35cb was run at both levels outside CI
  (`signoff run --only lock,design,bench,coverage,mutants`): the partition
  passes all five groups (coverage 100% and 100%, mutants 30 of 30 and 18
  of 20), the top passes bench and coverage with its mutants open. The
  top's three groups were run again on the bench of c8d4853 with the same
  outcome; the partition's were not.

## RTL freeze

The RTL is frozen at 869743d, the last change to `rtl/`. Since then an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit. Both levels have been routed to GDS and through
sign-off on this RTL: the partition completely (P11), the top in every
group on T14, over several runs of the same layout. The outlines follow from the starting utilizations:

| level | synthesized standard cells | starting utilization | die (width x height) | die area |
|---|---|---|---|---|
| rsync_port | 2,618.7 um2 (P11) | 58% of the core | 102.176 x 52.168 um | 5,330.3 um2 |
| rsync | 14,380.1 um2, with 19,994.1 um2 of SRAM and 4 x 3,161.7 um2 of partition in the Liberty views (T10) | 52.97% of the core less the keep-out (core 450.738 x 244.620 um) | 452.898 x 246.780 um | 111,766 um2 |

The SRAMs' LEF outlines cover 20,412.8 um2 and the four partitions
21,321.3 um2 of the top's core.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the machine's `signoff`
command, which is the project's sign-off: only SIGNOFF PASS is signed off.
`make model` also needs the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks: both levels through global placement with their flow checks, sign-off lock, design, bench and coverage at both levels and mutants at the partition, the four-state check, the floorplan checks, early sign-off at both levels |
| `make check-scan-port`, `make check-scan-top`, `make check-flat-timing`, `make check-ir` | the own checks of `doc/checks.rst` |
| `make place-port`, `make place-top` | the flow through placement of each level |
| `make cts-port`, `make grt-port`, `make route-port`, `make eco-port`, `make final-port`, `make views-final-port` | the partition's clock trees, global and detailed routing, the ECO on the routed database, final stage and hand-off views |
| `make check-clocks-port`, `make check-vt-port`, `make check-vt-top` | insertion and skew per domain and mode, and the SLVT share, of the routed partition; the SLVT share of the routed top |
| `make cts-top`, `make grt-top`, `make route-top`, `make eco-top`, `make patch-top`, `make boundary-top`, `make final-top`, `make check-clocks-top` | the top's clk_core trunk and trees, global and detailed routing, the ECO on the routed database with its reroute, the patch of the last misses on the rerouted database, the boundary stage against the partition views and MAC budgets, final stage and GDS, and its insertion and skew |
| `make port-mac-latency` | the partition's MAC clock latency behind its clock pins for the top's MAC budgets (`constraints/rsync_port_mac_latency.tcl`, committed) |
| `tests/xcheck/run.sh` | the four-state check of both levels in Icarus |
| `make model` | the two Murphi models (about 12 minutes) |
| `make bench` | the top-level bench with Verilator |
| `make signoff` | the whole sign-off of both levels |

The test command that CI runs is `make ci` (`.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level bench and its reference model; `tb/models/` behavioral models of kit parts for the team's own simulations |
| `tests/` | unit benches and run scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, review table, verification plan |
| `model/` | Murphi models of the hold-and-release protocol |
| `runs/` | run table and run records |
| `scripts/` | load and latency derivations, floorplan check |
