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
rate100, rate50 and shift at every corner. The top `rsync` is routed to GDS
with the routed partition merged (run T9: flow at 869743d, route and final
stage at ce662dc and f17c88f), with 7 routing markers left between stacked
SRAMs. Its sign-off without DRC, gate-level simulation and mutants (at
ec05c15) passes structure, crossings, placement, grid, LVS, parasitics,
corners, power, IR, macros, exceptions, SDC and levels, and fails size,
routing, slack, clocks, electrical and constrained (`runs/t9_top_routed.rst`).

![Routed partition](doc/images/rsync_port_routed.png)

The routed partition of run P11, 102 x 52 um, with the MAC pins on the
south edge and the core pins on the north edge.

![Routed top](doc/images/rsync_routed.png)

The routed top of run T9, 453 x 247 um: the SRAM band along the north edge,
the keep-out in the northeast corner, the four partitions along the south
edge and the source and register pins on the west edge.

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
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | partition 30 and 18 (CI at 4783f56); top 23 and 17 at RTL 9db9817, bench ca66055 | signoff `--only mutants` (`doc/verification.rst`) | partition met, top open |
| no control output unknown after reset | none | none at either level | `tests/xcheck/run.sh` in CI | met on RTL (see open items) |
| partition setup, SS | -42 ps at placement, 0 at sign-off | +9.9 ps placed; +5.5 ps rate100, +82.4 ps rate50, +127.8 ps shift, extracted | P11 | met |
| partition hold | 0 at sign-off | +1.6 ps rate100 and rate50 (FF); shift +15.3, +13.0 and +7.8 ps (SS, TT, FF) | P11 | met |
| partition clock insertion, skew | MAC 350 ps, 80 ps; clk_core 700 ps, 100 ps | MAC 309.2 ps, 53.4 ps; clk_core 188.8 ps, 44.4 ps (SS, extracted) | `make check-clocks-port`, P11 | met |
| partition cells | 23,000 planned, corrected to 13,000 (46,000 allowed) | 17,864 synthesized (2,618.7 um2), 19,209 routed, 63.7% of the core | P11 | within |
| partition power, IR, SLVT | 0.7% IR | 5.71 mW (workload, TT), IR 0.155%, SLVT 9.4% | P11 | met |
| top setup, SS | -42 ps at placement | -24.8 ps placed, -28.3 ps at global route (rate100) | run T9, 869743d | met at placement |
| top clk_core insertion and skew | 420 ps, 80 ps; 700 ps into partitions | registers 475.9 to 540.4 ps (64.5 ps skew), 636.2 ps into partitions in rate100, 784.4 ps in rate50 (tree stage, SS) | run T9, 869743d | skew met; insertion and rate50 into partitions open |
| top cells | 18,000 planned, 54,000 allowed (1.5 x 36,000) | 113,633 synthesized; 103,270 logic cells in sign-off's count | T9 flow synthesis and sign-off size check | open |
| top routing, GDS, DRC, LVS, IR | see `doc/spec.rst` | routed, 1,185.6 mm, 7 M4 spacing markers between stacked SRAMs; GDS with the partitions merged; equivalence and LVS pass; IR drop 2.15% at 165.0 mW (workload, TT; an estimate, since the SRAM views are typical only); DRC not run (about seven hours) | T9 sign-off | open |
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
- The top (T9) is routed with 7 M4 spacing markers, where the upper SRAM
  of each stack has its lowest pin 48 nm above the edge that it shares with
  the SRAM below. The floorplan now mirrors the upper SRAM of each stack
  (82d181b), which puts the clock pins 312 nm from the shared edge on both
  sides; that floorplan passes the CI floorplan check but has not been
  routed. Its sign-off run failed size and structure (since given `[[allow]]`
  entries for the AHB inputs that word-only accesses leave unread) and
  crossings (since renamed to the final netlist's registers); the groups
  it reached are listed in the run record. A second run passes structure
  and crossings with those entries. It fails setup (-64.1 ps at SS, 441
  endpoints), hold on the MAC inputs into the partitions (-118.4 ps, the
  top having been repaired against the placed partition's views rather
  than the routed ones), slew on the hclk fabric tree, and `constrained`:
  the partitions' views now clock their chains from `scan_clk`, which has
  no clock or input delay in the rate modes. A case analysis of 0 on
  `scan_clk` outside shift is the intended fix and has not been run.
  DRC and gate-level simulation have not run on this layout. The top's
  scan flush (20 chains) and the IR sum (2.30% of 3%) pass on it; flat
  timing fails, by 674 ps in shift inside the partitions and on the clock
  generator's raw-clock launches (`runs/t9_top_routed.rst`).
- At the top, rate50 misses on `src_phase` (setup, -99.4 ps in T8) and on
  `rst_core_n` into the partitions (hold, -144.9 ps in T8), because both
  leave the clock generator's raw clk_core flops while their budgets or
  captures follow the divided root. Both need a change of launch point in
  the RTL or a written exception, and neither is made. Shift hold at the
  top is not repaired by the flow.
- Register insertion at the top is 540.4 ps against 420 ps, and the
  partitions' clk_core in rate50 arrives 784.4 ps into them against 700 ps
  (T9, tree stage); register skew (64.5 ps) meets 80 ps.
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
- The top's mutant check catches 23 of 30 mutants against the bar of 26
  (control 17 of 20) at RTL 9db9817 with the bench of ca66055. One survivor
  is shown equivalent and the others need runs past the bench's 40 s or
  inputs that the interface does not define (`doc/verification.rst`). The
  top's mutants are not in CI (37 minutes on three threads).
- The clock generator's divider gets a known phase in the four-state check
  only because Icarus takes the else branch of an unknown condition.
- CI passed at 4783f56 in 60 minutes on a machine running a top flow beside it
  (43 minutes at 5936934), against an aim of 20.

## RTL freeze

The RTL is frozen at 869743d, the last change to `rtl/`. Since then an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit. Both levels have been routed to GDS and through
sign-off on this RTL: the partition completely (P11), the top without DRC
(T9, and T10 below). The outlines follow from the starting utilizations:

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
| `make check-clocks-port`, `make check-vt-port` | insertion and skew per domain and mode, and the SLVT share, of the routed partition |
| `make cts-top`, `make grt-top`, `make route-top`, `make final-top`, `make check-clocks-top` | the top's clk_core trunk and trees, global and detailed routing, final stage and GDS, and its insertion and skew |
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
