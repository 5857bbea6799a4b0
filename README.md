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

**Status: not signed off.** The partition is routed to GDS (run P8, commit
f525131) with no router violation, and its complete sign-off run is
SIGNOFF FAIL: routing, DRC, LVS, extraction, crossings, bench, coverage and
mutants pass, setup holds in every mode and corner, and the misses (an
equivalence fault in four transmit data registers introduced by the layout
flow, shift-mode hold, slew, the scan ports after the restitch) stand in
`signoff/pending`. The top is placed at commit a63ec8f (run T4) 7 ps outside
the plan's setup margin, and its reworked clk_core trunk (run T6) reaches
the partitions in time but misses its register insertion target. The top
has no routed database yet.

![Routed partition](doc/images/rsync_port_routed.png)

The routed partition of run P8 (commit f525131), 102 x 52 um, with the MAC
pins on the south edge and the core pins on the north edge. The placed top
of run T2 is `doc/images/rsync_placed.png`.

## Targets and results

Bench figures come from `signoff run signoff/rsync.toml --only
lock,design,bench` at commit e453f4e (SIGNOFF PARTIAL: lock, design and
bench pass, 25 of 25 items); the partition's complete run P8 at f525131
passed its 18 bench items. Layout figures name their run in `runs/runs.csv`. Figures at the top
that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| line rate, four ports of 60-byte frames | 100.0% | 98.9% | bench `+test=workload`, e453f4e | open |
| latency at 100G | 30 ns | 24.4 ns | bench `+test=latency`, e453f4e | met on RTL |
| latency at 50G | 60 ns | 48.7 ns | bench `+test=latency`, e453f4e | met on RTL |
| bench runs passing | 12 of 12 | 12 of 12, and the 673 us `late_hold` run | signoff `--only bench`, e453f4e (25 of 25 items) | met on RTL |
| coverage, lines and branches | 90% | top 98.8% and 98.4%, partition 100% and 100% | signoff `--only coverage` (`doc/verification.rst`) | met on RTL |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | partition 29 and 17 (CI at 36a37e3); top 22 and 17 at 6872986 | signoff `--only mutants` (`doc/verification.rst`) | partition met, top open |
| no control output unknown after reset | none | none at either level | `tests/xcheck/run.sh`, 701fc69 and a609153 | met on RTL (see open items) |
| partition setup, clk_core, SS | -42 ps at placement, 0 at sign-off | +11.0 ps rate100, +87.6 ps rate50, extracted | sign-off run P8, f525131 | met |
| partition hold, FF | 0 at sign-off | +5.9 ps rate100 and rate50, -51.8 ps shift (-83.3 ps at SS) | sign-off run P8, f525131 | open in shift |
| partition MAC clock insertion, skew | 350 ps, 80 ps | 342.5 ps, 34 ps (clk_core 228 ps) | run P5 | met after the tree |
| partition cells | 23,000 planned, corrected to 13,000 (46,000 allowed) | 17,880 synthesized, 19,243 routed, 64.1% of the core | run P8 | within |
| top setup, placed, SS | -42 ps at placement | -49.4 ps rate100 (match intake queue to table SRAM addresses), -34.4 ps rate50 (hash-mask wire to port 3) | run T4, a63ec8f (T2 at 72bc256: -12.0 ps) | open |
| top clk_core insertion and skew | 420 ps, 80 ps; 700 ps into partitions | registers 470 to 541 ps (72 ps skew), partition pins 446 to 447 ps (675 ps into partitions), SRAMs 483 to 555 ps, tree only | run T6 on the T4 placement, d896d2f | skew and partitions met, insertion open |
| top cells (synthesized) | 18,000 planned, 54,000 allowed (1.5 x 36,000) | 113,826 | flow synthesis of 33dc721 (run S1) | open |
| routing, GDS, DRC, LVS, IR, SLVT share | see `doc/spec.rst` | partition: routed, 0 router violations, DRC and LVS pass, equivalence fails on 4 registers, no IR figure, 10.7% SLVT; top: not routed | run P8 | open |
| protocol models | pass | pass | `make model` | met |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst` with its chapters), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The hold-and-release protocol is model-checked at its smallest colliding
  size (`make model`, outside CI); every counterexample found is in the
  specification.
- The whole RTL at full size. Every run of the sign-off bench passes at both
  levels, the partition tested where it stands in the top's bench, and the
  long-TIMEOUT run releases no packet before its timeout.
- Constraints for both levels in all three modes. Early sign-off passes on
  the placed partition and on the top's CI placement.
- Both levels are placed on their designed floorplans in CI: the partition
  through global placement with its flow, and the top through a
  routability-driven global placement (`make ci-flow-top`), each held to the
  flow checks, the floorplan check and early sign-off.
- The partition is routed to GDS (P8). Its scan chains are stitched again
  after the tree by clock leaf, which cut its hold cells from 2,727 to 729
  and let detailed routing converge to no violation.
- Own check scripts, each seen to fail on a bad input (`doc/checks.rst`):
  the scan flush through every chain passes on the partition's tree
  database and on the top's T4 placement. Flat timing has run only without
  parasitics and the IR sum fails for want of an IR figure, so neither is
  closed.

Open (each is listed in `signoff/pending` where sign-off judges it):
- The routed partition's final netlist differs from the synthesized one in
  four transmit data registers (u_tx_pace.mac_tx_tdata[38], [76], [104],
  [116]), so every bench run on the final netlist fails. The layout flow
  changed their logic; the scan restitch after the tree is the first
  suspect and the cause is not found yet. The restitch also left three
  scan_out nets with two drivers and the scan_in ports without a buffer.
- Partition hold in shift mode misses by 83.3 ps (SS), and 37 to 44 pins
  exceed the slew limit in every mode. No ECO stage has run.
- Top setup at placement is -49.4 ps (T4) against the plan's -42 ps, on the
  match's intake queue into the table SRAM addresses. Commit e453f4e reads
  each intake's flow word once at its accept, so that no flow-state SRAM
  port depends on the intake issue of the same cycle; it passes the bench
  but has not been placed.
- The top's trunk (T6) reaches the partitions in time and balances its
  registers to 72 ps, but the registers' insertion is 541 ps against 420 ps.
  Setup and hold repair after the new tree did not finish. The top has no
  routed database, GDS or hand-off views, and flat timing has run only
  without parasitics.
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
- The top synthesizes to 113,826 cells, more than twice the 54,000 that
  the size check allows. `scripts/top_size.sh` counts them by instance and
  register (`doc/spec.rst`, Top size). The table's entry flags and their
  select logic take about a quarter, and the write queues, release prefetch
  and overflow entries about two fifths. Run S1 replaced the per-cell age
  array by a late flag from the match (7,551 cells fewer) and lists the
  other reductions with their estimates; none of them reaches the bar. The
  new RTL has not been placed.
- The top's mutant check catches 22 of 30 mutants against the bar of 26
  (last run at 6872986). Since then a hold-run test catches survivor 11 by
  hand, and survivor 6 is shown equivalent on every reachable state by a
  SAT miter of `port_tx_fifo`; no mutant check has run on the current bench.
  Survivors 3, 4, 7, 14, 19 and 22 have no test (`doc/verification.rst`).
  The top's mutants are not in CI.
- gatesim reset_alone fails on the partition's synthesized netlist from one
  start state (P8), and the RTL fails identically from the same starts: the
  bench's reference model matches an aborted frame to a packet flushed by an
  earlier reset. The model fix is not committed yet. Since P8 the partition RTL carries txq_keep[0] to the
  MAC (b8242ea), so its pending row is removed, and keeps the sent-frame
  count only as its Gray register (8d54974); neither change has been
  through the layout flow.
- The clock generator's divider gets a known phase in the four-state check
  only because Icarus takes the else branch of an unknown condition.
- `make ci` last passed at commit 36a37e3; the top's CI placement was
  added since and run on its own (flow checks, floorplan check and early
  sign-off pass), not yet in a whole CI run. From a clean checkout the
  recipe takes about an hour, against an aim of 20 minutes.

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
| `make cts-port`, `make grt-port`, `make route-port`, `make final-port`, `make views-final-port` | the partition's clock trees, global and detailed routing, final stage and hand-off views |
| `make check-clocks-port`, `make check-vt-port` | insertion and skew per domain and mode, and the SLVT share, of the routed partition |
| `make cts-top`, `make check-clocks-top` | the top's clk_core trunk and trees, and its insertion and skew |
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
