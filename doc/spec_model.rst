Model checking of the hold and release rules
============================================

Holding packets and releasing them in order is the main job of the block, so
the rules of Mudbank-RSYNC interface, section Hold and release rules, and the
bank pipeline of section Expected-packet table and flow state are checked
with two Murphi models, both run with Rumur. The message model
(``model/rsync_rules.m``) takes every intake, return, timeout, tick and CLEAR
as one atomic step, and a message that a state does not expect is an error.
The pipeline model (``model/rsync_pipe.m``) runs one table bank and one
flow-state bank cycle by cycle as the RTL of 716193e does (``rsync_match``,
``rsync_match_bank``, ``rsync_match_batch``, ``rsync_match_overflow`` and
``rsync_flow``), with the fixes of C14 and C15 that the RTL takes from
9dc283c on. It applies the same decisions atomically to a reference copy of
the table at each commit, so that every difference between the two shows up
as an error.

``make model`` runs ``model/run.sh``. It builds each model with
``rumur --deadlock-detection stuck --threads 2`` and ``cc -O3 -mcx16`` in
``build/model/``, runs it with a limit of 300 s, and fails on any error,
deadlock, liveness failure or time-out. The models that must pass and the
liveness counterexamples are built with ``--pack-state off
--scalarset-schedules off``, which halves their run time. The verifier then
prints no readable trace, and none is needed there. ``run.sh`` then restores
each earlier rule or design that a model disproved, one at a time, and fails
unless the verifier reproduces its counterexample with the same message. The
state counts go to ``build/model/results.txt``. ``--no-counterexamples`` runs
only the three passing models.

Every switch of both models is true by default, and with those defaults the
pipeline model follows the RTL as it stands, apart from the details listed
under Pipeline model. Two of the switches, ``EXPIRING_MATCHES`` and
``STALL_SEES_FREED``, were false in the RTL of 716193e, and the model found
the faults that they stand for (C14 and C15 below). The RTL takes the first
fix in 1c0337f and the second in 9dc283c. A third, ``STALL_SEES_FLOW``, was
false in the RTL up to 63fcdc4 (C16). ``run.sh`` keeps the RTL's earlier
behaviour as counterexamples, as it does for the earlier designs.

Sizes
-----

All keys of a model map to one set of one bank, and all flows to one
flow-state bank, so that every request collides. Idle fields are undefined,
and keys and flows are scalarsets, so symmetric states are stored once. Time
is kept as ages in coarse ticks, which saturate.

.. list-table::
   :header-rows: 1

   * - model
     - ways
     - overflow entries
     - keys
     - flows
     - packets
     - returns
     - passes
     - TIMEOUT, RET_LIFE
   * - rules
     - 2
     - 1
     - 3
     - 2
     - 4
     - 3
     - 2
     - 2, 2 ticks
   * - pipe_ways
     - 2
     - 1
     - 2
     - 2
     - 3
     - 2
     - 1
     - 2, 2 ticks
   * - pipe_stall
     - 1
     - 1
     - 2
     - 1
     - 4
     - 2
     - 1
     - 2, 2 ticks

Three keys in the message model are the fewest with which a record can be
replaced while a flow word still names it (counterexample C5 below). The
pipeline model runs at two sizes. pipe_ways has two ways for way select and
record replacement, and two flows. pipe_stall fills the way and the overflow
entry, so that the third packet stalls with the fourth issued behind it.

Both pipeline sizes are smaller than those of the three-stage model that
came before. The RTL's pipeline has two more stages, a ring of four intake
slots and a flow-word read of three cycles at each accept, and every one of
them multiplies the interleavings. With three returns pipe_ways reached 2.26
million states and took 538 s. With two flows pipe_stall explored more than
5.5 million states in 340 s and did not finish its liveness check in 900 s.
pipe_ways therefore has two returns, and pipe_stall has one flow, which
every flow-state case of C7, C8, C13 and C14 needs. Cross-flow cases are
covered at the pipe_ways size only. The stall livelock C11 needs three
intakes that fill every issue slot, so it runs with one way, five packets,
one flow and no return.

Both models always have an enabled rule (an idle cycle), so Rumur's deadlock
check cannot fire. Deadlock and livelock are caught by the liveness
properties instead.

Message model
-------------

The model holds the ways of the set, the overflow entries, the flow words,
and for each packet its holder (not yet taken in, in the table, released),
key, flow and pass. Packets are taken in by index, so the index is the intake
order. Rules:

- ``intake`` of the next packet with any key and flow. An intake that would
  stall is not enabled, which stands for ``src_tready`` low.
- ``return`` of any key while returns remain.
- ``scrub set``, enabled while a waiting entry is past TIMEOUT.
- ``tick``, disabled while a waiting entry is past TIMEOUT, so that every
  waiting packet is released between TIMEOUT and TIMEOUT + 1 tick after its
  intake.
- ``clear`` (CLEAR.TABLES), which also starts the next pass. Every return
  after it belongs to the new pass.

Checks:

- A release of a packet that is not in the table is an error (never twice).
- A release while an older packet that names the same key is still held is
  an error (intake order, timeouts included).
- Every packet in the table is held by exactly one way or overflow entry, and
  the entry carries the packet's key and flow.
- At most one returned record a key.
- No packet waits while a live record of its key exists, or while its flow
  word names its key.
- No packet waits on a return less than RET_LIFE old whose record was not
  dropped or replaced for room. This is tracked apart from the table.
- A packet released at once is released on a record or flow word of its own
  pass that is less than RET_LIFE old.
- From every state, a state is reachable in which every packet has been taken
  in and released (liveness, never lost, no deadlock with the overflow entry
  full and intake stalled).

Pipeline model
--------------

The table bank follows section Expected-packet table and flow state, one
operation a cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - modelled work
   * - n
     - R
     - arbitration (write-back, scrub asked for by the scan, due fast scrub,
       return, intake, idle scrub), read of the ways
   * - n + 1
     - C
     - entry flags read, timeout and dead judgements, flow evidence of an
       intake from the word its slot brought or a notice of this cycle
   * - n + 2
     - D
     - view of the set (flags overlaid by the post-states in H and W, a way
       that W or H writes taken from that register, overflow entries read
       directly), cancel or commit, batch load, overflow updates
   * - n + 3
     - W
     - SRAM write of one way, flags written from the post-state
   * - n + 4
     - H
     - the W registers one cycle later, for the bypass

The flow-state bank reads each intake's word from its accept. The model
holds the same registers as ``rsync_flow``.

.. list-table::
   :header-rows: 1

   * - cycle
     - modelled work
   * - a
     - intake accepted into the ring, read registered
   * - a + 1
     - SRAM read of the word, ahead of the write queue
   * - a + 2
     - word overlaid by the queued writes (the newer last), compared with the
       key
   * - a + 3
     - result written into the slot unless a notice of this cycle names the
       slot's flow

Also in the model:

- Entry flags in flip-flops. A hit keeps its youngest way entry as the record
  by its flag alone, and writes it only when the entry has aged by a tick.
  Every other record, and every waiting entry that goes to a way, is written.
- A release batch that sends one release a cycle while ``release_ready`` is
  high (chosen freely each cycle). A hit release writes its flow word through
  a write queue of two entries when it leaves, and the flow state sends the
  accepted write back one cycle later as a notice to every slot of its flow.
- The quiet flag, one cycle old: nothing issues while the batch held two
  releases in the last cycle. An operation is cancelled in D when the batch
  is still busy after this cycle.
- The intake guards. An intake is not issued while a lookup is in C or D, nor
  while the batch holds a flow-writing release. Returns go ahead of intake.
- The flow-state port. An intake read goes ahead of a queued write, and a
  write that a read held back holds off intake acceptance in the next cycle.
- One return port, and a ring of four intake slots with the RTL's head and
  issue pointers. Only the head may commit. A head cancelled for its own
  reason winds issue back to itself, and a squashed intake winds nothing back.
  A head that stalls for an overflow entry is not issued again until an entry
  is freed or an operation commits.
- Overflow entries that stay taken until their release leaves the batch. The
  scan marks a timed-out entry as expiring unless the operation in D matches
  it, and a registered request one cycle later issues a scrub of the set that
  releases it.
- The fast scrubber, which reads the set when a way entry has timed out,
  ahead of returns and intake once two cycles have passed, and a scrub in
  idle slots while an entry has timed out or a record is dead.

The model differs from the RTL in these details, none of which changes the
order of commits:

- A kept record is written when its entry is one model tick old, where the
  RTL writes it after 47 ticks of 1/24 us.
- The fast scrubber reads the set only when a timeout is due, where the RTL
  reads every set with waiting entries once a sweep. A read that finds
  nothing due only takes a slot, and arrivals in the model can be delayed by
  any number of cycles anyway.
- The overflow key compare is made in D from the entries' state, where the
  RTL compares in C and takes an entry written in that cycle from the same-key
  flag of the W bypass. Both give the key of the operation just ahead.
- The release port has no output register. ``release_ready`` chosen freely
  each cycle gives every emission timing that the register allows.
- The batch releases in the order that the decision produces (timeouts in
  intake order, then way hits, then overflow entries, then the intake). The
  RTL orders the timeouts of different keys by way, which the release port's
  checks do not care about.

A tick falls between the decide stage of a cycle and the rest of it. D
decides with the ages that its C judged, and every other stage sees the new
ones, as in the RTL, where C judges from the time of its own cycle. A tick
never falls in a cycle in which a way is written while an operation is in C,
because that operation takes the way from H as never timed out, dead or due
for a write. The RTL's 46 ticks of slack cover that case. A tick also waits
until every timed-out entry has been released and every flow-writing release
has left the batch.

Checks, after every cycle:

- The set and overflow entries as the next decide stage would see them equal
  the reference, and so do the flow words whenever the batch holds no
  flow-writing release. Every held packet has exactly one entry, which
  carries its key and flow.
- Each commit releases the same packets, in the same order and of the same
  kind (hit or not), as the reference operation. An intake that commits must
  not stall in the reference, and an intake that stalls must find neither a
  live record nor a flow word of its key in the reference.
- At the release port, the checks of the message model: never twice, intake
  order, the packet's own key and flow.
- Intakes reach the table in intake order.
- No packet waits while a live record of its key exists.
- A stalled intake waits only while every overflow entry is in use.
- From every state, a state is reachable in which no packet is held
  (liveness). A packet in the ring counts as held, so a stall that never ends
  fails here.

This is the refinement that we check: the pipeline's releases equal those of
the decisions applied atomically in commit order, and commit order is
bank-slot order except that a cancelled operation commits when it is issued
again.

Decisions
---------

The rules left these choices open. We took them as the chapter
Expected-packet table and flow state takes them. D8 and D11 follow
``rsync_match_bank`` and ``rsync_match_overflow``, which the chapter does not
state in full.

- D1. One returned record a key. A repeated return refreshes it.
- D2. A return that releases packets from the ways keeps its youngest way
  entry as the record. Otherwise the record goes over a live record of the
  key, else into a free way or one whose entry times out in this lookup, else
  over the oldest record. Only with every way waiting is it dropped.
- D3. A record or flow word that reaches RET_LIFE no longer counts at once.
  In the message model it reads as free. In the pipeline model a dead record
  keeps its way until an operation on the set frees it, and a free or
  timed-out way is taken before it, as in the RTL.
- D4. Every operation first releases the timed-out way entries of its set, in
  intake order, as timeouts. A return therefore never releases a timed-out
  way entry as a hit.
- D5. An intake whose predecessor has a live record or flow word releases
  every older waiting packet of the same key first, in intake order, then
  itself. It writes no flow word and no record.
- D6. Flow words are written only by hit releases. A packet released at once
  or by its timeout writes none.
- D7. An intake takes an overflow entry when no way is free or returned, or
  when an overflow entry already waits on its key. This keeps every way entry
  of a key older than its overflow entries.
- D8. An intake decides whether it stalls and whether it goes to an overflow
  entry from the set as it was before its own timeouts are released. It then
  takes a free way or one whose entry times out in this intake. Only an
  intake without evidence stalls, as rule 6 gives overflow entries to
  waiting packets alone. The stall takes the flow evidence judged in C. A
  live record of the key never meets a stall, as the invariant that no
  packet waits on a live record shows. A stalled intake changes nothing, so
  its timeouts wait for the next operation or scrub that commits on the set.
- D9. CLEAR is atomic in the message model. The chapter makes it so by waiting
  for empty pipelines and holding intake and returns while ``clear_busy`` is
  high. Software issues CLEAR after the last return of the previous pass.
- D10. A flow word is stamped when its release leaves the batch. The model
  assumes that the batch drains within a tick.
- D11. A timed-out overflow entry is released as a timeout by the scrub that
  the scan asks for, after the set's own timeouts. Until then it still waits
  on its key, so a return of that key releases it as a hit, which Rule 5
  allows, and an intake of that key goes to an overflow entry. The scrub
  releases it only if it is still expiring in that scrub's D. The message
  model releases it with the next operation on its set.

Counterexamples
---------------

Each switch in the models restores an earlier rule or design when set false,
and ``model/run.sh`` checks that it still fails. The traces below are ones
that the verifier printed. With two threads another run can print another
trace with the same message. Traces name packets by intake order (p0 first),
keys K0 to K2 and flows F0 and F1.

.. list-table::
   :header-rows: 1
   :widths: 5 18 37 20 20

   * - id
     - switch, message
     - trace
     - rule change
     - bench test
   * - C1
     - ``HIT_KEEPS_RECORD``: no packet waits on a return that kept its record
     - p0 (K1, F1) waits. A return of K1 releases it and, under the old rule,
       leaves no record. p1 (K1, F0) finds no record and no flow word and waits
       for its timeout.
     - Rule 3: a return that releases packets keeps one returned record.
     - Hit in one flow, then a successor of the same predecessor in another
       flow within RET_LIFE: released at once.
   * - C2
     - ``CLEAR_FLOW_WORDS``: released on a flow word of an earlier pass
     - p0 (K1, F1) and p1 (K1, F0) wait, a return of K1 releases both and
       writes both flow words. CLEAR. p2 (K1, F1) of the next pass is released
       at once on the old pass's flow word.
     - Rule 8: CLEAR.TABLES also invalidates every flow word.
     - One capture replayed twice with CLEAR between the passes: no successor
       leaves before its predecessor of the same pass returns.
   * - C3
     - ``FLOW_WORD_EXPIRES``: released on an expired flow word
     - p0 (K1, F1) waits, and a return of K1 releases it. Two ticks later
       the record has expired, but p1 (K1, F1) is released at once on the flow
       word.
     - Rule 2: the flow word counts only for RET_LIFE after its write.
     - Hit, then a successor in the same flow after RET_LIFE + 2 us: it
       waits.
   * - C4
     - ``SCRUB_IN_ORDER``: release ahead of an older packet of the same
       predecessor
     - p0 (K1) and p1 (K0) wait in the two ways, p2 (K1) in the overflow
       entry. All pass TIMEOUT in one tick, and a scrubber that releases
       entries one at a time takes the overflow entry first. With two ways of
       one key it takes way 1 first.
     - D4: a scrub releases every timed-out entry of its set and of its
       overflow entries in intake order. An expired overflow entry waits for a
       scrub of its own set.
     - Two successors of one lost predecessor, the older in an overflow
       entry, time out in the same tick: they leave in intake order.
   * - C5
     - ``EVIDENCE_RELEASES_OLDER``: release ahead of an older packet of the
       same predecessor
     - p0 (K1, F1) and p1 (K0, F1) wait. A return of K1 releases p0 and keeps
       its record, and F1 names K1. A return of K2 replaces the K1 record.
       p2 (K1, F0) waits in its place. p3 (K1, F1) is released at once on its
       flow word, ahead of p2.
     - D5: evidence for a key releases the older waiting packets of that key
       first.
     - Set filled with records of other keys so that the record is replaced,
       then successors in two flows: intake order kept.
   * - C6
     - ``WAY_BYPASS``: compare read a way before its write-back reached the
       SRAM
     - A return of K0 leaves a record in the single way. p0 (K1) replaces it
       as it dies, and the scrub issued one cycle behind p0 to free the dead
       record decides while p0's write is in W. Its read found the record.
     - None. The data of a way that W or H writes must come from that
       register.
     - An intake into a way and a return of its key issued in the next
       cycle: released at once.
   * - C7
     - ``FLOW_BYPASS``: bank releases differ from the rules
     - p0 (K1, F0) waits in the single way. A return of K1 releases it and
       keeps the record. p2 (K1, F0) is accepted as the lookup commits, so
       its read comes in the cycle in which the release leaves, and the
       write still waits in the queue at its check. The result overrides the
       notice. p1 (K0, F0) replaces the record, and p2 finds no evidence.
     - None. The check of a read must overlay the write queue.
     - A hit, then a successor in its flow accepted as the hit's release
       leaves, with the record replaced before the successor issues:
       released at once.
   * - C8
     - ``BATCH_GUARDS_FLOW``: bank releases differ from the rules
     - p0 (K0) waits in the way and p1 (K0, F0) in the overflow entry. A
       return of K0 finds p0 timed out, releases p1 as a hit and writes its
       record into p0's way. ``release_ready`` falls after p0 leaves, with p1
       still in the batch. p2 (K1) replaces the record, and p3 (K0, F0),
       issued while p1's flow write waits, decides in the cycle in which p1
       leaves and finds no evidence.
     - None. An intake is not issued while its bank's batch holds a
       flow-writing release of its set.
     - As C7 with ``release_ready`` held low for some cycles after the
       return.
   * - C9
     - ``SQUASH_YOUNGER``: intake reached the table out of intake order
     - A return of K1 leaves a record, and p0, p1 and p2 (all K1) arrive in
       consecutive cycles. p0 is released at once into the batch, and
       ``release_ready`` falls. p1 is cancelled because the batch is busy, and
       p2, issued behind it, reaches D while p1 is the head.
     - None. Only the head of the ring may commit.
     - Intake on every cycle with a batch kept busy by ``release_ready`` low:
       intake order kept.
   * - C10
     - ``SQUASH_ONCE``: liveness property violated
     - A return leaves a record, and p0 leaves by its timeout with
       ``release_ready`` low. p1 is cancelled because the batch is busy, and
       p2 was issued behind it. From then on every intake that reaches D is
       squashed because the one before it was cancelled, and each squash winds
       issue back to p1. No return or due scrub takes a slot.
     - A squashed intake squashes nothing behind it and winds nothing back. In
       the model this is a livelock because the slow scrubber's forced read is
       left out. That read ends the chain within 64 cycles, so the cost is
       intake bandwidth.
     - Intake on every cycle with the ring full and the head cancelled for a
       busy batch: once the batch is empty, the held intakes commit in the
       next few cycles, not after the slow scrubber's next read.
   * - C11
     - ``STALL_WAITS_FOR_ROOM`` and ``SCRUB_WHEN_DUE``: liveness property
       violated
     - p0 (K0) waits in the single way and p1 (K1) in the overflow entry, with
       no return. p2, p3 and p4 (all K1) must take an overflow entry (D7), so
       they stall and are issued again in every slot. Both entries time out,
       but a stalled intake releases no timeouts (D8), the scrubs had only
       idle slots in the plan, and the scan never marks p1, since an intake
       of K1 is in D in every cycle.
     - A stalled head waits for a freed entry or a commit, and a due scrub
       goes ahead of returns and intake. The first alone removes the
       livelock. The second alone does not, since the scan leaves an entry
       that D matches to that operation.
     - Overflow entries full of successors of dropped predecessors and intake
       stalled: every packet leaves by its timeout.
   * - C12
     - ``LOOKUP_GUARDS_INTAKE``: bank releases differ from the rules
     - p0 (K1) waits in the single way and p1 (K0, F0) in the overflow entry.
       A return of K0 finds no room for its record and releases p1 as a hit.
       p2 (K0, F0) is issued while the lookup is in D, before the hit is in
       the batch. Its C comes before the hit's notice, so it finds no
       evidence and stalls for the overflow entry that p1 still holds, where
       the rules release it at once.
     - None. An intake is not issued while a lookup of its set is in C or D.
     - A return and, in the next two cycles, a successor in the hit's flow,
       in a set with no room for the record: released at once.
   * - C13
     - ``NOTICE_BYPASS``: bank releases differ from the rules
     - p2 (K0, F0) waits in the way. A return of K0 releases it, keeps its
       record, and the release writes F0. p3 (K0, F0) was accepted before the
       release left, so its read found no word, and without the notice its
       slot keeps that. The record dies before p3 decides, so p3 waits, where
       the flow word releases it.
     - None. Every accepted flow write is sent to the slots as a notice.
     - A successor accepted a few cycles before the hit of its flow leaves,
       deciding after the kept record has died but within RET_LIFE of the
       flow word: released at once.
   * - C14
     - ``EXPIRING_MATCHES``: bank releases differ from the rules
     - A record of K0 is in the single way. p0 (K1) replaces it and p1 (K0)
       waits in the overflow entry. A return of K0 is in C when a tick times
       out p0 and p1, and the scan marks p1. In D the lookup releases p0 as a
       timeout and writes its record, but an expiring entry no longer matches
       its key, so p1 stays. In a separate run with the reference holding p1 as
       the RTL does, a later intake of K0 is released at once on that record
       ahead of p1, after the scan's scrub is cancelled once for a busy batch.
     - D11. Found in the RTL of 716193e, where only a waiting overflow entry
       matched. The RTL from 1c0337f on lets an expiring entry match lookups
       and intakes of its key and has the scan's scrub release it only if it
       is still expiring in that scrub's D.
     - A lost predecessor's successors in overflow entries, a return of it
       swept across the scan's mark with ``release_ready`` low for a few
       cycles, and a further successor right behind: intake order kept.
   * - C15
     - ``STALL_SEES_FREED``: a stalled intake waits only while every overflow
       entry is in use
     - p0 (K0) waits in the way and p1 (K1) in the overflow entry. Both time
       out, a scrub releases p0, and p2 (K0) takes the way. The scan's scrub
       takes p1 into the batch. p3 (K0) reaches D in the cycle in which p1
       leaves: the batch is free, but the entry is still taken, so p3 stalls,
       and the freed entry of that cycle does not wake it.
     - None. Found in the RTL of 716193e, where the stall won over the freed
       pulse of the same cycle. The head then waited for the next commit on
       its set, in the worst case one slow sweep (16,896 cycles). The RTL from
       9dc283c on leaves the head free to issue when an entry is freed in the
       cycle of its stall.
     - Every overflow entry in use, the last release timed to leave while
       the next intake of a full set is in D: the intake commits within a few
       cycles.
   * - C16
     - ``STALL_SEES_FLOW``: bank releases differ from the rules
     - A return of K1 leaves a record in the single way, and p0 (K0, F0)
       takes its place. A return of K0 releases p0 as a hit, and the release
       writes K0 into F0. The kept record dies, p1 (K1, F0) takes the way and
       p2 (K1, F0) the overflow entry. p3 (K0, F0) finds F0 naming K0 but
       stalls, since the set holds only a waiting entry and the overflow
       entry is in use.
     - Rule 2 ahead of rule 6: an intake with evidence takes no overflow
       entry. The RTL up to 63fcdc4 decided the stall before the flow-state
       check. The RTL from cc4b16b on takes the registered flow evidence
       into the stall.
     - Set full of waiting entries and every overflow entry in use, then a
       successor whose flow word names its returned predecessor: released
       at once and counted in RELEASED, not in OVF_STALLS.

C4, C5, C10, C11, C14 and C15 were found by these models. C16 was in the
RTL up to 63fcdc4 and went unseen because the model then checked only that
a committed intake would not stall in the reference, and not the converse.
C1 to C3 are the second review's cases S1 and S2 of the design review, which
the models reproduce. C6 to C9, C12 and C13 show that each bypass, guard and
cancel of the chapter is needed.

Results
-------

A run of ``model/run.sh`` with two threads on the model files of the
current RTL. Only the run times and the counterexamples' state counts differ
from run to run.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - rules
     - pass
     - 2,015,176
     - 5,945,267
     - 48 s
   * - pipe_ways
     - pass
     - 1,249,291
     - 4,369,363
     - 175 s
   * - pipe_stall
     - pass
     - 1,100,227
     - 4,287,192
     - 100 s
   * - C1 to C9 and C12 to C16
     - fail as expected
     - 58 to 349,057
     - 88 to 1,202,117
     - 8 s or less each
   * - C10 (pipe_ways size)
     - fails as expected
     - 1,375,267
     - 4,791,327
     - 134 s
   * - C11 (one way, five packets)
     - fails as expected
     - 114,671
     - 341,261
     - 10 s

A whole run takes about fourteen minutes. C10 and C11 fail a liveness check,
which Rumur decides only after the whole state space. At the C11 size the
model passes with only ``SCRUB_WHEN_DUE`` false and fails with only
``STALL_WAITS_FOR_ROOM`` false.

What the models leave out
-------------------------

- Four ways, 16 overflow entries, two banks and 256 sets. The models have one
  set, so a bypass that ignored the set number is not caught, and the batch
  order across the two banks is not checked. With one bank there is one
  intake ring, so the pick between the rings, the block of younger intakes of
  the other ring behind a stalled head and the arrival stamps are not
  checked.
- Stamps, their 15-bit wrap and the time base. Ages saturate, so wrap is not
  checked. The chapter argues it. The kept record's intake stamp and its 46
  tick slack are below one model tick, so a kept record's life starts at its
  return in the model. The slot's recheck of its flow word every four cycles
  is left out, because the age is checked again in C.
- Ranks and the overflow age matrix. The model orders by intake index, which
  is what ranks and the matrix must reproduce.
- The slow scrubber and the flow scrubber. The flow scrubber writes only a
  word that it has read as dead, and skips the write when a queued write
  reaches that row in the cycle of its check, its judge or its write, so a
  read never finds less than a dead word would give. The model reads a dead
  flow word as free. Its hold of intake after 62 cycles is left out.
- CLEAR.TABLES and the sweep in the pipeline model, resets, the four return
  ports and their round robin, the output register of the release port, the
  egress queues and pacing. ``release_ready`` is never low across a tick
  while a flow-writing release waits.
- Cross-flow cases at the pipe_stall size, and a third return at the
  pipe_ways size (see Sizes).
- The plan's skipped read for an intake into a set without records. The
  chapter does not use it.
