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

**Status: not signed off.** The partition is routed to GDS through an ECO
stage on the routed database (run P10, layout at commit e3ef48f, final
stage ef69793). Its sign-off passes equivalence with the synthesized
netlist and the RTL, every gate-level run, power, IR drop, crossings,
clocks, bench, coverage and mutants, and setup and hold in rate100 and
rate50 at every corner; hold in shift mode misses by 66 ps on the scan_in
paths of three chains and stands in `signoff/pending`. Since that run the
bench sweeps the overflow cases that the pipeline model found, and its hold
run fails at both levels on a third fault of the match unit, so coverage
and mutants cannot be measured until it is fixed. The top is placed
within the plan's setup margin (runs T7 and T8) and globally routed with
no overflow at -13.9 ps (T8), but has no detailed route yet.

![Routed partition](doc/images/rsync_port_routed.png)

The routed partition of run P10, 102 x 52 um, with the MAC pins on the
south edge and the core pins on the north edge. The placed top of run T2 is
`doc/images/rsync_placed.png`.

## Targets and results

Bench figures come from `signoff run signoff/rsync.toml --only
lock,design,bench` at commit e453f4e (SIGNOFF PARTIAL: lock, design and
bench pass, 25 of 25 items), and the partition's complete run of P9, at
commit e385113, gave the same figures with its 18 bench items passing.
Layout figures name their run in `runs/runs.csv`. Figures at the top that
rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| line rate, four ports of 60-byte frames | 100.0% | 98.9% | bench `+test=workload`, e453f4e | open |
| latency at 100G | 30 ns | 24.4 ns | bench `+test=latency`, e453f4e | met on RTL |
| latency at 50G | 60 ns | 48.7 ns | bench `+test=latency`, e453f4e | met on RTL |
| bench runs passing | 12 of 12 | 11 of 12: the hold run fails its overflow sweep on a third match fault | signoff `--only bench` at both levels, 6e5ae3b (24 of 25 and 17 of 18 items) | open |
| coverage, lines and branches | 90% | top 98.8% and 98.4%, partition 100% and 100%, at the last passing bench; not measurable while the hold run fails | signoff `--only coverage` (`doc/verification.rst`), P10 sign-off | met at ef69793, open now |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | partition 29 and 17 (P9 sign-off); top 24 and 17 at RTL 1ff619d with the bench of 10a0e84 | signoff `--only mutants` (`doc/verification.rst`) | partition met, top open |
| no control output unknown after reset | none | none at either level | `tests/xcheck/run.sh`, 701fc69 and a609153 | met on RTL (see open items) |
| partition setup, clk_core, SS | -42 ps at placement, 0 at sign-off | +10.5 ps placed (P9); +16.6 ps rate100, +125.6 ps rate50, extracted | sign-off run P10 | met |
| partition hold | 0 at sign-off | +1.7 ps rate100 and rate50 (FF); -66.0 ps shift (SS, scan_in of three chains) | sign-off run P10 | open in shift |
| partition clock insertion, skew | MAC 350 ps, 80 ps; clk_core 700 ps, 100 ps | MAC 309.2 ps, 53.4 ps; clk_core 188.8 ps, 44.4 ps (SS, extracted) | `make check-clocks-port`, run P10 | met |
| partition cells | 23,000 planned, corrected to 13,000 (46,000 allowed) | 17,864 synthesized, 19,102 routed, 63.5% of the core | run P10 | within |
| top setup, placed, SS | -42 ps at placement | -10.6 ps rate100 and rate50 (a MAC port path of partition 3; clk_core -0.0 ps) | run T7, 1ff619d (T4 at a63ec8f: -49.4 ps) | met |
| top clk_core insertion and skew | 420 ps, 80 ps; 700 ps into partitions | registers 470 to 541 ps (72 ps skew), partition pins 446 to 447 ps (675 ps into partitions), SRAMs 483 to 555 ps, tree only | run T6 on the T4 placement, d896d2f | skew and partitions met, insertion open |
| top cells (synthesized) | 18,000 planned, 54,000 allowed (1.5 x 36,000) | 113,826 | flow synthesis of 33dc721 (run S1) | open |
| routing, GDS, DRC, LVS, IR, SLVT share | see `doc/spec.rst` | partition: routed, equivalence passes, IR drop 0.154% (0.7% allowed), power 5.70 mW (workload, TT), 9.4% SLVT; top: not routed | run P10 | partition met, top open |
| protocol models | pass | pass, with the pipeline model following the match RTL of 1c0337f and 9dc283c; the two earlier faults stay as counterexamples | `make model` (`doc/spec_model.rst`) | met |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst` with its chapters), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The whole RTL at full size. Eleven of the twelve runs of the sign-off
  bench pass at both levels, the partition tested where it stands in the
  top's bench, and the long-TIMEOUT run releases no packet before its
  timeout. The bench's
  reference model matches an aborted frame to the packet flushed by its own
  reset (8e4ad25), so reset_alone passes on the synthesized partition.
- Constraints for both levels in all three modes. Early sign-off passes on
  the placed partition and on the top's CI placement.
- Both levels are placed on their designed floorplans in CI, held to the
  flow checks, the floorplan check and early sign-off. The partition's
  placed slack is +10.5 ps (rate100) and +134.5 ps (rate50) at SS (P9).
- The partition is routed to GDS through a scripted ECO stage on the routed
  database and a threshold-voltage step for the last short hold paths
  (P10). Its final netlist equals the synthesized one, every bench run
  passes on it, and its clock insertion and skew, SLVT share (9.4%), IR
  drop and scan flush through all eight chains are within their targets.
  Its hand-off views (LEF, Liberty a corner, netlist, SPEF, SDC, GDS) are
  made by `make views-final-port`.

Open (each is listed in `signoff/pending` where sign-off judges it):
- Partition hold in shift mode: -66.0 ps at SS from scan_in into the first
  flop of three chains, which sits on the MAC tree behind a clock gate, and
  at FF two paths between the trees by up to 12.7 ps (P10). The flow's
  shift-mode session reads +9.0 ps on the same paths, from a different
  reference register for the scan_in budget; the reason is not found yet.
  A delay cell behind each scan_in buffer would close the scan_in paths
  and needs a new layout run.
- The pipeline model, brought to the match RTL, found two faults
  (`doc/spec_model.rst`): an overflow entry marked expired by the scan no
  longer matched its key, so that a later packet of the same predecessor
  could leave first, and an intake that stalled in the cycle its overflow
  entry was freed waited for a later scrub. Commits 1c0337f and 9dc283c fix
  both, and `make model` passes on them. The bench now sweeps both cases
  (the hold and sets runs, `doc/verification.rst`); the sets run passes on
  the fixed RTL, and the hold run still fails one trial on a third fault:
  the timeout scan marks overflow entries that expire in one tick in index
  order rather than age order, so a younger packet of a predecessor can
  leave first. The pipeline model, with one overflow entry, cannot show
  it. The RTL has no fix for it yet, and none of the fixed match RTL has
  been placed.
- The top has no routed database, GDS or hand-off views. Its trunk (T6)
  reaches the partitions in time and balances its registers to 72 ps, but
  their insertion is 541 ps against 420 ps. Flat timing has run only
  without parasitics, and the IR sum fails for want of an IR figure.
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
- The top's mutant check catches 24 of 30 mutants against the bar of 26
  (control 17 of 20, met). One survivor is shown equivalent by a SAT miter,
  four need runs beyond the bench's 40 s or inputs that the interface does
  not define, and one needs about 250 sets of a bank to time out together
  (`doc/verification.rst`). No mutant check has run since the late-flag
  change, and the top's mutants are not in CI.
- The clock generator's divider gets a known phase in the four-state check
  only because Icarus takes the else branch of an unknown condition.
- CI passed on the last landing (69e968d) in 57 minutes, against an aim of
  20 minutes.
- RTL freeze is not declared: the top is not routed and the match unit
  still needs the two fixes above.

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
