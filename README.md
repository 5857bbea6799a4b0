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

**Status: the partition is signed off on the present RTL (run P15, and
before it P13); the top is not.** Every figure below names its run and the commit it was made
at; the latest are those of P15, P13 and T20, on the RTL of ea9cab5, which
has not changed since (T20's stages from the patch stage on ran the flow
of 8a04337).
Four faults found after the last layouts are repaired in the RTL, each with
a test that fails on the RTL before the repair and passes after it:

| repair | level | commit | tests |
|---|---|---|---|
| a core reset's abort word waits until the output register takes it, so a MAC that holds `tready` low through the flush still gets it next, and the next frame stands alone | partition | 63fcdc4 | unit bench `port_flush_tb` (in CI), top run `reset_alone` |
| `txq_ready` opens only after the 15 settle cycles that follow a core reset, so every frame taken then gets its `txq_sent` | partition | 63fcdc4 | `port_flush_tb` |
| an intake whose flow-state word names its returned predecessor is released at once instead of stalling for an overflow entry | top | cc4b16b | top run `sets`; pipeline model (check C16) |
| TIMEOUT and RET_LIFE reach the core whole by a four-phase handshake, within 80 ns of a write | top | c3e01f9, 8f689b7 | the crossings check without the old static entry fails on the earlier RTL and passes now (`runs/x1_cfg_crossing.rst`); unit bench `top_regs_tb` run `limits`; top runs `hold` (TIMEOUT) and `flows` (RET_LIFE) |

The partition was rebuilt on the repaired RTL (run P13,
`runs/p13_partition_reset_repairs.rst`, flow and RTL of 63fcdc4) and
**passes the whole sign-off** (`signoff run signoff/rsync_port.toml -j 4
--record` on main at ea9cab5: SIGNOFF PASS, 26 checks passed): setup +15.4
ps at SS in rate100, hold +5.9 ps at FF, 19,334 cells, 5.70 mW, IR drop
0.164%, mutants 30 of 30 (control 18 of 20). Its own checks pass: clock
insertion and skew, SLVT share 8.1%, scan flush through all eight chains.

The top is rebuilt from synthesis on the repaired RTL and on P13 and
routed to GDS (run T20, `runs/t20_top_repairs.rst`, `make final-top`, RTL
and constraints of ea9cab5, flow of 8a04337 from the patch stage on): no
routing violation, 125,024 cells, SLVT 8.2%. A sign-off run of its
timing groups (`signoff run signoff/rsync.toml --only
parasitics,corners,slack,electrical -j 12`, main at 96ad70f,
`build/signoff/t20_slack`) passes parasitics and corners, finds no
electrical violation (the group failed only on the nine slew rows of
T17 in `signoff/pending`, which are now removed), and passes 57 of 60
slack items: setup +5.4 ps (rate100, SS), hold +6.2 ps (rate100,
FF). The three shift hold items fail, each on the four partitions'
`mac_tx_tready` pins alone (-28.4, -36.6 and -41.0 ps at SS, TT and FF),
where rate100 setup leaves only 15 ps for delay cells (see open items).
The other layout groups (`signoff run signoff/rsync.toml --only` gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, clocks, sdc, constrained, exceptions, levels
and goals, `-j 6`, main at efcad47, `build/signoff/t20_rest`) pass
structure, equivalence, rtl (7 of 7), gate-level simulation (24 of 24),
crossings, placement, macros, grid, routing, power, LVS, DRC and levels.
IR fails on VSS, 2.58% against 2.3%, along the one rail at the top of the
rows below u_port2, which the grid fed only from the partition's ends
(1.18% anywhere else). The sdc, constrained, exceptions and clocks groups
were not judged: one timing audit had not finished after 60 minutes, so
the configuration now sets patience 6. The top is not signed off on any
RTL.

Run T21 (`runs/t21_top_p15.rst`) rebuilt the top from synthesis, on the
RTL and constraints of ea9cab5, with three changes made for T20's misses:
partition P15's views and MAC latency file (below), the scan line aimed
17 ps ahead of the partitions' `clk_core` pins (16b9651, for flat timing's
shift hold inside the partitions), and a bottom grid halo of 0.5 um at
the partitions (1460a85), which puts the vias on the VSS rail below each
partition. It ran through global route at e846519 (8 threads) and from
detailed routing at b9803ef (12 threads). Detailed routing, the routed
ECO, the patch stage and the boundary stage's first three sessions ended
with no routing violation. The partitions' `scan_clk` pins now arrive
11.2 to 16.1 ps ahead of their `clk_core` pins at SS and 12.1 to 17.5 ps
at FF (T20: 18.0 to 37.5 ps after them at SS). In the boundary stage's
lists at FF (the flow's own extraction), the four `mac_tx_tready` pins
miss shift hold by 4.0 to 9.2 ps after one SLVT buffer each (-41.0 ps
at sign-off on T20), and that buffer leaves 7.0 to 9.2 ps of rate100
setup at SS, so no further cell fits there; every other listed endpoint
was met, and rate100 reads setup +0.6 ps and hold +6.5 ps after the third
session. T21 did not finish: its build folder did not survive a change
of machine while its fourth boundary session was rerouting, so it has no
final layout and no sign-off figure.

Run T22 (`runs/t22_top_scan32.rst`) builds the top again from synthesis
(`make final-top NUM_CORES=12`, main at 1b0e3fa, RTL and constraints of
ea9cab5), on P15 rebuilt from committed files, with the scan line aimed
32 ps ahead of the partitions' `clk_core` pins instead of 17 ps
(1b0e3fa): the `mac_tx_tready` shift budget counts from the top's
registers' mean, so each ps that the partitions' `scan_clk` pins come
earlier gives those pins one ps of hold at FF without costing rate100
setup. **At this commit T22 is in its first stages and the top has no
new sign-off figure: the last finished top layout is still T20** (RTL and
constraints of ea9cab5, flow of 8a04337 from its patch stage on), whose
sign-off figures are above. The top's sign-off (`signoff run
signoff/rsync.toml -j 8 --record`) and the own checks follow T22's final
stage.

P15 was rebuilt from synthesis on a new machine (`make final-port
views-final-port NUM_CORES=8`, main at d18cb3a): every final report figure
equals P15's, and `make port-mac-latency` wrote the committed MAC latency
file unchanged. Its sign-off is being run again (`signoff run
signoff/rsync_port.toml -j 3 --record --out build/signoff/rsync_port`),
for the top's levels check. A partition whose shift hold sessions also
take the `scan_clk` pin 60 ps (FF) early, so that its MAC-to-core
synchronizers would keep their hold under a scan line further ahead,
missed rate100 setup by 17.5 ps at SS in its final reports (run P16,
`runs/p16_partition_scan_early.rst`, kept as a patch outside the build)
and was not used.

Partition P15 (`runs/p14_partition_tready_margin.rst`, flow of 7125102,
final stage of 9afdf10) is the partition rebuilt from its tree stage with
a shift hold margin on `mac_tx_tready` in its hold sessions alone
(`flow/rsync_port/shift_hold.tcl`; sign-off and the views read the
constraints as before). Its final reports (final stage of 9afdf10, which
split three nets of 74 to 125 loads and routed the block again with no
violation) read rate100 setup +12.0 ps at SS, hold +4.3 ps at FF, rate50
setup +37.2 ps, shift hold +14.6 and +7.0 ps at SS and FF (P13: +15.3,
+5.8, +39.8, +16.7 and +6.2 ps). Before the split session, timed alone,
`mac_tx_tready` had gained 37.0 ps of shift hold at FF and 74.1 ps at SS.
A first sign-off run of P15, stopped after its first groups, had failed
electrical on one 125-load net whose slew rose in the ECO's reroute
(339.5 ps against 320 ps), which the split session now mends. The
sign-off run of the final layout (`signoff run signoff/rsync_port.toml -j
5 --record --out build/signoff/p15_port`, main at 0182f8b; the folder
was then renamed `build/signoff/rsync_port` for the top's levels check)
**passes the whole sign-off**: SIGNOFF PASS, 26 checks passed (6,400 s),
setup +12.1 ps at SS in rate100, hold +4.5 ps at FF, shift hold +14.6,
+13.1 and +7.0 ps at SS, TT and FF, IR drop 0.164%, 5.70 mW, mutants 30 of
30 (control 18 of 20), coverage 100% and 100%; `--record` wrote its
figures to `runs/signoff.csv`. Its views and MAC latency file (e846519)
are those that run T21 reads.

`make signoff` now runs every own check after the two sign-off runs and
fails when any of them fails; the present misses of those checks stand in
`signoff/pending` under keys without a colon (`flat_timing`,
`clocks_top`).

The last routed top, run T17 (`runs/t17_top_rebuild.rst`, flow of
79a0884, on partition P11), is on the RTL before these repairs and before
the hash mask synchronizer of run P12, and its build did not survive, so
its figures are a record only. Its complete sign-off run (`signoff run
signoff/rsync.toml -j 6`, configuration of 44d83f7) passed lock, design,
bench, coverage, gatesim (24 of 24), equiv, rtl (7 of 7), structure,
crossings, placement, grid, power and IR (estimates: the SRAM views are
typical only), LVS, DRC, parasitics, corners, slack (60 of 60: setup
+12.2 ps, hold +1.5 ps), sdc, constrained, exceptions, macros and
routing. Size and mutants were open on their pending rows. It failed:
- electrical, 44 pins over the 320 ps slew limit at SS (worst 360.0 ps
  at FF), all loads of one net of 99 loads behind a BUFx10 whose slew rose
  in the boundary stage's last reroute, after its last measurement (a
  fourth boundary session, 692320b, now splits again after that reroute);
- clocks, 14 of 27 items: the nine pending rows, clock slew at TT of
  113.1 ps at `u_regs.cfg_port_rate50[3]/CLK` (16 pins over 60 ps; the
  routed ECO now repeats such leaves, e9174b1), and port skew in rate100
  of 92.8 ps on `u_ingress.capture_user[61]` against 41.7 ps (5 of 647
  port registers);
- levels (the partition's run was not in its build folder), goals (line
  rate 98.9% against 100%) and record (no top row in `runs/signoff.csv`).

Flat timing of T17 (`make check-flat-timing`) failed on the configuration
crossing (-233.4 ps at SS), which the partition's hash mask synchronizer
(run P12) ends at the partition's input, and on shift hold inside u_port2
(-21.7 ps at SS), since its `scan_clk` branch reached the partitions late;
that branch is now built like the `clk_core` branch (a07d497). On T20,
which carries both, the crossing meets and shift hold inside the
partitions still misses (see open items). Run T18 (`runs/t18_top_band_scan.rst`)
routed the top with the floorplan that keeps every SRAM inside the core
(25b1c79) and the new scan branch, with no routing violation. T16 and T14
stay recorded in their run records.

![Routed partition](doc/images/rsync_port_routed.png)

The routed partition of run P15, 102 x 52 um, with the MAC pins on the
south edge and the core pins on the north edge.

![Routed top](doc/images/rsync_routed.png)

The routed top of run T20, 453 x 247 um: the SRAM band along the north
edge, the keep-out in the northeast corner with the three clock pins beside
it, the four partitions along the south edge and the source and register
pins on the west edge.

## Targets and results

Partition figures come from the sign-off run of P15 (`runs/signoff.csv`) unless a row names P13,
top bench figures from `signoff run signoff/rsync.toml --only
lock,design,bench,coverage` on the bench of 232a644 and the present RTL.
Layout figures name their run in `runs/runs.csv`. Figures at the top that
rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| line rate, four ports of 60-byte frames | 100.0% | 98.9% | bench `+test=workload`, P15 sign-off | open |
| latency at 100G | 30 ns | 24.4 ns measured with 60-byte successors; 28.19 ns in the specification's budget for successors of seven words or more | bench `+test=latency`, P13 sign-off; latency budget (`doc/spec.rst`) | met on RTL |
| latency at 50G | 60 ns | 48.7 ns measured with 60-byte successors; 56.37 ns in the budget for successors of seven words or more | bench `+test=latency`, P13 sign-off; latency budget | met on RTL |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | signoff `--only bench`, bench of 232a644 (top); P15 sign-off (18 of 18 items) | met |
| coverage, lines and branches | 90% | top 99.61% and 98.98%, 3 of 3 items (bench of 232a644); partition 100% and 100% | signoff `--only coverage`; P15 sign-off | met |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | partition 30 and 18 (CI at 4783f56, and on the bench of fbe35cb); top 24 and 18 on the benches of c8d4853, 73a7a5e and 61a25ce | signoff `--only mutants` (`doc/verification.rst`) | partition met, top open |
| no control output unknown after reset | none | none at either level | `tests/xcheck/run.sh` in CI | met on RTL (see open items) |
| partition setup, SS | -42 ps at placement, 0 at sign-off | +12.1 ps rate100, +37.2 ps rate50, +550.0 ps shift, extracted | P15 | met |
| partition hold | 0 at sign-off | +4.5 ps rate100 and rate50 (FF); shift +14.6, +13.1 and +7.0 ps (SS, TT, FF) | P15 | met |
| partition clock insertion, skew | MAC 350 ps, 80 ps; clk_core 700 ps, 100 ps | MAC 333.1 ps, 33.8 ps; clk_core 225.5 ps, 23.4 ps (SS, extracted wires read back) | `make check-clocks-port` on P15 (main at 4fe5a06) | met |
| partition cells | 23,000 planned, corrected to 13,000 (46,000 allowed) | 17,863 synthesized (2,617.5 um2), 19,334 routed, 64.0% of the core | P13 | within |
| partition power, IR, SLVT | 0.7% IR | 5.70 mW (workload, TT), IR 0.164%, SLVT 8.1% of 19,339 cells (`make check-vt-port`) | P15 | met |
| top setup and hold | -42 ps at placement, 0 at sign-off | T20 (present RTL) at sign-off: setup +5.4 ps (rate100, SS), hold +6.2 ps (rate100, FF), 57 of 60 items; shift hold -41.0 ps at FF, -36.6 at TT, -28.4 at SS, on the four `mac_tx_tready` pins alone. T17 (earlier RTL): 60 of 60 | T20 timing groups (`build/signoff/t20_slack`), T17 sign-off | open |
| top clk_core insertion and skew | 420 ps, 80 ps; 700 ps into partitions | registers 460.9 to 546.9 ps (86.0 ps skew), 644.4 ps into partitions in rate100, 785.6 ps in rate50, with the partition's insertion taken as 226 ps (P13); hclk skew 101.5 ps, scan_clk skew 124.7 ps (tree stage, SS) | run T20, `scripts/clock_report_top.tcl` | open |
| top SLVT share | 28% of cells | 8.2% of 125,024 cells | `make check-vt-top` on T20 | met |
| top cells | 18,000 planned, 54,000 allowed (1.5 x 36,000) | 115,523 synthesized (T20); 104,860 cells in sign-off's count on T17, buffers and ties aside | T20 synthesis, T17 sign-off size check | open |
| top routing, GDS, DRC, LVS, IR | see `doc/spec.rst` | T20 at sign-off (`build/signoff/t20_rest`): routing, grid, LVS and DRC (3 of 3) pass; IR drop 2.58% on VSS against 2.3% and 1.30% on VDD (estimates: the SRAM views are typical only); the flow's own drop analysis had read 1.80% and 0.70%. T17: equivalence, LVS, grid, DRC (its 3 items) passed at sign-off; IR drop 2.22% on VSS and 1.29% on VDD (workload at TT; estimates, since the SRAM views are typical only) | runs T20 and T17 | open (IR on T20) |
| protocol models | pass | pass, with the pipeline model following the match RTL of 1c0337f and 9dc283c | `make model` (`doc/spec_model.rst`) | met |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst` with its chapters), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The whole RTL at full size, with the four repairs listed under Status.
  All twelve runs of the bench pass at both levels, the partition tested
  where it stands in the top's bench (bench of 232a644: 25 of 25 items,
  coverage 3 of 3, lines 99.61% and branches 98.98%), and the unit benches pass (`tests/unit/run_port.sh`,
  `run_top.sh`, `run_match.sh`). The overflow timeout scan marks the
  oldest waiting entry (869743d), so that overflow timeouts of one tick
  leave in age order; the hold run's sweep and its chains of up to ten
  entries timing out together fail on the earlier index-order scan and
  pass now.
- Constraints for both levels in all three modes. Early sign-off passes on
  the placed partition and on the top's CI placement.
- Both levels are placed on their designed floorplans in CI, held to the
  flow checks, the floorplan check and early sign-off.
- The partition: routed to GDS through a scripted ECO stage on the routed
  database and a threshold-voltage step, and signed off on the RTL of its
  time (P11), and again on the present RTL (P13, and P15 with the shift
  hold margin on `mac_tx_tready`, each SIGNOFF PASS). The flow's
  timing sessions read flop libraries whose clock gates pass the clock in
  every mode, as sign-off does, and repair shift hold one corner a session;
  that closed the shift-mode hold miss of P10 (-66.0 ps). Its own checks
  pass: clock insertion and skew, SLVT share, scan flush through all eight
  chains. Its hand-off views (LEF, Liberty a corner with arcs against every
  clock pin, netlist, SPEF, SDC, GDS) are made by `make views-final-port`.
- Electrical on T17 failed with 44 pins over the 320 ps slew limit at SS,
  all on one net whose slew rose in the boundary stage's last reroute. On
  T20 the electrical group finds no violation, so its nine pending rows
  are removed (`signoff run --only parasitics,corners,slack,electrical`,
  `build/signoff/t20_slack`).

Open (each is listed in `signoff/pending` where sign-off judges it):
- The top's sign-off: T20 is judged in two partial runs (timing groups,
  and the other layout groups) with the misses below. T21 did not
  finish; T22 (above) was in its first stages at this commit, and neither
  its sign-off nor its own checks have run.
- The boundary stage lists no hold after its third session, whose splits
  and reroute took rate100 hold in the flow's own two-corner timing from
  +3.6 to -7.5 ps on T20; sign-off reads +6.2 ps at FF there.
- Shift hold at the partitions' `mac_tx_tready` pins: -41.0 ps at FF
  at sign-off on T20, -28.4 ps at SS (pending rows
  `rsync:slack:hold/shift/*`). The pin's branch to the partition's data
  clock gate's enable sets its rate100 setup arc and its short branches
  to the output registers set its hold arc, so delay at the top delays
  both. Partition P15 puts the hold delay on the short branches alone
  (about 37 ps more at FF and 74 ps at SS, timed alone), and the pin's
  rate100 setup arc grew by about 26 ps with it (57.6 ps of setup timed
  alone, 84.0 on P13). On T21 the boundary stage's lists at FF read
  -4.0 to -9.2 ps with one SLVT buffer on each pin, which leaves 7.0 to
  9.2 ps of rate100 setup at SS: the top gained the 37 ps, and still
  lacks about 13 ps at FF that no delay cell at the top can give within
  rate100 setup. The shift budgets count from the top's `scan_clk`
  registers' mean (`constraints/rsync.sdc`, MAC interfaces), so a
  partition `scan_clk` pin that arrives earlier gives this pin more hold
  without touching rate100; how far it can go is bounded by shift hold
  inside the partitions from MAC-side to core-side registers: timed alone
  at FF on P15's tree stage, its MAC-to-core Gray pointer synchronizers
  keep 39.8 ps against an early pin. T22 aims the pins 32 ps ahead, for
  the pins that sign-off judges, and flat timing is expected to read those
  synchronizers short once the derates of the two branches (about 29 ps
  on T20) are added; P16 tried to cover an early pin inside the partition
  and missed rate100 setup. Sign-off has not judged T22.
- Flat timing of T20 (`scripts/flat_timing.sh` with P13, the top's SPEF
  from `build/signoff/t20_slack` and the partition's from its sign-off,
  `build/checks/flat_t20`; pending row `flat_timing`) fails in two
  places. In shift a path inside u_port1 from a core-side to a MAC-side
  register misses hold by 40.8 ps at FF and 32.6 ps at SS; the top's
  `scan_clk` reaches that partition's `scan_clk` pin 22.2 ps (FF) after its
  `clk_core` pin. The `mac_tx_tready` paths miss shift hold by 7.0 to
  14.6 ps at FF (-41.0 ps through the views at sign-off). Rate100 setup is
  -1.2 ps at SS from the release unit into u_port2's transmit FIFO. The
  configuration crossing of T17 (-233.4 ps) now meets, behind the
  partition's hash mask synchronizer. `doc/checks.rst`, flat timing of
  the routed levels. Timed alone (P13), the partition keeps 6.2 ps of
  shift hold at FF against a late `scan_clk` pin and about 40 ps against
  an early one; T21 aimed the scan line 17 ps ahead of the `clk_core` pins
  (16b9651) and T22 aims it 32 ps ahead (1b0e3fa), which moves the flat
  miss from the core-to-MAC registers toward the MAC-to-core
  synchronizers.
- IR drop on T20 at sign-off: VSS 2.58% (18 mV) against 2.3% (pending row
  `rsync:ir:drop/VSS`), along the rail at the top of the twelve rows below
  u_port2, where the core's M5 straps stopped one rail short under the
  partition grid's 1.0 um halo; 1.18% anywhere else. The halo below the
  partitions is 0.5 um since 1460a85, for the next top run.
- The sdc, constrained, exceptions and clocks groups were not judged on
  T20 (a timing audit timed out at 60 minutes beside other runs); patience
  is now 6. The clocks rows in `signoff/pending` are still T14's.
- The bench checks a TIMEOUT change on waiting packets (run `hold`) and a
  RET_LIFE change, shortened and lengthened, on live records and flow words
  (run `flows`; it fails on a scratch copy of the core that keeps the old
  life for older records). No run takes a packet or judges a record within
  80 ns of a TIMEOUT or RET_LIFE write, changes RET_LIFE in rate50, or
  raises it while a dead record is not yet cleared.
- The clocks group fails on T17 as listed above. On T14
  (`build/signoff/t14_clocks2`) 18 of 27 items passed: 26 hclk fabric clock leaves were over 60 ps at TT
  (74.2 ps, leaves alone on the tree repair's max_length buffers, which the
  routed ECO now repeats, e9174b1), and in rate50 and shift the clk_core
  registers are the clock generator's 16 alone, whose mean sits 133.3 ps
  below `src_phase` at SS, since the routed ECO sets the source phase
  line to the rate100 mean of the whole tree; the root mux's and
  divider's registers stay at the port. Raising the clock generator's
  mean from the late line would break setup to `seed_load` and the
  partitions' `rst_core_n` (`doc/spec.rst`, clock distribution), so those
  six port-skew rows stay open.
- Register insertion at the top (pending row `clocks_top`) is 546.9 ps
  against 420 ps, register skew 86.0 ps and hclk skew 101.5 ps against
  80 ps, the partitions' clk_core_div2 in rate50 arrives 785.6 ps into them
  against 700 ps, and scan_clk register skew in shift is 124.7 ps (tree
  stage of T20 at SS, the partition's own insertion taken as 226 ps (P13); 536.9,
  84.6, 105.3 and 746.0 ps on T10).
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
  99.6% of lines and 99.0% of branches), again with the RTL and bench
  of 73a7a5e, and again with those of 61a25ce, whose flows run changes
  RET_LIFE under live records (`signoff run signoff/rsync.toml --only
  mutants -j 3`, 2,590 s), the same six surviving each time. One survivor is shown equivalent,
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

The RTL was frozen at 869743d. Since then an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.
Both levels were routed to GDS and through sign-off on that RTL: the
partition completely (P11), the top in one complete run (T17). Changes
since then, each with its reason in its commit: the partition's hash mask
enters a synchronizer (ca352b3, run P12, for the flat timing report), and
the four repairs listed under Status (63fcdc4, cc4b16b, c3e01f9,
8f689b7), each for a failing case. The outlines follow from the starting
utilizations:

| level | synthesized standard cells | starting utilization | die (width x height) | die area |
|---|---|---|---|---|
| rsync_port | 2,617.5 um2 (P13) | 58% of the core | 102.176 x 52.168 um | 5,330.3 um2 |
| rsync | 15,780.6 um2 (T17 synthesis, word names kept), with 20,412.8 um2 of SRAM and 21,321.3 um2 of partitions in their LEF outlines | 52.97% of the core less the keep-out (core 450.738 x 245.160 um) | 452.898 x 247.320 um | 112,011 um2 |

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
| `make ci` | the CI checks: both levels through global placement with their flow checks, sign-off lock, design, bench and coverage at both levels and mutants at the partition, the partition's unit benches (`tests/unit/run_port.sh`), the four-state check, the floorplan checks, early sign-off at both levels |
| `make check-scan-port`, `make check-scan-top`, `make check-flat-timing`, `make check-ir` | the own checks of `doc/checks.rst` |
| `make place-port`, `make place-top` | the flow through placement of each level |
| `make cts-port`, `make grt-port`, `make route-port`, `make eco-port`, `make final-port`, `make views-final-port` | the partition's clock trees, global and detailed routing, the ECO on the routed database, final stage and hand-off views |
| `make check-clocks-port`, `make check-vt-port`, `make check-vt-top` | insertion and skew per domain and mode, and the SLVT share, of the routed partition; the SLVT share of the routed top |
| `make cts-top`, `make grt-top`, `make route-top`, `make eco-top`, `make patch-top`, `make boundary-top`, `make final-top`, `make check-clocks-top` | the top's clk_core trunk and trees, global and detailed routing, the ECO on the routed database with its reroute, the patch of the last misses on the rerouted database, the boundary stage against the partition views and MAC budgets, final stage and GDS, and its insertion and skew |
| `make port-mac-latency` | the partition's MAC clock latency behind its clock pins for the top's MAC budgets (`constraints/rsync_port_mac_latency.tcl`, committed) |
| `tests/xcheck/run.sh` | the four-state check of both levels in Icarus |
| `make model` | the two Murphi models (about 12 minutes) |
| `make bench` | the top-level bench with Verilator |
| `make signoff` | both levels built to GDS, both sign-off runs, then every own check (scan at both levels with its fault cases, flat timing, IR sum with its fault cases, clocks and SLVT share at both levels, the four-state check); it fails when a sign-off run or any own check fails |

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
