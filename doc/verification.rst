Top-level verification
======================

The top-level testbench ``rsync_tb`` drives ``rsync`` through its ports only,
as ``dut``, with no parameter override and no reference into the design. It
is written from the interface specification, the requirements and the design
review, not from the RTL. Its scoreboard is the transaction-level reference
model in the package ``rsync_model``, which predicts for every source packet
whether it is released, when at the earliest and at the latest, on which
port, with which bytes, and which other packets must leave before it. Every
packet must leave exactly once, whole, on its egress port, or be accounted
for by a rule that drops it.

The bench is three files: ``tb/rsync_model.sv`` (the model and the
signature), ``tb/rsync_tb_frames.sv`` (frame builder and the rewrites of a
device under test) and ``tb/rsync_tb.sv`` (clocks, agents, checks and runs).
``tests/bench/run.sh`` builds it with Verilator in ``build/bench/`` (or in
``BENCH_BUILD``) and runs each run. The sign-off bench check uses the same files and runs.

Stimulus and agents
-------------------

Every clock runs at its specified period from a random start phase:
clk_core from ``+period_ns``, clk_mac100_N at 1.28 ns, clk_mac50_N at
2.56 ns, hclk at 4.0 ns, and scan_clk at 10 ns in the runs that need it
(test_mode and scan_en stay low). Bench inputs change on falling edges and
design outputs are sampled on falling edges. This keeps the bench free of
races with the design's derived clock roots, in RTL and in netlists.

- The source agent sends 64-byte beats and follows ``src_phase``, so it
  moves only on root edges in rate50. ``src_tuser`` is valid on the last
  beat only. The other beats carry random ``src_tuser``, and bytes beyond
  ``src_tkeep`` are random, so a design that reads them fails.
- A MAC receive agent a port sends frames word by word, with optional random
  gaps, and ``tuser`` on the last word for errored frames. The return that a
  frame causes is taken at the word that holds its last header-vector byte.
- A MAC transmit agent a port collects frames and sets ``tready`` always,
  at random, or by a wire model at line rate (below).
- The loopback of a port stands in for the device under test. It returns
  every frame sent on a port at the pair's other port after 120 ns, with
  TTL or hop limit decremented, checksums changed and, on ports 2 and 3,
  addresses and ports rewritten as by NAT. The hash masks of the receiving
  ports cover the rewritten fields.
- The traffic generator offers each port a share of line rate. A packet for
  port P names as its predecessor a packet that has just left the pair's
  other port, so that it usually waits for that packet's return. Without
  such a packet it starts a new flow with no predecessor.
- An AHB-Lite master issues single and back-to-back transfers.

Reference model
---------------

The model computes the signature as the specification defines it: the
52-byte field vector with up to two VLAN tags skipped, fields missing from
the frame read as zero, and CRC-32C. The bench checks the CRC against
"123456789" (0xE3069283) and against a changed input before every run.

The model processes events as the bench sees them: a packet's last beat at
the source (intake), a return's header word at a MAC, time. The design sees
them a little later, through its pipelines. We bound that delay with the
allowances below, taken at two to three times the specification's latency
budget. The intake allowance is larger because intake operations queue in
front of the table at full load, which the specification does not bound. Wherever two events fall within these windows, the model accepts
every outcome that some order of the two gives, and nothing else.

.. list-table::
   :header-rows: 1

   * - allowance
     - rate100
     - rate50
     - from
   * - intake to the table bank
     - 100 ns
     - 200 ns
     - last beat at the source
   * - return to the table bank
     - 60 ns
     - 120 ns
     - header word at the MAC
   * - decision to release
     - 20 ns
     - 40 ns
     - table bank
   * - release to first word at an idle MAC
     - 60 ns
     - 120 ns
     - release
   * - core reset to every MAC side
     - 40 ns
     - 80 ns
     - rst_core_n low

For each packet the model keeps its causes of release (at once, by a record
or flow-state word, by a return, by its timeout) and the window in which the
release falls. It keeps the expected table set by set with four ways,
waiting entries ahead of returned records, the oldest returned record pushed
out by a waiting insert, 16 overflow entries and the stall of intake when
they are full, and returned records dropped for a set of four waiting
entries. An intake held behind a stalled one goes as soon as the stall ends
when live evidence releases it, since it then needs no entry. Records and
flow-state words live for RET_LIFE and are gone by RET_LIFE + 2 us, timed
from their own return or release. A waiting packet may leave no earlier than
TIMEOUT after its first beat and must be released by TIMEOUT + 2 us. When
TIMEOUT is written, the model holds packets already waiting to either value
for 80 ns and to the new one after that. RET_LIFE is handled the same way for
the records and flow-state words already written, so a shorter value ends
their life early and a longer one extends it. One that may have died before
the new value applies is never again taken as surely live.

On every frame at a MAC the model checks:

- its bytes equal one source packet's, on that packet's egress port, and the
  packet was not sent before;
- the packet could have been released by then (no early release, no timeout
  before TIMEOUT);
- no packet of the same port that was surely released earlier is still
  queued, packets released at intake leave in intake order, and packets
  released by one return leave in intake order;
- no older packet of the same port that names the same predecessor is still
  held or queued, whatever released either of them (rule 2 keeps the packets
  of one predecessor in intake order, and rule 5 their timeouts);
- with pacing on, the frame's start against the port's replay clock, which
  the first frame after enabling or after a MAC reset loads, including the
  late flag after a hold of more than 2^16 ticks.

A released packet that has not left while its port stood idle and ready for
more than the allowances is a failure, and so is any packet not accounted
for at the end of a run. Counters are read and compared with the model's
counts, as a range where an event fell inside a window.

Checks that run all the time
----------------------------

- AXI4-Stream at every MAC transmit side: ``tvalid`` stays high from the
  first word to ``tlast``, a word does not change while ``tready`` is low,
  ``tkeep`` is all ones on every word but the last and contiguous from byte 0
  on the last.
- Frames are whole: a frame that starts anywhere but at a packet's first byte
  matches no packet and fails (headless or merged frames).
- An aborted frame (``tuser`` on the last word) is accepted only right after
  a core reset, or in the cycle after the MAC takes a word that it held with
  ``tready`` low through the reset, and its words must be the start of a
  packet caught by it.
  Every IPv4 packet of a port has the same first 16 bytes, so the model
  matches such a frame, and a frame cut by a MAC reset, to a packet flushed by
  an earlier core reset only when no packet of the current reset or epoch has
  its words. An aborted frame matched that way fails as outside its reset.
- No output of a MAC side moves except on a rising edge of the clock
  selected for that port, and two such moves are never closer than half a
  clk_mac100 period (a mux output pulse shorter than its faster input's half
  period). Moves at the bench's own input changes are allowed for
  combinational ready paths.
- ``src_tready`` moves only on core root edges, ``src_phase`` is high in
  every cycle in rate100 and alternates in rate50.
- While a reset has been low for a few cycles, ``src_tready`` or that port's
  ``macN_rx_tready`` is low and ``macN_tx_tvalid`` is low.
- ``ahb_hresp`` is never high.
- A watchdog ends every run that outlives its time.

Measurements
------------

Line rate uses a wire model of each MAC. A frame of L bytes occupies
(max(L, 60) + 24) byte times of 0.08 ns at 100G and 0.16 ns at 50G. The MAC
takes a frame's first word once its wire is free within one clock cycle, so
it takes words no faster than line rate. The generator offers 5% above line
rate (8% for mixed sizes) so that a backlog builds. Over a window of frames
in steady state the figure is the wire time of the frames in the window over
the span of their wire start times, for the lowest port. A design that keeps
every wire busy reads exactly 100.0, and one that leaves gaps reads less.
The figure is rounded down to one decimal.

Latency runs one trial at a time on each pair, the two pairs 45 ns apart. A
successor of 60 bytes (four words) waits in the table with its egress port
idle. Since a frame starts at its last word or at DEPTH - 6 readable words,
the run measures short successors only. A successor of seven words or more
starts three core cycles later, which the specification's latency budget
counts (28.19 ns and 56.37 ns at depth 13). The predecessor's
frame then arrives at port A, and the latency is from the rising edge that
takes its header word to the rising edge that takes the successor's first
word at port B, B being A or its pair. Before every trial the clocks of both
ports get a random extra low phase, so the phases of the MAC, core and the
other MAC clock vary from trial to trial. Of 64 trials in each mode, one in
eight has a long predecessor (700 or 1,514 bytes). The figure is the worst
trial, rounded up. The trials start once the first packet after reset has
left and 1 us has passed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 18 46 22

   * - run
     - plusargs
     - what it covers
     - review rows
   * - workload
     - ``+test=workload``
     - Four ports of 60-byte frames at 105% of line rate for 480 frames a
       port, normal matching through the loopback, TTL and NAT rewrites
       with hash masks on ports 2 and 3. Prints ``line_rate_pct``, which the
       sign-off goal judges (the run itself does not fail on it). Runs
       clk_core at its period throughout, and gives the activity for power.
     - R3
   * - sizes
     - ``+test=sizes``
     - 65-byte frames at line rate, then mixed sizes from 60 to 1,518 bytes
       with IPv6, VLAN and non-IP frames, all without predecessors so that
       the data path alone sets the rate. Fails below 100.0% of line rate.
     - R3, S5
   * - latency
     - ``+test=latency``
     - 64 trials in rate100 and 64 in rate50, long predecessors included,
       60-byte successors. Prints ``latency_100g_ns`` and ``latency_50g_ns``. Fails if a long
       predecessor adds more than 10 ns (20 ns at 50G).
     - R11
   * - rate_switch
     - ``+test=rate_switch``
     - Bursts in rate100, rate50, rate100, rate50 and rate100, with packets
       held across every switch and released after it. STATUS within 2 us,
       no packet lost, MAC outputs on the selected clock, src_phase.
     - R6
   * - reset_alone
     - ``+test=reset_alone``
     - rst_hclk_n alone in traffic in both modes (configuration kept, rate
       kept, AHB access in the first cycle after it). Each rst_macN_n alone in
       traffic. A MAC reset at every word of a ten-word frame, and inside a
       received frame whose tail would give the signatures of waiting packets
       if parsed. rst_core_n at words 0 to 5 of a frame leaving a MAC while a
       source packet is cut, and in traffic. rst_core_n while the MAC holds
       ``tready`` low with a word of a 1,500-byte frame presented after its first
       160 bytes, raised
       100 ns after the reset and inside it: the held word stays as it was,
       the abort word follows it in the next cycle, and the next packet,
       released while ``tready`` is low, leaves as a frame of its own. A core
       reset and then a MAC reset inside one received frame, which is held
       between the two, and
       a MAC reset after returns that CLEAR.TABLES has forgotten, whose
       successors must keep waiting. Source and MAC accesses stand in the
       first cycle after each reset.
     - R7, R8, S3
   * - reset_all
     - ``+test=reset_all +verilator+rand+reset+2``
     - Every reset together at exactly 32 hclk cycles, from a random start
       and in rate50 (configuration back to reset values, rate back to 100G),
       then at 0 to 11 core cycles after a return's header word while a frame
       crosses to a MAC. Registers read their reset values afterwards (all
       of them after offsets 0, 5, 10 and 11, CTRL and TIMEOUT after the
       others) and traffic works.
     - R12
   * - hold
     - ``+test=hold``
     - Timeouts (TIMEOUT 2 us), eight successors of one return in intake
       order, 160 returns against their successors' intake from 24 ns before
       to 24 ns after (at least three within 1 ns), 120 returns against a
       fifth successor that goes to an overflow entry last written with
       another key (0.2 ns steps), RET_LIFE expiry, returns across the
       timeout of five overflow entries of their key (18 trials, below),
       six rounds of chains that fill the overflow and time out with no
       return (below), a second hit in one flow followed by late
       successors of the first, 15 us of timeouts in rate50 with about
       400 entries waiting in bank 0 (below), and TIMEOUT written from 10 to
       2 us and from 2 to 5 us while six packets wait. Each of the six must
       leave between the new TIMEOUT and the new TIMEOUT + 2 us after its
       intake, and TIMEOUTS must rise by six.
     - R1, R2, S2
   * - sets
     - ``+test=sets``
     - A returned record dropped for a set of four waiting entries, the
       oldest record pushed out by a waiting insert, 20 successors of one
       predecessor with four of another that never returns while the other
       pair holds line rate, and 60 successors of one predecessor that stall
       the source until the return. Then a return that lands as its
       successors time out (6 of them, and 60 with the overflow full), after
       which later successors must find its record and leave at once. Then
       an intake without evidence that stalls as the release of the entry it
       waits for leaves, with a packet that its flow word releases held
       behind it (30 trials, and four in which OVF_STALLS must rise by one,
       below). Last, with RET_LIFE 5 us, a packet whose flow word
       names its predecessor 1.4 us after a return wrote it, while its set
       holds four waiting entries and every overflow entry is in use, alone
       and behind an older packet of another flow waiting on that predecessor
       in an overflow entry: released at once after the older packet, RELEASED
       up by one or two, OVF_STALLS unchanged.
     - R1
   * - flows
     - ``+test=flows``
     - A capture in each table bank replayed 16 times within RET_LIFE
       (20 us) with the request's record pushed out, so that the flow-state
       word alone releases each response at once, the replays stepping
       through the four core clock phases. Then, with RET_LIFE 2 us, after
       CLEAR.TABLES and after RET_LIFE + 2 us the response waits for its
       request again, and 1 us later the word that this release wrote
       releases the next replay at once. CLEAR.TABLES forgets a record.
       Then RET_LIFE is written under live records and flow words. A record
       and a flow word written under 20 us are cut to 1 us, and 3.5 us after
       the write a packet naming the record waits for its timeout while the
       replayed response waits for its request's return (RELEASED up by
       two, TIMEOUTS by one). A record and a flow word written under 2 us,
       the request's record pushed out by four waiting fillers, are raised
       to 20 us, and 5.5 us after the write both release at once (RELEASED
       up by two, TIMEOUTS unchanged, each out within 500 ns of its
       intake). Last, a flow word in each flow bank and its record die, are
       cleared by their scrubbers, and stay gone when RET_LIFE is raised to
       1,023 us 20 us later.
     - S1
   * - pacing
     - ``+test=pacing``
     - Start times against capture times, frames released out of capture
       order (a waiting frame between free ones), the replay clock reloaded by
       a MAC reset, pacing off.
     - R5
   * - registers
     - ``+test=registers``
     - Reset values, field widths, read-only and unlisted addresses, byte and
       halfword writes ignored, narrow reads whole, unselected and idle
       transfers, a read right after a write, CLEAR busy and a CLEAR written
       while one is busy, every counter after errored frames, timeouts and
       packets over 1,536 bytes.
     - 
   * - traffic
     - ``+test=traffic``
     - Random backpressure on every MAC transmit side, gaps on the source
       and every MAC receive side, mixed sizes. Signatures of 13 header kinds
       on each port under four different masks, changes in masked and
       rewritten fields, non-IP frames, errored frames.
     - 

The late-frame hold (S4) is in the pacing run behind ``+late_hold``. Four
packets of port 3 wait in rate50 for returns that come 673.5 us after their
intakes, so each is late when released, and their capture times fall due only
8 us after release. Each must leave at once. The intakes are 64 ticks of the
table's time base (1/24 us) apart, so that at least one release falls inside
each half of the 256-tick cycle of bit 7 of the late limit, with at least 32
ticks to spare. Every MAC clock and hclk stop during the hold, and pacing is
off until they run again, when a free packet loads the replay clock. The hold
takes about 16 s of processor time, so it is run by ``tests/bench/run.sh
late_hold`` and not in the sign-off list, whose runs must stay under 40 s
together.

Overflow entries at their timeout and at a stall
------------------------------------------------

Two sweeps aim at the overflow entries where their release meets other
operations in the same few cycles, and a third phase lets full chains of
overflow entries time out alone. The timeout sweep failed on the RTL of
0ceeb18 and kept failing one trial until the timeout scan took the oldest
waiting entry in place of stepping through the indices (869743d).

The hold run sends, in each of 18 trials, four successors of a return that
is held back, which fill a set of their own, and 200 ns later five more,
which wait in overflow entries and time out in one tick. The table marks an
expired overflow entry at a time and releases it through a scrub of its set,
so the five leave over about 30 core cycles. The return comes at offsets from
38 ns to 12.5 ns before the nominal timeout (TIMEOUT + 250 ns after the
first of the five), in 1.5 ns steps, so that it reaches the table bank
across those 30 cycles, and one more successor follows 12 ns behind it. The
five and the follower leave on one port. Trials start 15 ticks of the time
base (625 ns) apart, so each meets the ticks in the same phase. The check is
the model's order check above: a packet of the key must not leave while an
older one of the key is held or queued, which rules 2 and 5 require whether
the return releases the older packets as hits or their timeouts do.

The hold run then fills the overflow with chains that time out with no
return. Each of six rounds sends four successors of each of its keys, which
fill a set of their own, and then one chain of overflow entries for each key,
so that the chains of a round take all 16 entries of rule 6 and are taken
within a tick or two. The chain lengths of the rounds are 5, 5 and 6; 2, 5, 5
and 4; 3, 6 and 7; 1, 7 and 8; 4, 5 and 7; and 6 and 10. Entries are taken
lowest free first, so chains of five or more start at 11 different entries.
Every packet leaves by its timeout, and the model's order check holds each
key's packets to intake order (rule 5). A table that marks expired entries
in index order from a moving pointer releases a chain out of order whenever
the pointer stands past the chain's first entry when the chain expires.
With the overflow module of the RTL before 869743d, whose scan stepped
through the indices, four of the six rounds fail (22 order errors, in chains
starting at entries 10, 7, 3 and 0), besides the one trial of the sweep above
(2 errors). On the RTL of 869743d every round passes.

The hold run ends with timeouts across long sweeps of the fast scrubber. In
rate50 with TIMEOUT 3 us, four successors of returns that never come reach
bank 0 every 40 ns for 15 us, together with one unrelated return of the
bank. About 400 entries then wait in some 200 sets of the bank, so a sweep
over the sets that hold waiting entries takes about a microsecond, and
inserts and returns keep the bank busy in about two cycles of three. Every
packet must leave by TIMEOUT + 2 us, and the intakes that find their set and
every overflow entry in use stall and are counted in OVF_STALLS.

The sets run holds 19 successors of one predecessor in a set of bank 0 and
15 overflow entries, and four in a set of bank 1. Each trial puts a
successor of a key of the bank 1 set into the last overflow entry and sends
that key's return, which frees the entry when its release leaves. A
successor of another key of the bank 1 set, which has not returned, then
arrives at offsets from 3 ns before to 14.4 ns after the return frame
starts, in 0.6 ns steps. It has no evidence, so it needs an overflow entry
and stalls while all 16 are in use. A packet of flow 640 follows it at once.
Its flow word names its predecessor, but rule 6 holds it behind the stalled
intake. The bound on its release comes from the chapter Expected-packet
table and flow state: a stalled intake is issued again once an overflow
entry is freed (Stall and replay), and an intake held in its ring commits
within 16 cycles once the cause is gone (Unit bench). The follower must
therefore start at its MAC within 16 core cycles and two MAC cycles (15.9 ns
at 100G) of the freed packet's first word. Where the stalled intake arrives
after the entry is free, the follower is held to its own unstalled latency
instead, which the first four trials measure by sending both 200 ns after
the return, with OVF_STALLS unchanged. In the last four trials both arrive
300 ns before the return. Each of these must raise OVF_STALLS by exactly
one, and the follower must not start before the return frame. After each
trial the stalled packet's own predecessor returns, which releases it and
frees its entry for the next trial. On the RTL of f2a479d, 16 of the 30
sweep trials stall, no follower starts late, the unstalled latency is
19.5 ns and each of the four certain stalls counts once.

Readings of the specification
-----------------------------

Where the interface specification leaves a point open, the bench takes the
reading below.

- Bits outside a register's fields read zero.
- OVF_STALLS counts an intake operation once, however long it stalls.
- TX_DROPPED counts every frame lost to a MAC reset of its port, the frame
  cut at the interface and any frame dropped from the queue.
- A frame of a port is lost to a MAC reset only if it was released before the
  reset reached the core. A received frame is cut by a MAC reset if any of
  its words were taken while the reset was low, and then gives no return.
- A return whose header word was taken less than the return allowance before
  a MAC reset may be lost.
- A frame received while rst_core_n is low may or may not be counted.
- A returned record or flow-state word that has died (RET_LIFE + 2 us) and
  that its scrubber has cleared since stays gone when RET_LIFE is raised
  later. The scrubbers clear a dead word within one sweep of at most 18,176
  core cycles and a dead record within 256 x 66 cycles (Expected-packet table
  and flow state, Time base and Scrubbers), so 20 us after the release in
  rate100 with RET_LIFE 2 us. Before that, a raise may bring either back.
- Timeouts are measured from the packet's first beat for the earliest release
  and from its last beat for the latest.
- The source may take a few more packets after an intake operation stalls,
  but it must stop.
- An intake that a record or flow word releases at once takes no overflow
  entry, so it neither stalls nor counts in OVF_STALLS while every overflow
  entry is in use, and it counts in RELEASED. An entry that a return frees
  may still be in use for an intake without such evidence that reaches the
  table within the return and release allowances after that return, and
  OVF_STALLS may count that intake or not.
- An entry whose packet has passed TIMEOUT since its first beat may already
  be free, since the design may release it at any time up to TIMEOUT + 2 us.
  An intake counts as surely stalled only while no waiting entry of its set
  and no overflow entry can have timed out by the time the intake reaches the
  table.
- The hash masks are not applied to frames that are neither IPv4 nor IPv6 in
  any run, because the specification gives the masks only for IP fields.

Not covered here
----------------

- Scan shift and the clock-mux bench are separate scripts. Netlist runs are
  the sign-off gatesim check. The four-state check is described below.
- A record inserted into a set of four returned records is taken to replace
  the oldest one. Only the workload reaches that case, and no check there
  depends on it.

Four-state check after reset
----------------------------

``tests/xcheck/run.sh`` simulates both levels in Icarus, where every register
and memory word starts unknown, and fails if a control output is unknown once
every clock has run the reset's minimum length (32 hclk cycles, 128 ns).

- The top bench ``tests/xcheck/top_xcheck_tb.sv`` holds every reset low for
  132 ns with all eleven clocks running, then releases them together. From the
  end of that reset it samples every 0.37 ns, through 3 us of idle, reads of
  ID, CTRL, RX_FRAMES0 and RELEASED (which must read their reset values), a
  switch to rate50 and back, and a core reset alone. At the end src_tready and
  every macN_rx_tready must be high.
- Sampled at the top: src_tready, src_phase, ahb_hreadyout, ahb_hresp,
  macN_rx_tready, macN_tx_tvalid, macN_tx_tkeep, macN_tx_tlast, macN_tx_tuser
  and scan_out. Sampled at each of the four partitions, by hierarchical name:
  desc_valid, desc_status, txq_ready, txq_drop, txq_sent and txq_cut.
- The partition alone runs ``tests/unit/port_xcheck_tb.sv``, with both resets
  low for 128 ns, in rate100 and in rate50.

Icarus cannot read variable selects of packed arrays inside procedures, which
``rsync``, ``rsync_buffer``, ``rsync_ingress``, ``rsync_ingress_alloc``,
``rsync_match``, ``rsync_match_batch``, ``rsync_match_overflow`` and
``rsync_release`` use. The script elaborates those eight modules with Yosys (read_slang and proc) into
word-level Verilog and keeps every other module, the partitions, the clock
generator and the registers among them, as black boxes that Icarus reads from
their RTL. In the elaborated modules an if statement becomes a multiplexer,
which passes an unknown condition on where the RTL would take the else branch,
so those modules are judged a little more strictly than their RTL.

The check is seen to fail on every run of the script. For each level it
builds a copy of the bench that forces one register unknown for 50 ns after
the core reset ends (``u_ingress.ready_registered`` at the top, which drives
src_tready, and ``u_desc_cdc.rx_ready`` in the partition, which drives
mac_rx_tready), and the script fails unless that copy reports BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - partition, rate100 and rate50
     - pass
   * - partition copy with rx_ready unknown
     - fails as required (mac_rx_tready unknown)
   * - top
     - pass
   * - top copy with ready_registered unknown
     - fails as required

These are the results on commit 46ea0b1, with an edit of
``rsync_match_batch.sv`` in progress (out folder build/xcheck_verif2). On
commit c5e0af9 the top failed twice. The clock divider took a known value
only after the core reset, so the core root had no edges while the resets
were low, and txq_sent of every partition stayed unknown because the sent
count in ``port_tx_fifo`` was cleared only while the MAC reset and the core
side's flush request were seen together. The divider now loads in the first
cycle of a core reset, and the sent count clears whenever the flush request
is seen.

Coverage and mutants
--------------------

Both levels are measured by the sign-off coverage and mutant checks
(``signoff run CONFIG --only ... --out FOLDER``). The partition is tested where
it stands in the top's bench, so its figures come from the same twelve runs.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - bench, RTL
     - out folder
   * - top (``rsync``)
     - 2017 of 2025 (99.6%)
     - 761 of 769 (99.0%)
     - c8d4853, RTL 869743d
     - build/signoff/a_mut1
   * - partition (``rsync_port``)
     - 438 of 438 (100%)
     - 190 of 190 (100%)
     - ca66055, RTL 9db9817
     - build/signoff/y_port_cov

Both levels stand above the 90% bar without exclusions. The top's runs leave
eight points, each a single arm:

- in ``rsync_flow``, a lookup that meets the second queued flow-state write,
  and the scrubber's wait counter at its top value;
- an intake of more than 25 beats;
- a count of more than 16 dropped returns waiting for the RET_DROPPED event;
- a purge that meets a frame in flight;
- a fast scrub issued in an otherwise idle cycle of a match bank, a batch
  that steps past its packet released at once, and the counter read of an
  unlisted index.

The figures before the overflow fixes were 98.8% and 98.4% at the top (bench
0e734e5) and 100% at the partition (bench 46ea0b1). The top's figures were
the same on the benches of ca66055 (build/signoff/y_top_cov) and fbe35cb, and
the long sweeps of c8d4853 reach no further point.

An earlier partition coverage run on the bench of 0e734e5 stopped with an
error: in its coverage build, reset_alone read a null source handle at a core
reset (``%Error: tb/rsync_tb.sv:847: Null pointer dereferenced``), although
the test was written as ``handle != null && handle.field``. The bench now
tests every such handle in a condition of its own (46ea0b1).

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - verdict
     - bench, RTL
     - out folder
   * - top
     - 20 of 30, 1 proved equivalent and replaced
     - 17 of 20
     - fail
     - 46ea0b1, RTL feb0378 with an edit of ``rsync_match_batch.sv``
     - build/signoff/verif2_mut_top (1,872 s)
   * - top
     - 22 of 30, 1 proved equivalent and replaced
     - 17 of 20
     - fail
     - 6ca80f4, RTL 6872986
     - build/signoff/verif3_mut_top (1,774 s)
   * - top
     - 22 of 30
     - 17 of 20
     - fail
     - b9543b9, RTL 1ff619d
     - build/signoff/v_top_mut (1,001 s)
   * - top
     - 23 of 30
     - 17 of 20
     - fail
     - b21358f, RTL 1ff619d
     - build/signoff/v_top_mut2 (960 s)
   * - top
     - 24 of 30
     - 17 of 20
     - fail
     - 10a0e84, RTL 1ff619d
     - build/signoff/v_top_mut3 (1,014 s)
   * - partition
     - 29 of 30, 1 proved equivalent and replaced
     - 17 of 20
     - pass
     - 46ea0b1, partition RTL as in feb0378
     - build/signoff/verif2_mut_port (915 s)
   * - top
     - 23 of 30
     - 17 of 20
     - fail
     - ca66055, RTL 9db9817
     - build/signoff/y_top_mut (2,212 s)
   * - partition
     - 29 of 30, 1 proved equivalent and replaced
     - 17 of 20
     - pass
     - ca66055, RTL 9db9817
     - build/signoff/y_port_mut (1,344 s)
   * - partition
     - 30 of 30, 1 proved equivalent and replaced
     - 18 of 20
     - pass
     - the reset_alone tests below, RTL 9db9817
     - build/signoff/y_port_mut2 (1,120 s)
   * - top
     - 23 of 30
     - 18 of 20
     - fail
     - fbe35cb, RTL 869743d
     - build/signoff/top_bench_fbe35cb (5,070 s)
   * - top
     - 24 of 30
     - 18 of 20
     - fail
     - c8d4853, RTL 869743d
     - build/signoff/a_mut1 (5,208 s)

The top's count rose from 23 to 24 with the long sweeps of c8d4853, which
catch mutant 3 in the hold run. It had fallen from 24 to 23 with the
late-flag change of 33dc721, which removed the age array, whose mutant 14 the
pacing run had caught, and the draw now takes bit 7 of the time base's late
range instead (mutant 7), which only a hold of 666 us or more can show. The
run times of y_top_mut and y_port_mut were taken on a loaded machine. Those
of top_bench_fbe35cb and a_mut1 are for the mutant check alone, which ran on
three threads shared with the bench and coverage checks of the same run
(about 90 minutes in all).

Mutants at the top, numbered as in ``mutants/mutants.csv`` of
build/signoff/a_mut1 and y_top_mut, with the survivors and the mutants that
earlier tests answered (the runs before b9543b9 numbered mutant 19 as 20, and
before 33dc721 mutant 8 was 7, 17 was 18 and 21 was 22):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answer
   * - 2
     - ``rsync_match_batch``: bit 2 of way 0's rank stuck at 0
     - caught by the sets run since 6ca80f4. Ranks count the inserts of one
       key in a set from 0, so bit 2 is set only once older entries of the
       key have left a set that still holds younger ones. The run lets the
       first of four waiting entries of a key time out in an empty set of
       bank 0, so that the fifth insert takes way 0 with rank 4, and the
       return must still release the four in intake order. The mutant sends
       the fifth ahead of the other three.
   * - 3
     - ``rsync_match_bank``: fast scrub no longer held off by a fast scrub in
       stage d
     - caught by the hold run since c8d4853. A duplicate scrub of the set is
       issued while the first is in stage d, and each commit moves the target
       on, so the scrubber then reads one set ahead of its commits. Whenever a
       write-back or the batch takes the cycle of its next read, the set after
       the one being read is passed over for a sweep, and a packet that has
       timed out there leaves up to a sweep late. The long sweeps at the end of
       the hold run (above) meet such a skip. From the mutant check's start the
       mutant leaves packet 1398 of port 1 due beyond the model's allowance
       (``port 1 idle and ready 217.6 ns while packet 1398 ... was due``). In a
       build of the fbe35cb mutant netlist with these timeouts the hold run
       catches it from five of seven seeds, each from random register values.
       The timeouts were out of the sign-off list before because the hold run
       then failed on the RTL (``OVF_STALLS: register 08c reads 2, expected 3
       to 83``). The model freed a timed-out entry at the end of its timeout
       window and so counted stalls as sure that the design, which may free the
       entry from the start of the window, need not make. A stall now counts
       toward the lower bound only while no entry of its set or of the overflow
       can have timed out. With this bound the hold run passes on the RTL from
       seven starts (seeds 1, 3, 4, 5 and 7 from zeros, seeds 1 and 2 from
       random register values). Without a mutant, the fbe35cb mutant netlist
       build had failed on the old bound alone from four of the seven seeds.
   * - 4
     - ``rsync_flow``: the judge's condition for the clearing write stuck at
       0 in the logic of the scrubber's wait counter (``scrub_wait``)
     - none. The mutated condition reaches only the wait counter. The state
       still goes to the write and the dead word is still cleared, but the
       counter starts the write at zero instead of at the count of its read.
       It decides only when a write that intake reads keep from the SRAM
       holds off intake (after 62 cycles), so the mutant moves that hold and
       the clearing write by at most 62 core cycles, and only while intake
       reads and queued writes of its flow bank take the SRAM in every
       cycle. No output shows it within the model's allowances. We read this mutant before as the write never
       taken. That is mutant 99 of bank 3, now caught by the flows run.
   * - 6
     - ``port_tx_fifo``: bit 0 of a wrapped slot's distance inverted in the
       readable mask
     - equivalent on every reachable state, so no test can catch it. The
       mutated subtraction is slot 5's (18 - read_slot), used while
       read_slot is 6 to 12. Its inverted bit 0 changes slot 5's readable
       flag only at a level of 7, 9, 11 or 13, where the level alone
       (START_LEVEL = 7) already lets the frame start, so start_ready never
       changes. The lone-frame rounds of the sizes run (ba0e9a6) stay in as
       a test of their own. ``tests/proof/tx_fifo_readable.sh`` proves it on
       ``port_tx_fifo`` (DEPTH 13) against a copy with that bit inverted,
       with every flip-flop cut to a free input (Yosys ``dffunmap``,
       ``expose -evert-dff``, ``miter -equiv`` and ``sat -prove-asserts`` for
       each value of read_slot). Every output and next state is equal for
       read_slot 0 to 12, the values that the slot counter takes (it is
       cleared to 0 by mac_zero and wraps from 12), and differs only at 13
       to 15. The script run on slot 4 instead finds a difference at
       read_slot 12 (level 5, below START_LEVEL), so the miter does see a
       change of start_ready. The sign-off proof of the whole design did not
       finish within its time.
   * - 7
     - ``rsync_match_time``: bit 7 of the late range's upper end inverted
     - caught by the late-frame hold (``tests/bench/run.sh late_hold``), which
       does not count for the sign-off check. The late flag of a waiting entry
       then comes 128 ticks (5.3 us) early or late, depending on bit 7 of the
       limit when the entry is read, so a packet held 666 to 671 us may be
       flagged late before its time and one held 671 to 677 us may not be. The
       hold releases four packets 673.5 us after intake with intakes 64 ticks
       apart, so at least one release reads the limit with bit 7 set. The
       mutant sends two of the four only at their capture times, about 8 us
       after release (``due and ready by``). The hold takes 16 to 21 s with
       every MAC clock and hclk stopped (20.6 s for the pacing run with
       ``+late_hold`` in the sign-off build of fbe35cb on a loaded machine),
       and the twelve runs take 25.6 s, so it stays outside the sign-off list.
       Any hold that shows the mutant needs about 16,000 ticks of the time base
       (666 us), or 800,000 clk_core cycles in either rate, and a profile of
       the hold puts its time in the design's evaluation at each core edge
       rather than in the bench. The match unit bench
       (``tests/unit/run_match.sh``) catches it too.
   * - 8
     - clock gate test enable stuck at 0 (the SE pin of port 3's gate of
       header field 32 in ``port_rx_parse``)
     - none in a functional run. The interface (Modes) sets test_mode high
       only in shift, with scan_en high and scan_clk as every clock root, and
       the RTL has no scan chain, so no functional run may raise it. The
       scan shift script covers the test enable on the stitched netlist.
   * - 10
     - ``rsync_regs``: CLEAR done as soon as requested
     - caught by the registers run since 3c02d1f. STATUS.CLEAR then reads
       idle between the request and the acknowledge. Every clear of the bench
       now requires STATUS.CLEAR busy for at least the 256 core cycles of the
       flow-word sweep after the write, and the mutant reads idle 12.0 ns
       after it. An earlier check that src_tready is high 10 ns after STATUS
       shows the clear done passed on the RTL but did not catch this mutant,
       because the ingress buffer keeps src_tready high during a clear.
   * - 11
     - ``rsync_match_overflow``: the written flag of an overflow entry set in
       idle cycles instead of intake cycles
     - caught by the hold run since 41d2fea, shown by hand. It changes a
       compare only for an operation of the same key in the cycle after the
       insert, and only if the entry held another key before it, because
       every intake writes its key into the lowest free overflow entry. The
       sweep of 1e15d9e met the window twice but always with the fifth's own
       key left there by the four before it. Now an intake of another key
       goes between the fourth and the fifth, and the sweep is 0.2 ns steps
       from 3 ns before to 21 ns after the header word. Four trials meet
       the window, two of them with another key in the entry. The missed
       entry waits for its timeout, and the model flags the packets of its
       port that leave ahead of it and the overdue packet, since either
       order of rule 7 releases it at once. The model's rule for this race
       accepts no late release.
   * - 14 (before 33dc721)
     - ``rsync_release_age``: head cell 363's age steps 0 to 3
     - caught by the pacing run since 10a0e84. The first age step comes
       223 us after the core reset, and the hold across it takes about 6 s
       in rate50 with the idle MAC clocks and hclk stopped. The run holds
       504 waiting packets, so every cell but eight and cell 363 among them
       is a head through the step. Returns then release each port's packets
       in capture order, each about 500 ns before it is due and 16 ticks
       after the one before, so that no release queue fills. The mutant
       flags the packet in cell 363 late, which leaves at once, and the
       model fails it as sent before it was due (a hold under 446 us is
       never late).
       The age array has since been removed (33dc721), and the match sets
       the late flag from its intake stamp, so this mutant is no longer
       drawn and the long pacing hold was taken out again.
   * - 17
     - ``rsync_match``: the age check of one intake slot of bank 0 takes the
       dead range of flow-state stamps as wrapped
     - caught by the flows run since b21358f. The dead range does not wrap
       until RET_LIFE + 2 us after the core reset, and until then the mutant
       takes every stamp as dead, so the slot loses its flow-word match if
       its age check falls between the read result and the issue. The flows
       run had RET_LIFE 2 us, so its one replay came after the range had
       wrapped, and the check, one slot a cycle, did not meet that cycle. It
       now keeps RET_LIFE 20 us until the first CLEAR.TABLES and replays a
       capture 16 times in each bank, each replay at the next core clock
       phase, so the response meets each phase in each of four slots. The
       mutant holds a response that the word should have released, and the
       model fails the idle port.
   * - 19
     - ``port_clkmux`` of port 2: the core side ends its flush without the
       MAC side's acknowledge
     - none within the specification. The core request is held while
       rst_core_n is low, so the mutant differs only if the acknowledge is
       still unseen when the reset ends. It comes back after four MAC edges
       and three core root edges, about 20 ns in rate50, well inside the
       minimum of the interface (Clocks and resets): a reset is held low for
       at least 32 hclk cycles (128 ns), which covers the flush handshakes of
       every crossing that it touches. A MAC reset does not stop the
       acknowledge.
   * - 21
     - ``rsync_regs_core``: the clear state steps between wait and done
       while the request is still seen
     - none. The acknowledge then falls one core cycle later in every other
       cycle, so STATUS.CLEAR may read busy one hclk cycle longer, which the
       interface does not bound and no other output shows.
   * - 90 (control)
     - ``rsync_flow``: bit 2 of the scrubber's next row inverted
     - none. The step x + 1 with bit 2 inverted still runs through all 256
       rows from 0, so each bank's scrubber visits every row once a sweep in
       another order. Only the cycles of its clearing writes, and with them
       the intake holds, move, which no output shows within the model's
       allowances.
   * - 99 (control)
     - ``rsync_flow``: the judge's queued-write term of bank 3 stuck at 0,
       so the clearing write of flow bank 3 is never taken
     - caught by the flows run since 6e79d45, in a build of the sign-off
       mutant netlist with this bench. A dead word is ignored by its
       stamp, and the mutant keeps it, so it comes back when RET_LIFE is
       raised. The run lets the word of one flow in each flow bank die and
       waits 20 us, past its scrubber's sweep, then raises RET_LIFE to
       1,023 us and replays each response, which must wait. The mutant
       releases the response of flow 779 at once (``sent while waiting for
       its predecessor``).
   * - 106 (control)
     - ``rsync_release``: bit 0 of the freeing round robin's last port
       inverted
     - none. Ports 1 and 3 then go first more often when freed cells of one
       group meet in a cycle. Each group frees a cell every cycle and the
       four ports free about two cells in three cycles between them, so a
       freed cell returns at most a few cycles later, which no output shows
       within the model's allowances.

Mutants in the partition, numbered as in ``mutants/mutants.csv`` of
build/signoff/y_port_mut (the runs before it numbered 98 as 97 and 103 as
102):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answer
   * - 9
     - ``rsync_port``: the receive parser's in-packet flag cleared by the
       core side's flush alone, without a MAC reset
     - caught by the reset_alone run since the test below. The mutant
       forgets that a frame is in progress when a core reset comes inside
       it, so a MAC reset that follows before the frame's next word no
       longer drops the tail, and the tail is parsed as a header. The run
       now holds a received frame after its first word, resets the core,
       sends successors that wait for the signature of the tail from each
       word, resets the MAC and lets the tail come. The mutant releases one
       of those successors before its timeout.
   * - 94 (control)
     - ``port_clkmux``: the core side's flush ends with its own request and
       ignores the acknowledge of a MAC-side flush
     - caught by the reset_alone run since the test below. In a flush that
       the MAC side starts, the core side then reads the descriptor FIFO
       while its read pointer is cleared and the synchronized write pointer
       is not yet, and sends the entry in slot 0 again. The run resets a
       MAC, receives three returns, forgets their records with
       CLEAR.TABLES, lets successors of the three wait and resets the MAC
       again. The mutant gives the first return again and releases its
       successor at once.
   * - 98 (control)
     - ``port_rx_parse``: the IHL register loads in every cycle instead of
       on used words
     - equivalent, proved by ``tests/proof/rx_parse_ihl.sh``. The register
       takes a new value from the word alone at word 0, and at word 1 of a
       tagged frame, and holds it at every other word. A cycle without a
       used word at those indices loads a wrong value, but the next used
       word at the same index loads the right one before any used word
       reads the register. The script builds the parser and a copy with
       the mutated enable, each field clock gate written as the enable of
       its flip-flop, clear_in_packet formed from the MAC reset as the
       partition forms it, and test_mode low. ABC's ``pdr`` proves the
       Yosys miter of the two from a start of zeros with every input free
       (``Property proved``, 5 s). With the register never loading
       (``tests/proof/rx_parse_ihl.sh never``) the same script finds a
       difference in 4 cycles. Without the clear_in_packet and test_mode
       constraints it finds differences that the partition cannot produce:
       a clear outside a MAC reset, and a field gate opened by test_mode.
   * - 103 (control)
     - ``port_tx_pace``: mac_tx_tuser without its reset
     - none in the bench. The register keeps its value through a MAC reset
       only while mac_tx_tvalid is low, and the next word loads it, so
       tuser differs only outside a transfer, where the interface does not
       define it. The four-state check catches it: with a copy of
       ``port_tx_pace.sv`` without that reset, ``port_xcheck_tb`` fails in
       both rates with mac_tx_tuser unknown after reset.

The partition passed both bars before these tests (29 of 30 and 17 of 20 in
build/signoff/y_port_mut) and passes with 30 of 30 and 18 of 20 after them.

Run time
--------

The sign-off bench check ran the twelve runs in 39.9 s on the bench of
0e734e5 (build/signoff/verif2_cov_top) and in 29.9 s on the bench of 46ea0b1
(build/signoff/verif2_cov_port), against the 40 s guideline, and the mutant checks repeat every run from two starts for each
mutant. The runs now simulate 125.6 us instead of 139.8 us, with the same
checks:

- The last rate switch of the latency and reset_alone runs checks STATUS
  without waiting out the 2 us settle, since no traffic follows it.
- Runs that drain packets waiting for lost returns use TIMEOUT 1 us
  (reset_alone, flows, the RET_LIFE part of hold and the registers run's
  counters).
- The rate_switch bursts are shorter (300 and 400 ns instead of 500 and
  600 ns) and the sizes run measures 220 frames of 65 bytes instead of 320.

The tests added for the top's mutant survivors (6ca80f4) add 8.5 us of
simulation, mostly the overflow race of the hold run, and the twelve runs
take 29.5 s in the sign-off bench check (build/signoff/verif3_mut_top).
The overflow race of 41d2fea adds an intake and a return a trial and moves
the sweep, with no change in simulated time. Its twelve runs take 25.0 s in
the sign-off bench check on RTL b8242ea (build/signoff/verif4_bench), where
the machine was less loaded than in the runs before.

The model's lookup of aborted frames (b9543b9) changes no simulated time,
and the twelve runs take 19.3 s on RTL 1ff619d (build/signoff/v_top_bench,
19.5 s at the partition in build/signoff/v_port_bench). The replays of the
flows run (b21358f) add 1.6 us. The age-step hold of the pacing run
(10a0e84) adds 246 us, in rate50 with every MAC clock and hclk stopped
through the hold, and about 5.5 s. The twelve runs then take 24.4 s
(build/signoff/v_top_bench2) and 24.0 s at the partition
(build/signoff/v_port_bench2), and the top's mutant check 1,014 s on four
threads. The age-step hold was taken out again (7710386) after the late-flag
change removed the age array.

The overflow sweeps of 4fd9d65 add 12.2 us to the hold run (29.5 us) and
7.2 us to the sets run (25.7 us). The twelve runs then take 28.7 s in the
sign-off bench check (build/signoff/w_bench, RTL 0ceeb18).

The chain rounds of ca66055 add 8.4 us to the hold run (37.9 us). The twelve
runs simulate 163.6 us and take 20.8 s in the sign-off bench check at the
top (build/signoff/y_top_cov) and 21.7 s at the partition
(build/signoff/y_port_cov), on RTL 9db9817.
The reset tests for the partition's mutants 9 and 94 add 4.3 us to the
reset_alone run (26.1 us, 2.9 s alone).

The flow-word test of 6e79d45 adds 21.8 us to the flows run (35.8 us),
mostly the 20 us in which the dead flow words are scrubbed. In a build of the
sign-off mutant netlist with this bench and no mutant on, three runs at a
time on a loaded machine, the flows run took 3.8 s (1.4 s alone on the RTL
before). In the sign-off bench check of 6e79d45 (build/signoff/z_mut1) the
twelve runs took 27.4 s, of which the flows run took 4.9 s and the hold run
6.6 s with the long-sweep timeouts that 9e2d243 took out again (4.0 s
without them before), so we expect about 25 s for the bench of 9e2d243. The
late-frame hold, outside the list, simulates 689 us in 16.4 s
with every MAC clock and hclk stopped, against 36.4 s for the hold of one
frame that it replaces, which kept the egress port's clocks running.

The bench of fbe35cb simulates 166.9 us in 25.7 s
(build/signoff/top_bench_fbe35cb). The long sweeps of c8d4853 add 22.8 us to
the hold run (60.7 us). Its twelve runs simulate 189.7 us and take 25.6 s in
the sign-off bench check (build/signoff/a_mut1), of which the hold run takes
6.4 s (5.4 s before), on a machine that was less loaded than for fbe35cb.

The RET_LIFE phase of the flows run adds 11.3 us (47.1 us). On our own
Verilator build of the bench of e3ef1a1, on a loaded machine, the twelve
runs took 30.9 s, of which the flows run took 5.0 s (3.1 s alone).

.. list-table::
   :header-rows: 1

   * - bench
     - simulated
     - sign-off bench check
   * - 0e734e5
     - 139.8 us
     - 39.9 s
   * - 46ea0b1
     - 125.6 us
     - 29.9 s
   * - 6ca80f4
     - 134.1 us
     - 29.5 s
   * - 41d2fea
     - 134.0 us
     - 25.0 s
   * - b9543b9
     - 134.2 us
     - 19.3 s
   * - 10a0e84
     - 382.2 us
     - 24.4 s
   * - 4fd9d65
     - 153.6 us
     - 28.7 s
   * - ca66055
     - 163.6 us
     - 20.8 s
   * - fbe35cb
     - 166.9 us
     - 25.7 s
   * - c8d4853
     - 189.7 us
     - 25.6 s

Checks that failed or were not run
----------------------------------

- The top's mutant check fails at 24 of 30 caught over all modules against
  a bar of 26, with control logic at 18 of 20 (build/signoff/a_mut1, bench
  c8d4853, RTL 869743d), and again with the same six survivors on the RTL
  and bench of 61a25ce (build/signoff/m14), whose flows run changes
  RET_LIFE under live records. The bar is out of reach for this draw. Of its six
  survivors, 6 is proved equivalent on every reachable state by
  ``tests/proof/tx_fifo_readable.sh`` (the sign-off proof did not finish),
  8 needs test_mode high outside shift, 19 a core reset shorter than its
  minimum, 21 a bound that the interface does not give, 4 moves only a
  scrubber's wait counter and 7 needs a hold of about 673 us, which is
  caught by the late-frame hold outside the sign-off list. Only 7 could
  still be caught by the bench, and only if the runs had about 20 s more.
- The same run passes the bench check (twelve runs in 25.6 s) and coverage
  (99.6% of lines, 99.0% of branches). The long-sweep timeouts that failed
  the hold run of 6e79d45 in build/signoff/z_mut1 (``OVF_STALLS: register
  08c reads 2, expected 3 to 83``) are back in the hold run with the model's
  bound corrected (mutant 3 above). The earlier figures for mutants 7 and 99
  come from our own build of the sign-off mutant netlist
  (``+signoff_mutant=N``) with the bench of their time, not from the check.
- The partition's sign-off checks were not run to the end on the bench of
  c8d4853, whose hold run the partition's figures also come from. The
  late-frame hold passes on it in 17.3 s (``tests/bench/run.sh late_hold``).
- The gate-level runs (sign-off gatesim) were not run on the benches of
  ca66055, 6e79d45 or c8d4853. The late-frame hold was run only in the mutant
  netlist build, where it passes with no mutant on.
- The four-state check was not run on RTL 9db9817 at the top. Its partition
  part (``tests/unit/port_xcheck_tb.sv`` in Icarus) passes there in rate100
  and rate50.
- The mutant checks are not in CI: 1,120 to 1,344 s for the partition and
  2,212 s for the top on three threads, on a loaded machine.
- The top's coverage and mutant checks and the bench check at either level
  were not run again on the bench with the partition's reset tests, which
  changes only the reset_alone run.

The hold run failed at both levels from the bench of 6e5ae3b until 869743d.
Its timeout sweep sent the third entry of a chain ahead of the first two
(port 1, packet 1080 ahead of 1078 at 27,052 ns), because the timeout scan
marked expired overflow entries in index order. On the RTL of 0ceeb18 the
timeout sweep failed in five of 18 trials and the earlier stall sweep of the
sets run in two of 30, until the match fixes of 1c0337f and 9dc283c.
