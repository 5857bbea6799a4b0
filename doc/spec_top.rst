Top-level datapath
==================

The top's datapath takes packets from the replay source into the hold buffer,
hands each packet's decision to the match or straight to its egress port, and
reads released packets out to the partitions. Five units share it:

- ``rsync_ingress`` captures the 512-bit source stream, allocates cells, writes
  data and link entries and decides each packet at its last beat.
- ``rsync_buffer`` holds the eight data banks and two link banks, each with a
  short write queue and a read arbiter.
- ``rsync_release`` keeps a release queue and a cell reader for each egress
  port and returns cells to the allocator.
- ``rsync_regs`` is the AHB-Lite slave with the configuration registers, and
  keeps the counters in the core domain.
- ``rsync_clkgen`` divides clk_core, builds the core and hclk roots and
  releases the core reset.

Every unit except ``rsync_regs`` runs on the core root. The numbers below are
those of the RTL, and the unit testbenches in ``tests/unit`` check them
(``tests/unit/run_top.sh``).

Cell layout
-----------

A beat of 64 bytes fills one cell. Cell ``{group, row}`` is nine bits, and
word w of the cell (bytes 16w to 16w + 15) is kept at address ``row`` of data
bank ``4 * group + (w + row) mod 4``. A beat therefore writes the four banks
of one group in one cycle, and only the banks whose word holds data are
written. Rows come from the lowest free row of each group, so the lane of a
partial last word follows the row and does not settle on one bank.

Cells alternate groups within a packet, and the head's group alternates from
packet to packet, also across discarded packets. A stream of two-cell frames
(65 bytes) thus puts its full cells in both groups.

Link entries
------------

Every cell of a packet except its last has an entry at its own row of the link
bank of its group. The head entry carries the capture time, which comes with
the last beat, so it is written at the last beat. A single-cell packet writes
its head entry too, pointing at itself.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - next
     - next cell, or the cell itself for a single-cell packet
   * - 9
     - next_last
     - the next cell is the packet's last
   * - 15:10
     - next_bytes
     - bytes in the next cell if it is the last, 64 written as 0
   * - 33:16
     - time
     - capture time, head entry only (zero elsewhere)

A packet of n cells writes n - 1 entries: the entry of cell i - 1 at beat i
for i from 2, and the head entry at the last beat.

Intake pipeline
---------------

Every source input goes straight into a capture register at the west edge,
with no logic in front of it, because the inputs arrive half way through the
cycle. In the next cycle the beat takes its cell from the head of its group's
ready list, its words are rotated into lanes and enter the write queues of the
four banks of its group, which are the second register beside the bank pairs.
The link writes, the byte count of the last cell and the packet decision are
made from the capture register in the same cycle.

``src_tready`` is a register decided from registers only. The beat that it
admits is processed two cycles later, behind the beat in the capture register
and a beat that may be taken in the current cycle, whose ``tlast`` is not yet
known. The check covers every outcome of that beat (not taken, ending its
packet, or continuing it) and counts on no queue drains, because port reads
can hold them off. ``src_tready`` is high when all of these hold:

- every data queue of the group that the admitted beat can reach holds at
  most two entries after the capture register's write (three entries a
  bank), or one when the beat before it may write the same group first,
  which happens only when that beat would end its packet at an odd index,
- each link queue has room, after the capture register's writes, for the
  worst pair of writes of the next two beats: a packet end followed by a new
  head entry, or a continuing packet's predecessor entries and head entry
  (four entries a bank),
- each decision queue holds at most two entries, counting the one being
  written (four entries each),
- each group's ready list keeps a cell for the admitted beat after the takes
  of the capture register and of the beat that may be taken now,
- the core is out of reset and the match has finished initialising its
  tables (``clear_busy`` has fallen once since the reset); ``src_tready`` is
  also gated by the synchronized reset itself, so that no beat is taken in
  the first cycle of a reset.

The in-packet flag is the only state that follows an input directly: it is
one multiplexer behind ``src_tvalid`` and ``src_tlast``, so that it also
records a beat taken in the last cycle before a core reset.

A packet with ``pred_valid`` low goes to ``rsync_release`` directly, any
other becomes an intake operation of ``rsync_match``. The two kinds wait in
separate queues, each in packet order, so that an intake operation that the
match holds off never delays a packet that is released at once.

Discards
--------

The intake discards three kinds of packet. Each counts once in DROPPED, at
its ``tlast``.

.. list-table::
   :header-rows: 1

   * - case
     - detected
     - handling
   * - shorter than 60 bytes
     - first beat with ``tlast`` and ``tkeep[59]`` low
     - no cell is allocated
   * - longer than 1,536 bytes
     - beat 24 (the 25th) arrives
     - the chain ends at its 24th cell, later beats are not stored, and at
       ``tlast`` the chain goes to its egress queue marked for discard, where
       the reader frees it without sending
   * - cut by a core reset
     - in-packet flag set when the reset ends
     - every beat to ``tlast`` is taken and dropped

Frames of 60 to 1,536 bytes are stored, so a head cell always holds at least
four words, which the reader relies on.

The in-packet flag is set by a beat without ``tlast`` and cleared by one with
it. A core reset does not clear it, so the rest of a packet that the reset cut
is recognised. It is cleared only when every reset input is asserted together:
the core domain synchronizes ``rst_hclk_n`` and the four MAC resets beside its
own and treats the AND of all six as the system reset.

Allocation
----------

Each group keeps a free map of 256 bits, set by reset. A two-stage search
takes the lowest free row: the first stage picks the lowest 16-row word with a
free bit, the second the lowest free bit in that word, which it clears and
appends to a ready list of four rows. A search starts only while the ready
list has room for every search in flight, and one can come up empty when the
previous search took the word's last free row. Freed cells return through one
port a group, so up to two cells are freed a cycle.

Intake needs one ready cell in each group beyond the takes already decided, so
it is throttled as soon as either group runs short, until both have cells
again.

Buffer banks and write queues
-----------------------------

Each bank has one SRAM access a cycle. Port reads take priority over queued
writes. Among the ports, each bank grants round robin, so every port that
keeps asking gets at least a quarter of a contested bank. A queued write goes
to the SRAM when no port asks for the bank, or when a port asked in the
previous cycle for a row that still has a write in the bank's queue. Such a
read is refused while its row is queued, so it returns the new data of a
freshly written cell: it waits while the queue drains in order up to that
write. The drain decision is a register, so the SRAM address, write and clock
enable come from flops through a few gates, and the row compare only reaches
the grants. A refused read still enables the SRAM, which is harmless because
no port takes data that it was not granted. A read never needs data from the
capture register, since a packet is decided only after its last beat has
entered the queues.

.. list-table::
   :header-rows: 1

   * - bank
     - queue
     - writes a cycle
     - readers
   * - data (8)
     - 3 entries of row and 128-bit word
     - one
     - four ports
   * - link (2)
     - 4 entries of row and 34-bit entry
     - two
     - four ports

A queue entry holds its row, so every queue compares its rows with each
requesting port's row, qualified by an occupancy mask kept beside the count.
The queues are shift registers that drive the SRAM pins from their first
entry. A circular queue maps to about 800 more cells over the eight data and
two link banks, because of its read multiplexers, and gains no timing once the
drain decision is registered.

The bank loads of the Bank loads section hold for this organisation. At line
rate with source beats arriving as fast as the intake takes them, the path
bench delivers full line rate to all four ports:

.. list-table::
   :header-rows: 1

   * - frame (bytes)
     - source beats a cycle
     - words a port in 8,000 cycles
     - line rate
   * - 60
     - 0.496
     - 3,968
     - 3,968.3
   * - 65
     - 0.941
     - 4,681 to 4,682
     - 4,681.6
   * - 1,514
     - 0.680
     - 5,145 to 5,147
     - 5,147.4

Because ``src_tready`` takes no credit for drains, the third data entry is
what lets a bank that was read in the cycle after a write still take the
next beat of its group.

Release queues
--------------

Each egress port has a release queue of eight head cells in flip-flops, each
with a discard mark. A release of the match and a direct release of the
intake can arrive in the same cycle, in which case the match's release is
queued first, because it belongs to an older packet. Each queue has a
registered room flag, high while it can take two more entries, and
``release_ready`` and the intake's direct ready select the flag of their own
egress port, so that one full queue holds back no release to another port.

Reader and prefetch
-------------------

A port's reader takes the next head from its queue in the cycle that it is
idle, and in that same cycle issues the head's word 0 and its link entry.
Words 1 and 2 follow in the next cycles, and word 3 once the link entry is
back. An issued word or link read goes into a request register of the port,
which drives the banks and is held until it is granted, so the banks
arbitrate on flops only and the reader's own decisions stay out of the
bank arbitration. The next request can be issued in the cycle its
predecessor is granted. The link entry gives the capture time, whether the head is the only
cell (it points at itself) and the next cell. The reader moves to the next
cell once all words of the current one have been issued and its link entry is
back, and puts the cell in its group's free slot. The slot is offered to the
allocator only after the cell's last word request has been granted, so a freed
cell is never written again ahead of its own read.
A cell of the link entry's ``next_last`` needs no link read.

Words return in the cycle after their grant into a FIFO of four words (one
cell) a port, with their keep, last and first-word marks. A word is issued
only while the FIFO has room for it, the word in flight and the request
waiting for its grant. ``txq_valid``
follows the FIFO, and a packet's first word waits until its capture time is
back. ``txq_time`` and ``txq_late`` are one register a port, so the reader
starts a new packet only after the previous packet's first word has left.

MAC reset
---------

While ``txq_drop`` is high, a port sends nothing. A packet whose first word
has left is dropped: its words still in the FIFO or in flight are discarded,
and if the reader is still on it, the reader walks the rest of its chain by
link entries and frees the cells without reading data. TX_DROPPED counts the
packet once the FIFO, the word in flight and the reader are clear of it. A
packet that has not started is kept and sent once ``txq_drop`` falls, so the
port restarts at a packet boundary.

The transmit counters count where frames leave. The partition reports each
frame whose last word left on ``mac_tx_`` (``txq_sent``) and each frame that a
MAC reset flushed from its transmit FIFO after the core had passed its last
word (``txq_cut``). TX_FRAMES counts ``txq_sent``. TX_DROPPED counts the
release queue's own drops above and ``txq_cut``.

Late flag
---------

The match decides the late flag when it releases a packet, from the intake
stamp of the packet's table entry or overflow entry, and passes it with the
release. A packet is late when its stamp is at least 16,108 ticks of 1/24 us
old. The release queue keeps the flag beside the head cell, and the reader
loads it into the port's late register when it starts the packet, which is
then sent with ``txq_late``. A packet released at once, or without a
predecessor, is never late.

A stamp is taken anywhere within its tick, so a late packet has been held more
than 16,107 ticks (671.125 us), which is over 2^16 ticks of 10.24 ns (671.089
us), and every packet held 671.167 us or more is late. The hold counts from
the intake's decision in its table bank to the release. The few cycles in the
intake and release queues around it are not counted. Neither is the wait of an
intake stalled for a free overflow entry, since the entry is written only once
the stall ends.

Release latency
---------------

From the cycle in which ``desc_valid`` meets ``desc_ready`` for a
predecessor's return, the successor's first word is offered on ``txq_`` eight
core cycles later, when nothing contends:

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - rsync.sv, rsync_match
     - match descriptor accepted as a return
   * - 1
     - rsync_match
     - return held, bank issue (R): way SRAM reads
   * - 2
     - rsync_match
     - compare (C), release batch loaded
   * - 3
     - rsync_match
     - batch emits into the release register
   * - 4
     - rsync_release
     - ``release_valid`` accepted into the egress queue
   * - 5
     - rsync_release
     - reader takes the head, word 0 and head link entry issued
   * - 6
     - rsync_buffer
     - word 0 and head link entry granted from the request registers
   * - 7
     - rsync_buffer, rsync_release
     - SRAM data into the port FIFO, capture time registered
   * - 8
     - rsync_release
     - first word on ``txq_``, with its capture time

The path bench measures four cycles from ``release_valid`` accepted to the
first word on ``txq_`` in every uncontended case. A direct release, which
follows the last beat by one cycle, can find its head link entry still in the
link queue and then takes four.

Counters and registers
----------------------

Register reads and writes take no wait states. A counter read raises a
four-phase request into the core domain, where the counter is copied into a
holding register and acknowledged; the slave holds ``ahb_hreadyout`` low
until the acknowledge is back (up to four wait states at 250 MHz hclk and
1.2 GHz core). Because the request only rises after the previous acknowledge
has fallen, a reset of either side alone leaves the handshake clean: the
other side finishes or drops its half by itself. CLEAR.TABLES uses the same
handshake, and its acknowledge waits for ``clear_busy`` of the match to fall.
A write to CLEAR while a clear runs starts one more clear after it, and
STATUS.CLEAR busy stays high until both are done.

TIMEOUT and RET_LIFE reach the core by a third four-phase handshake, which
runs without pause. The hclk side copies both registers into holding
registers (``limit_timeout_us``, ``limit_ret_life_us``) only while its
request and the synchronized acknowledge are both low, and raises the
request at the same edge. It loads nothing during its own reset, which can
cut a request short while the core is still taking the words. The core
loads its own copies in the cycle in which the synchronized request first
shows high, and ``rsync_match_time`` derives its limits and age boundaries
from those copies. A written value
therefore reaches the core whole, at worst at the end of the round after the
one that was under way. ``scripts/latency_budget.py`` counts 72.5 ns for
that in rate50 with every first stage resolving a cycle late, against the
interface's 80 ns. A reset of the core alone
returns the core copies to 100 us until the first round after it, a few
core cycles after the reset ends, while the tables are empty and the ports
are still closed for the flow-state sweep.

Counter events are registered once and added to 32-bit counters in the core
domain. RX_FRAMES and RX_BAD count the partitions' status entries, which
``rsync.sv`` routes to the counters while match descriptors go to the match's
returns. TX_FRAMES and TX_DROPPED count the partitions' ``txq_sent`` and
``txq_cut`` events as above. RELEASED adds up to two releases a cycle (one
from the match, one direct).

Each partition has its own copy of CTRL.RATE50, CTRL.PACE_EN and the hash
mask, so that each copy can be placed beside its partition. The copies load
one hclk cycle after the registers that read back, and the rate and pacing
copies pass along the partition row from port 0 to port 3, so that synthesis
cannot merge them. A partition therefore changes rate up to 4 hclk cycles
after the core root. A CTRL.RATE50 change reaches the clock muxes only once
the previous change is 16 hclk cycles old, so that every mux select is held
longer than the slower input's eight cycles. Each partition takes every
bit of its copies into a synchronizer of its MAC clock. Single bits need no
more, and the hash mask and the rate bit change only while no traffic flows,
so no frame depends on the order in which their bits arrive.

Clocks and resets
-----------------

The divider runs on clk_core whenever clk_core runs, and is never held, so
the core root runs while ``rst_core_n`` is low and the synchronous resets of
the core take effect during the reset. ``rst_core_n`` is synchronized on the
raw clk_core and the divider is loaded once, in the first cycle of the reset,
which gives it a known phase a few clk_core cycles after the reset is
asserted. The load can lengthen one low phase of the divided clock, never
shorten one. At power-up the load's own flip-flop starts unknown in a
four-state simulation, and the divider is written so that an unknown load
condition takes the load, which is one of the phases the silicon can start
in. The root mux enables are then known a few cycles after ``cfg_rate50``.
The core reset seen by the core root and by the partitions is released 16
clk_core cycles after the synchronized reset ends. It comes from a flip-flop
because other domains synchronize it. The divider's flop drives the root mux
through a kit gate (``u_div_buf``), on whose output clk_core_div2 is defined.

``src_phase`` is a clk_core register, high in every cycle in rate100 and, in
rate50, in the clk_core cycle that ends with a rising edge of the divided
clock.

The hclk root is an ``rsync_clock_mux`` with hclk on both inputs, used only
for its scan mux, so that hclk has one clock root like the core.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized on
     - clears
   * - ``rst_core_n``
     - raw clk_core, then the core root and each partition's clk_core
     - core pipeline, buffer state, release queues, counters, core copies
       of TIMEOUT and RET_LIFE
   * - ``rst_hclk_n``
     - hclk root
     - AHB-Lite slave, hclk side of the counter, clear and TIMEOUT and
       RET_LIFE handshakes
   * - both together
     - hclk root (``rst_core_n`` synchronized there too)
     - configuration registers, the rate bit among them
   * - all six together
     - core root (``rst_hclk_n`` and the MAC resets synchronized there)
     - the source's in-packet flag

``ahb_hreadyout`` is low while the hclk side is in reset, so no transfer that
has started completes in reset, and it is high from the second cycle after
the reset ends.

Unit testbenches
----------------

``tests/unit/run_top.sh`` builds three benches with Verilator and the
behavioral kit models:

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - checks
   * - top_buffer_tb
     - random (two seeds), share
     - read data against a reference in which a write counts from the cycle
       it is queued, no grant of a row with a queued write, equal grants for
       four ports on one bank
   * - top_path_tb
     - traffic (two seeds), full, odd, macreset, corereset, latency, late,
       rate at 60, 65 (also through the match) and 1,514 bytes
     - every byte, keep, last and capture time of every frame in release
       order, discards and their DROPPED events, TX_DROPPED events, all 512
       cells free after draining, line rate, release latency, and the late
       flag carried to the frame that it belongs to (set after a hold of
       more than 671.09 us and never before); the match is a stand-in in the
       bench file that releases after a delay and flags holds of 805,400
       cycles
   * - top_regs_tb
     - access, resets, limits (two seeds)
     - register map, ignored byte writes, counters and wait states, clear
       handshake with a repeat, each reset alone and both together at the
       minimum length, resets during counter reads; in every run the core
       copies of TIMEOUT and RET_LIFE show only the old or the new value
       and the new one within 80 ns of a write, 100 from the first cycle of
       a core reset, the written value again within 80 ns of its end, and
       no change through an hclk reset alone; limits writes 80 values at
       random points of the handshake and resets each side alone six times
