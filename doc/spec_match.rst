Expected-packet table and flow state
====================================

The expected-packet table holds a waiting entry for every packet that waits
for its predecessor and a returned record for every recent return. It is built
from two banks (``rsync_match_bank``), each of four way SRAMs of 256 x 64, bank
= sig[0] and set = sig[8:1]. The valid and returned flags of the 2,048 entries
are flip-flops in the banks, so a release, a timeout, a kept record or
CLEAR.TABLES changes an entry without an SRAM write. Sixteen overflow entries
in flip-flops (``rsync_match_overflow``) take waiting packets that find no room
in their set. Every release leaves through one port, one a cycle, from a
release batch of each bank (``rsync_match_batch``). The flow state
(``rsync_flow``) holds one word a flow in four 256 x 64 SRAMs, bank = flow[1:0]
and row = flow[9:2]. A key is the pair (signature, return port).

Entry format
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - waiting entry
     - returned record
   * - 63:41
     - tag
     - sig[31:9] of the predecessor
     - sig[31:9] of the return
   * - 40:39
     - port
     - predecessor's return port
     - port of the return
   * - 38:30
     - head
     - head cell of the packet
     - zero, or the kept packet's
   * - 29:20
     - flow
     - flow of the packet
     - zero, or the kept packet's
   * - 19:18
     - egress
     - egress port of the packet
     - zero, or the kept packet's
   * - 17:15
     - rank
     - order among the waiting entries of its key in the set
     - unused
   * - 14:0
     - stamp
     - intake time
     - return time, or the kept packet's intake time

A flow-state word holds valid (bit 49), signature (48:17), port (16:15) and
the stamp of its write (14:0). Bits 63:50 are written as zero.

The intake time of a packet is the cycle in which its intake operation
commits in the table bank. A packet that waits for an overflow entry (see
below) takes its intake time when it gets one.

Time base
---------

Stamps count ticks of 1/24 us: 50 core cycles in rate100 and 25 in rate50.
The limits come from the core's copies of TIMEOUT and RET_LIFE, which the
registers refresh by a handshake (Top-level datapath, section Counters and
registers).
The 15-bit stamp wraps after 32,768 ticks (1,365 us). Ages are taken modulo
2^15. Each decision is a cyclic range compare of the stamp against a boundary
registered each cycle in ``rsync_match_time``, so no subtraction follows an
SRAM read.

.. list-table::
   :header-rows: 1

   * - decision
     - age in ticks
     - meaning
   * - waiting entry timed out
     - at least 24 x TIMEOUT + 6
     - real age above TIMEOUT + 5 ticks
   * - record or flow word dead
     - at least 24 x RET_LIFE + 48
     - live for at least RET_LIFE and at most RET_LIFE + 2 us
   * - kept record needs a write
     - at least 47
     - the kept entry's intake stamp no longer stands in for the return time
   * - released packet late
     - at least 16,108
     - real hold above 16,107 ticks (671.125 us), over 2^16 replay ticks

The five ticks (0.21 us) beyond TIMEOUT cover a core clock that runs fast.
A stamp is taken anywhere within its tick, so an entry times out after a real
age above 24 x TIMEOUT + 5 ticks. At 200 ppm fast and TIMEOUT = 1,023 us the
ticks fall 4.9 short of 24 x TIMEOUT, so no packet leaves before its TIMEOUT.
The late bound takes the same five ticks (see Scrubbers).

A hit keeps its youngest matched entry as the returned record by setting its
returned flag, with no SRAM write. The record then carries its packet's intake
stamp rather than the return time. Because the dead limit has 48 ticks (2 us)
of slack, an intake stamp up to 46 ticks older than the return still gives a
life between RET_LIFE and RET_LIFE + 2 us. A hit whose youngest matched entry
is older than that writes the record with the return time. Only a device under
test that holds a packet for more than about 1.9 us makes hits write.

No age can wrap into a wrong decision. The largest age ever compared is below
25,500 ticks, well inside 32,768:

- A waiting entry leaves by its timeout within TIMEOUT + 2 us, at most
  24,600 ticks.
- A dead record is freed by the slow scrubber within one of its sweeps, at
  most 16,900 cycles (28 us in rate50) after it died.
- A dead flow word is cleared by the flow scrubber within one sweep, at most
  18,176 cycles (30.3 us in rate50).
- A flow-word stamp kept in an intake slot is checked again every four
  cycles, and the slot forgets the word once it is dead.

Bank pipeline
-------------

Each bank issues at most one operation a cycle: a lookup for a return, an
intake, or a scrub of one set. The SRAMs are single-ported, so a write-back
takes a whole bank cycle in which nothing is issued. An operation writes three
cycles after its read, so at most three write-backs come in a row.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - R (issue)
     - n
     - arbitration, address and enable to all four way SRAMs, same-set flags
       against the two operations ahead
   * - C (compare)
     - n + 1
     - compares of the raw read data only: tag and port against the key, the
       three age ranges of each way, the age order of each pair of ways, and
       for each pair whether they hold one key with the first ranked earlier.
       Flags of the set read from the flip-flops, key of this operation
       against the keys of the two ahead, flow-state evidence of an intake.
       All registered.
   * - D (decide)
     - n + 2
     - bypass from W and H, way select, release batch load, overflow
       updates, commit or cancel
   * - W (write-back)
     - n + 3
     - SRAM write of one way when needed, flags of the set written from the
       registered post-state
   * - H (held)
     - n + 4
     - the W registers one cycle later, kept only for the bypass

The next lookup to a bank sees every hit: the operation issued one cycle
later finds the post-state of this one in W when it decides. The bypasses,
all taken from registers:

- The flags read in C miss the two operations ahead, whose post-states reach
  the flip-flops only at the end of their W cycles. D takes the post-state of
  the operation issued two cycles earlier from H and that of the one issued
  one cycle earlier from W, when they work on the same set.
- The SRAM read misses the writes of the same two operations. A way that one
  of them wrote holds a fresh entry, so D needs no compare of its data: the
  entry matches when that operation had the same key (compared in C), it has
  neither timed out nor died, and it is the youngest of the set. Its head,
  flow, egress and rank come from W or H.
- Overflow entries and release batches change at the end of D, so the next
  operation's D reads their state directly. The key of each overflow entry is
  compared in C and registered. An entry whose key was written in that same
  cycle can only hold the key of the operation just ahead in the same bank,
  so its compare is taken from the same-key flag of the W bypass.
- The flow-state check of an intake (evidence in C) sees every write that
  ``rsync_flow`` accepted up to the issue cycle: the intake's slot holds the
  word as of its issue (see Flow state), and the write accepted in the issue
  cycle reaches C as a notice. An intake is not issued while a lookup of its
  set is in C or D, nor while its bank's batch holds a flow-writing release
  of its set. Every earlier hit of its key has then been accepted by the flow
  state. A hit in another set cannot write a flow word that names the
  intake's key, so it does not hold the intake back.

Bank arbitration takes, in this order: the write-back, a scrub asked for by an
expired overflow entry, the fast scrubber when due, the slow scrubber when due,
a return (round robin over the four ports), the intake, then the scrubbers in
idle cycles. Returns go ahead of intake, so an intake and a return that reach
a bank together on one key are ordered return first (rule 7). Lookups, intakes
and scrubs are issued only while their bank's batch holds at most one release.

The commit of D is an early signal. An operation is cancelled when its bank's
batch is still busy after this cycle, whether or not it would release, and the
overflow stall is decided from the flags, the overflow entries and the
flow-state evidence, which is a register of C. A record of the key in the set
would need the bypass, and it is not needed (Stall and replay). Whether the
batch is free comes from occupancy registers kept beside the batch (empty,
exactly one release, and whether that one writes a flow word), updated from
each load and emit, so no population count of the batch lies ahead of the
commit. Only w_valid, w_write, the release flags of a
batch and the overflow states take the commit. The rest of W, the batch fields
and the fields of a free overflow entry load whenever they may be used.

Timing estimate
---------------

We synthesize the whole top with the flow's own synthesis step (Yosys with
read_slang, abc with the speed script, ASAP7 SS cells of all three
thresholds, the partition as its placed abstract) and time the netlist with
OpenROAD at 833 ps with 25 ps of uncertainty, an ideal clock, no wires and the
typical-only SRAM view. These figures are estimates. abc maps each cone only
as fast as its own target needs, so a path from an SRAM output, whose 240 ps
abc does not see, reads long here. The placed top at RTL abe3d9a, after its
setup repair, timed the same paths 80 to 180 ps slower than this table, most
on paths between the match logic and the flow-state SRAMs at the east end of
the SRAM band. It kept -49.4 ps on the intake candidate's flow bank through
the intake pick to the way SRAM address (808 ps, 18 cells), and -40.1 ps on
the same start to the flow-state SRAM address (798 ps, 20 cells). The placed
figures of the current RTL are not yet measured.

.. list-table::
   :header-rows: 1

   * - endpoint
     - RTL abe3d9a
     - now
   * - way SRAM address
     - 631 ps, 14 cells
     - 587 ps, 12 cells
   * - flow SRAM address
     - 661 ps, 14 cells, from the intake rings
     - 528 ps, 11 cells, from its own read register
   * - flow write queue
     - 653 ps, 16 cells
     - 606 ps, 14 cells
   * - flow scrubber row
     - 765 ps, 15 cells, from the SRAM
     - 583 ps, 13 cells
   * - flow evidence (d_flow_hit)
     - 732 ps, 13 cells, from the SRAM
     - 593 ps, 15 cells, from registers
   * - flow read result (local to the flow SRAMs)
     - 
     - 674 ps, 10 cells, from the SRAM
   * - compare-stage key (c_sig)
     - 649 ps, 18 cells
     - 559 ps, 15 cells
   * - overflow states
     - 691 ps, 16 cells
     - 646 ps, 16 cells
   * - compare stage (d_older, from the SRAM)
     - 812 ps, 15 cells
     - 765 ps, 14 cells

The issue paths start from registers and stay inside the match. The intake
candidates are register copies of their slots, the slot's flow word and the
block by the other ring are registers, the bank's return requests are
registered from the next state, the round-robin grant is one-hot and the
issue set is an AND-OR of one-hot selects. No path from the rings or the bank
arbitration reaches the flow-state SRAMs: the flow state reads from a register
beside its SRAMs, and its result, its notices and flow_hold go back to the
match from registers.

The compare stage and the decide stage stay local to each bank's SRAM
cluster. The deepest decide cones start at the W bypass and end in the W
registers, the overflow states and the batch occupancy registers.

The read, tag compare and way select take two cycles (C and D) with the
bypass from W and H, rather than one. The SRAM's clock to data is 240 ps of
the 833 ps, and the compares of C alone take about 13 cells after it, so the
way select cannot join them in the same cycle. The bypass gives the next
lookup of a bank every hit all the same.

A return accepted in cycle 0 (return_valid and return_ready) is issued in
cycle 1 at the earliest, decides in cycle 3 and leaves as release_valid in
cycle 5 when the release port is free: five core cycles of the latency budget.
An intake released at once takes eight cycles from intake_valid and
intake_ready, three of them for its flow word, plus any cycles its bank spends
on other operations.

Operations
----------

Lookup (return of key K):

- Timed-out waiting entries of the set are released as timeouts. Then every
  other waiting entry of K in the set is released by rank, then every waiting
  overflow entry of K by age.
- With a hit in the ways, the youngest matched entry stays as the returned
  record. Without one, a record is written over a live record of K, else into
  a free way or a way whose entry times out in this lookup, else over the
  oldest record. With four waiting entries in the set and none of them timed
  out, the record is dropped and event_ret_dropped pulses.
- Each hit release writes K into its packet's flow word as it leaves.

Intake (packet of flow F naming key K):

- Evidence is a live record of K in the set or a live flow word of F naming K.
  With evidence the packet is released at once, after any waiting packets of
  K, which are released first in intake order and write no flow word.
- Without evidence the packet waits. It takes an overflow entry when the set
  holds four waiting entries or when an overflow entry already waits on K,
  else a free way, else the way of the oldest record. Its rank is one more than
  the newest waiting rank of K in the set.

Scrub:

- Timed-out waiting entries are released with release_timeout, and dead
  records are freed. Every lookup and intake does the same to its set.
- A scrub asked for by the overflow scan also releases the expired overflow
  entry, after the set's own timeouts, if the entry is still marked when the
  scrub decides.

"Oldest record" compares stamps. A kept record carries an intake stamp up to
2 us older than its return, so records returned less than 2 us apart may be
replaced in either order.

Ordering
--------

Waiting entries of one key in one set leave in rank order. Ranks are three
bits and compared modulo 8. This is exact because the live entries of a key in
a set always hold consecutive ranks:

- a new rank is one more than the newest,
- a hit takes all of them,
- a timeout takes the oldest ones first, because the entries of one set are
  checked together against one boundary.

A key has at most four way entries, so the span of its ranks is at most 3.

All way entries of a key are older than all its overflow entries. An intake
goes to a way only when no overflow entry waits on its key, which keeps this
true. The overflow entries are ordered among themselves by an age matrix. An
expired overflow entry leaves through a scrub of its set, behind the way
entries of its key, which have expired no later than it.

The overflow scan looks at the oldest waiting overflow entry, which the age
matrix gives, marks it once it has expired and asks its bank for that scrub
through a register. Entries are stamped in intake order, so no younger entry
expires before the oldest one, and overflow timeouts leave in age order also
when several expire in one tick (rule 5). The index of the oldest waiting
entry is registered and so a cycle old when it is used. That is safe: an
entry that still waits is then the same entry, since an entry waits again
only after it has been taken and freed, and a new entry is younger than every
other one. The index stays on a marked entry until the entry has left. The scrub can be cancelled for a busy batch and issued
again, so the entry may stay marked for some cycles. A marked entry still
waits on its key in that time:

- a return of the key releases it as a hit, with the key's other entries,
- an intake of the key goes to an overflow entry behind it, or releases it
  first when the intake finds evidence.

The request comes from a register, so it shows the entry as it stood a cycle
earlier, and a lookup or intake may have taken the entry in that cycle. The
scrub therefore releases the entry only if the entry is still marked in the
cycle of its decide, and otherwise acts as an ordinary scrub of the set.

A batch is emitted in this order:

- timeouts, each after the timeouts of its own key with an earlier rank,
- way hits by rank,
- overflow entries by age,
- the intake released at once.

Batches of the two banks leave in the order they were loaded. An intake that
finds its predecessor returned is therefore released after every packet
released by that return.

Each release carries the late flag of the Top-level datapath chapter (section
Late flag). For a way, the compare stage checks the read stamp against the
late range with the other age ranges, and a way that W or H wrote is never
late. An overflow entry keeps a late flag of its own. It is set in the tick in
which the upper end of the late range equals the entry's stamp, since that end
steps by one tick at a time, and cleared when the entry is written. An intake
released at once is never late.

Stall and replay
----------------

An operation is cancelled in D, with no effect on any state, when:

- its bank's batch still holds releases after this cycle,
- it is an intake that is not the oldest of its ring, or that is younger
  than the other ring's head waiting for an overflow entry (squashed),
- it is an intake without flow-state evidence whose set holds four waiting
  entries, or whose key already waits in an overflow entry, and no overflow
  entry is free.

The last case pulses event_overflow_stall once for the packet. An intake with
evidence takes no overflow entry, so it never stalls. Its flow word releases
it at once, after the waiting packets of its key, also while every overflow
entry is in use. A live record of the key is not checked for the stall,
because it never meets one. A set that holds a record is not full of waiting
entries, and no overflow entry waits on a key with a live record: the lookup
that leaves the record takes every overflow entry of its key, and an intake
that finds the record does not wait. The pipeline model checks both
(Model checking of the hold and release rules).

A cancelled return or intake keeps its place in its queue and is issued again
as a whole. An intake cancelled for want of an overflow entry is not issued
again until an overflow entry is freed or an operation commits on its set.
An entry whose release leaves the batch in the cycle of the stall counts as
freed, so that intake is issued again at once. The entry is still taken when
the stall is decided, because an overflow entry is held until its release
leaves.
Each bank has its own ring of four intake slots, so an intake whose bank is
busy with a write-back, a scrub or a lookup does not hold back an intake for
the other bank. Within a ring, intakes are issued in arrival order, and only
the oldest may commit. When it is cancelled for its own reason, issue goes
back to its slot and the intakes issued behind it are squashed as they reach
D. A squashed intake is issued again in turn and squashes nothing itself, so
a cancel costs at most the three cycles of the intakes behind it. The slot at
the issue pointer is copied into candidate registers a cycle ahead, so no
slot multiplexer lies on the issue path. intake_ready falls when either ring
is full, because the bank of the next intake is not known ahead of it.

Across the rings intakes may commit out of arrival order. The rules allow
this: packets that name one key share a set and therefore a ring, and an
intake writes no flow word, so no intake of another bank can change what an
intake finds. The overflow stall is the exception, since the source is
stalled as a whole. A 4-bit arrival stamp orders the heads of the two rings
(at most eight intakes are held). While a head waits for an overflow entry,
every younger intake of the other ring waits until that head commits, and one
already issued is squashed in D. The candidate's block is a register, so a
candidate can issue in the first cycle of a block and is then squashed in D.
At most one intake is issued a cycle, the older candidate when both banks are
open, because the overflow entries take at most one intake a cycle. An intake
is issued only once its slot holds its flow word, three cycles after the
accept at the earliest.

Scrubbers
---------

The fast scrubber walks the sets of its bank and skips, one a cycle, every
set without a waiting entry. It reads a set with waiting entries in an idle
cycle, or ahead of returns and intake once two cycles have passed since its
last read. Its next target is sampled a cycle ahead, so the 256-way summary
multiplexer stays off the issue path and empty sets are skipped while the
current target waits. Three write-backs can delay it, so it spends at most
four cycles on a set. A sweep takes at most 1,024 cycles (0.85 us in rate100,
1.71 us in rate50), and the fast scrubber takes at most half of the bank's
cycles.

The slow scrubber reads every set in turn to free dead records. It reads in
an idle cycle at most every 16th cycle, and ahead of other operations after 63
cycles without a read. A sweep takes at most 256 x 66 cycles.

The overflow scan checks one entry a cycle and asks the entry's bank for a
scrub of its set when the entry has timed out.

A waiting packet is found timed out at most 0.25 us after TIMEOUT and leaves
within one fast sweep, so within TIMEOUT + 1.96 us in rate50 and TIMEOUT +
1.1 us in rate100. This holds while
the release port accepts and the packet's batch is not held behind a long
batch of the other bank. A CLEAR.TABLES in progress adds up to 0.45 us.

Load
----

A minimum-size frame at 100G gives 0.124 packets a core cycle a port, so each
bank sees 0.248 returns and 0.248 intakes a cycle. A return reads, and writes
when it misses. An intake reads, and writes when it waits. With every return
hitting, or every intake finding its record, a bank is busy 0.74 of its
cycles. The scrubbers add a read a sweep for each set with waiting entries and
one read in 16 idle cycles.

In the bench's line-rate workload (four ports of 60-byte frames, the source
offering 5% above line rate) the slowest port reaches 98.9% of line rate. Over
the measured window a bank spends 24% of its cycles on lookups, 20% on
intakes, 23% on write-backs and 13% on scrubs. The intake rings are full half
of the time, so the source waits behind them. An intake that is ready to issue
loses 37% of its waiting cycles to a write-back, 40% to returns, which go
first, 15% to a scrub that has become due and 8% to the other bank's intake.
The cycles that write-backs take are the cause. With writes that take no read
cycle (an ideal second write port, tried in a bench build only) every port
reaches 100.0%, and without due fast scrubs 99.3%. A write buffer that drains
in the cycles that no read wants did not recover them (97.0% with two
entries, 98.5% with four): the denser issue found the release batches busy
more often, and about twice as many operations were cancelled in D and issued
again.

We do not skip the read of an intake to a set without records. Under load
every set holds records, because records live for RET_LIFE (100 us at reset)
while a bank sees a new one every few cycles. The skip would save reads only at
light load and would cost a second 256-way flag multiplexer a bank. For the
same reason there is no per-set flag of returned entries: the per-entry flags
give it.

The flip-flops of the two units, counted in the synthesized top above:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
   * - entry flags, valid and returned
     - 4,096
   * - bank pipelines and scrubbers (two banks)
     - about 940
   * - overflow entries, late flags, age matrix and scan
     - about 1,305
   * - release batches and release port
     - about 395
   * - return registers, intake rings with their flow words, clear, events
     - about 790
   * - time base
     - about 145
   * - rsync_match total
     - about 7,620
   * - rsync_flow
     - 376

Flow state
----------

``rsync_flow`` reads the flow word of every intake once, when the intake is
accepted, and the intake's slot keeps what it found. The flow state sits at
the east end of the SRAM band, away from the rings and the bank arbitration,
so nothing in the read depends on the issue of the same cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - a
     - intake accepted into its ring, its flow and key registered beside the
       flow SRAMs
   * - a + 1
     - SRAM read of the word, ahead of any queued write or scrub of that bank
   * - a + 2
     - word overlaid by the write queue, compared with the key, registered
       with its stamp
   * - a + 3
     - result written into the slot named by the accept's tag

Every write that the queue accepts is sent back one cycle later as a notice
of flow, key and stamp. A slot whose flow the notice names takes the notice
as its word, and a notice in the cycle of the result overrides the result.
A slot therefore holds, in every cycle, what a read of its word with the
queue overlay would return, and the intake is issued with that word. The
age of the word is checked in C, as for a record, and again in the slot every
four cycles. The scrubber and the sweep do not send notices. The scrubber
clears only dead words, which the age check already rejects, and
CLEAR.TABLES clears the word of every slot and every read in flight.

The flow state writes from a queue of two entries that hit releases fill as
they leave. An intake read goes ahead of a write to the same bank. A write
that a read held back, or a scrubber that has waited 62 cycles, holds off
intake acceptance in the next cycle (flow_hold), so the bank is free of reads
one cycle later. The flow scrubber of each bank reads a row at most every 32
cycles in an idle slot, or in the next slot after waiting 62 cycles. The word
is judged from a register in the cycle after its read, and a dead word is
cleared in a later slot unless a queued write reached that row after the
read.

CLEAR.TABLES waits until both bank pipelines are empty. It then clears every
returned flag in one cycle and starts a sweep that writes every flow word
invalid (256 cycles, four banks at once). The same sweep runs after reset.
While it runs, clear_busy is high, intake_ready and return_ready are low, and
no flow word is written. Intakes already in a ring may issue during the sweep,
with no flow word.

Unit bench
----------

``tests/unit/match_tb.sv`` drives both units with a transaction-level model of
the hold-and-release rules. Every release is checked to be of a held packet,
on its egress port, not ahead of an older packet naming the same predecessor,
and of the expected kind. A timeout must fall between TIMEOUT and TIMEOUT + 2
us after the intake, and no earlier than TIMEOUT by a clock 200 ppm fast. A
packet with its predecessor back must leave within 64 cycles. A release may
be late only after 671.089 us from its intake and must be late from 671.417
us, which leaves a quarter of a microsecond for the stages around the table.
In every cycle
the occupancy registers of the release batches must agree with the batch
contents. Near an event that the model cannot order exactly, both outcomes are
accepted. ``tests/unit/run_match.sh`` runs three cases.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - directed (rate100)
     - hits in intake order across ways and overflow; return before intake
       at delays 0 to 6 cycles and intake before return at 1 to 6; return and
       intake in one cycle on a set full of waiting packets; full set,
       overflow, stall and resume, with the younger intakes of the
       other bank held behind the stalled one until a ring fills; dropped record; timeouts in ways and overflow, of an overflow
       entry alone in its set and at TIMEOUT = 1,023 us; late flags of
       packets in ways and overflow entries returned after 672 us or timed
       out at 700 us, and none after 670.5 us; a timeout in a bank
       filled by missing returns;
       record life after a miss, a short wait and a 3 us wait; the flow word
       as only evidence, its expiry and CLEAR.TABLES; the second hit in a
       flow; the flow word read while still in the batch or the queue, after
       a return releasing one or three packets, with and without release
       backpressure; a way freed while its key has an
       overflow entry; replacement of the oldest record; intakes held behind
       a busy batch commit within 16 cycles once it empties
   * - random, seed 1 (rate100)
     - 3,000 random intakes and returns on 16 keys in their own sets, random
       flows, release backpressure at 70%
   * - random, seed 2 (rate50)
     - the same in rate50

The check on intakes behind a busy batch fails when a squashed intake
squashes the next one, and the runs then find the held packets late.

We checked the bench against 25 single-line faults in a copy of the RTL: a
bypass removed, an order reversed, a guard dropped, a timing slack changed,
CLEAR.TABLES disabled, and others. Runs caught 23. The two left:

- The bypass from the second entry of the flow-state write queue. It matters
  only when a write from the other bank waits behind a write that the
  intake's own read held back, which the bench does not reach.
- The fast scrubber's skip-ahead while its target waits. It shortens the
  sweep only when many sets hold waiting packets under full load, and no run
  measures the sweep.
