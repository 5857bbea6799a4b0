Port partition
==============

The port partition ``rsync_port`` sits between one MAC and the core. Its
receive side takes 128-bit words from ``mac_rx``, parses the headers, hashes
the 52-byte field vector into a CRC-32C signature and crosses a match
descriptor into the core domain as soon as the last header word is in. Its
transmit side crosses released words from ``txq_`` into the MAC clock, holds
each frame's first word until the frame is due and can be sent without a gap,
and drives ``mac_tx``. Its ports are those of the Mudbank-RSYNC interface,
section Partition ports, with one parameter, ``TX_FIFO_DEPTH`` (13, legal 8
to 13).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - port_clkmux
     - clk_mac100, clk_mac50, clk_core
     - MAC clock root, MAC reset synchronizer, flush handshake of the two
       crossings
   * - port_rx_parse
     - MAC
     - input register, header decode, field capture, descriptor and status
       events
   * - port_rx_hash
     - MAC
     - vector assembly with the masks, CRC-32C in two stages
   * - port_desc_cdc
     - MAC to core
     - descriptor FIFO, 16 entries, Gray pointers, ``mac_rx_tready``, output
       skid buffer
   * - port_tx_fifo
     - core to MAC
     - input register, transmit FIFO, ``TX_FIFO_DEPTH`` entries, Gray
       pointers, start level
   * - port_tx_pace
     - MAC
     - replay clock, frame start, ``mac_tx`` output register, cut-frame end

The core side runs straight from the ``clk_core`` pin, which already carries
the top's core root with its own DFT mux. ``rst_core_n`` arrives synchronous to
that pin and is used as it is. The MAC side runs from ``mac_clk``, the output
of port_clkmux.

Core boundary
-------------

The constraints leave the top 70% of the core period on every ``desc_`` and
``txq_`` port, so the partition registers its side of that boundary. Every
core-side output is a flip-flop, and in the RTL every core-side input
reaches a flip-flop or a clock gate through at most two gates.

.. list-table::
   :header-rows: 1

   * - port
     - at the boundary
   * - ``txq_data``, ``txq_keep``, ``txq_last``, ``txq_time``, ``txq_late``
     - input register behind a clock gate, loaded when a word is taken
   * - ``txq_valid``
     - ANDed with ``txq_ready``, it enables that clock gate, sets the input
       register's valid flag and, with ``txq_last``, the frame-taken flag, and
       selects between two prepared values of ``txq_ready``
   * - ``txq_ready``, ``txq_drop``, ``txq_sent``, ``txq_cut``
     - registers
   * - ``desc_ready``
     - enable of the output register (the clock gate of ``desc_data``, the
       valid and status flags) and of the spare register's valid flag
   * - ``desc_valid``, ``desc_status``, ``desc_data``
     - output register

MAC clock root
--------------

``rsync_clock_mux`` selects clk_mac50 when ``cfg_rate50`` is high. Each input
has its own two-stage synchronizer of the select, gated by the other side's
enable, followed by a falling-edge flip-flop that drives an AND2 gate, so a
gate opens and closes only while its clock is low. An OR2 merges the two
gates, and a second AND2/AND2/OR2 stage selects ``scan_clk`` when
``test_mode`` is high. The enables settle from any start state within a few
cycles of the slower input once the select is known, which the four-state
check relies on.

The select must stay stable for at least eight cycles of the slower input
(20.5 ns in the MAC mux). A shorter pulse can leave both requests in their
synchronizers and open both gates for a cycle. ``cfg_rate50`` comes from a
register that software changes only with traffic stopped, so this holds in
use, but the register block should not let two writes toggle the bit within
that time.

Receive path
------------

A word is taken when ``mac_rx_tvalid`` and ``mac_rx_tready`` are high. The
input register keeps the word with every byte outside ``tkeep`` forced to
zero, so a field that the frame does not have reads as zero byte by byte. The
word index counts from 0 and saturates at 7.

.. list-table:: Receive pipeline, from the MAC edge that takes the last header word
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - input register
     - word, masked by ``tkeep``, last, bad, word index
   * - 1
     - decode
     - header decode of this word, decode and word registered
   * - 2
     - capture
     - vector bytes of this word, last header word, descriptor and status
       events
   * - 3
     - hash
     - vector assembly and masks, two 32-bit partial CRCs
   * - 4
     - FIFO write
     - partials and constant XORed, entry and write Gray pointer written
   * - 4 + 3 core
     - core synchronizer
     - write pointer seen in the core domain, phase included
   * - 4 + 4 core
     - output register
     - ``desc_valid``

From the MAC edge that takes the last header word to ``desc_valid`` this is 4
MAC cycles and at most 4 core cycles, 8.45 ns at 100G and 16.9 ns at 50G.
Counted like the latency budget, from the cycle in which that word is on the
pins, it is 5 MAC and 4 core cycles, the budget's receive terms exactly. The
output skid buffer adds no cycle when it is empty. The receive bench measures
at most 8.8 ns at 100G and 16.5 ns at 50G up to the core edge that takes the
descriptor. The decode has a register of its own because the decode of word 1
(tags, L3 start, IHL, protocol) followed by the field enables of all 50 vector
bytes did not fit one 1.28 ns cycle in a first estimate at SS.

Header decode
~~~~~~~~~~~~~

The L3 header starts at byte 14, 18 or 22. Word 0 holds the first EtherType
(bytes 12 and 13). Word 1 holds the second and third (bytes 16 and 17, 20 and
21), the IPv4 IHL byte when there is a tag, the protocol or next header and
the fragment field for every L3 start. So the decode is complete when word 1
is in, and later words use the registered decode. The decode stage decodes
word 0 and word 1 from the incoming word and the registered part of word 0,
and the capture stage works a cycle later on a registered copy of the word
and of its decode.

- A tag is 0x8100 or 0x88A8. At most two are skipped, and the EtherType
  after them is final even if it is a tag value.
- IPv4 is EtherType 0x0800 and IPv6 is 0x86DD, whatever the version nibble.
- The L4 header starts at L3 + 4 x IHL for IPv4 and at L3 + 40 for IPv6. L3
  starts 2 bytes past a multiple of 4, so L4 starts at 16 w + 4 a + 2 with
  word w from 0 to 5 and one of four alignments a.
- L4 fields are valid for protocol 6 or 17, and for IPv4 only when MF is clear
  and the offset is zero. Sequence, acknowledgement and flags need protocol 6.

Field capture
~~~~~~~~~~~~~

Every vector byte has one frame offset for a given L3 start, kind and L4
alignment, so it picks one of a few fixed bytes of the word in which that
offset falls, and is written when that word passes. Each vector byte is a
register behind its own clock gate, enabled when it is written or cleared.
All bytes are cleared at word 0. The MAC bytes taken at word 0 for a frame that
may not be IP are cleared again at word 1 when the tags lead to IP.

.. list-table:: Vector bytes and their frame offsets (L3 start E, L4 start T)
   :header-rows: 1

   * - vector bytes
     - IPv4
     - IPv6
     - neither
   * - 1
     - E + 9
     - E + 6
     - 
   * - 2 to 13
     - 
     - E + 8 to E + 19
     - 0 to 11
   * - 14 to 17
     - E + 12 to E + 15
     - E + 20 to E + 23
     - E - 2, E - 1 (bytes 14, 15)
   * - 18 to 29
     - 
     - E + 24 to E + 35
     - 
   * - 30 to 33
     - E + 16 to E + 19
     - E + 36 to E + 39
     - 
   * - 34 to 37
     - T to T + 3
     - T to T + 3
     - 
   * - 38, 39
     - E + 4, E + 5
     - 
     - 
   * - 40, 41
     - E + 2, E + 3 (total length)
     - E + 4, E + 5
     - 
   * - 42 to 49
     - T + 4 to T + 11
     - T + 4 to T + 11
     - 
   * - 50
     - T + 13
     - T + 13
     - 

The descriptor event is raised by the word that holds the last byte the
vector reads, or by ``tlast`` if the frame ends first, once a frame. That byte
is E - 1 for a frame that is neither IPv4 nor IPv6, E + 19 (IPv4) or E + 39
(IPv6) without valid L4 fields, and the later of that and T + 13 (TCP) or
T + 3 (UDP) with them. An IPv4 header with IHL below 5 puts T inside the L3
header, and the later byte then still covers the addresses. The status event
is raised by ``tlast`` with ``tuser`` as the bad bit.

Signature
~~~~~~~~~

The hash stage assembles the vector from the captured bytes: byte 0 from the
kind, bytes 40 and 41 as total length less 4 x IHL for IPv4, L4 bytes zeroed
when not valid, sequence to flags zeroed unless TCP, and the masked fields
zeroed by vector byte position, for every kind of frame. The masks come from
``cfg_hash_mask`` through a two-stage synchronizer in the MAC clock
(``u_mask_sync``), so the hash logic reads a register of its own clock and the
crossing ends at the first stage. Used raw, the masks reached the partial
signatures through up to 727 ps of logic at SS, and that left the top's part
of the crossing from its registers too little of the 833 ps bound. Software changes masks only with traffic
stopped. The bits are synchronized one by one, so a frame hashed while a mask
changes may see either value of each bit.

CRC-32C is linear, so the signature is a constant, the CRC of 52 zero bytes
with the initial value and final XOR, XORed with a fixed function of each
vector bit. A constant function builds the 32 x 416 bit matrix from the
reflected polynomial 0x82F63B78 at elaboration. Each signature bit is then the
parity of the vector bits in its row, computed as two partial parities over
bytes 0 to 25 and 26 to 51 in the hash stage and combined with the constant
in the write stage.

Descriptor FIFO
~~~~~~~~~~~~~~~

An entry is 35 bits: descriptor flag, status flag, bad bit and signature. A
frame whose last header word is also its last word writes one entry with both
flags, and the core side sends it as two transfers, the descriptor first. The
status of frame n and the descriptor of frame n + 1 come from different words,
so there is at most one write a MAC cycle.

The core side takes one transfer a cycle from the head into a two-entry skid
buffer, the output register and a spare register. It takes a transfer
whenever the spare is empty and the head is valid, which depends on registers
only. A two-transfer entry is read after its second transfer, and a flag
register marks that the descriptor has gone. When the output register is
free (``desc_valid`` low or ``desc_ready`` high) it loads the spare if the
spare is full, else the new transfer. When it is held, the new transfer goes
into the spare. The spare is full only while the output is held, so the head
is never taken into a full buffer, and with ``desc_ready`` high the buffer
passes one transfer a cycle. The two registers hold transfers that have left
the FIFO, so the receive path holds up to two transfers beyond its 16 entries
when the core stops.

The FIFO has 16 entries and 5-bit Gray pointers, each crossing through a
two-stage ``rsync_sync``. ``mac_rx_tready`` is a register. It is high when
the entries written, counting this cycle's write, less the read pointer as
seen, are at most 11. Five words can be on their way to the FIFO when a word
is taken on the new ``tready``: those in the input register and the decode,
capture and hash stages, and that word itself. Each word makes at most one
entry. At line rate an entry stays about 6 MAC cycles in the FIFO, so
``tready`` falls only when the core holds ``desc_ready`` low.

Transmit path
-------------

Transmit FIFO
~~~~~~~~~~~~~

An entry is 153 bits: data, keep as bit 0 and the highest byte index (5 bits,
since keep is contiguous from byte 0), last, capture time and late flag. Every
keep that is contiguous from byte 0 is carried exactly, the empty one
included, so every bit of ``txq_keep`` reaches ``mac_tx_tkeep``. A word is taken
when ``txq_valid`` and ``txq_ready`` are high. It goes first into the input
register, with keep as it came, and in the next cycle into its slot, with
keep encoded. The core can send one word a cycle while ``txq_ready`` is high.
Each slot is a register bank behind its own clock gate, as is the input
register.

The write pointer moves at the edge that writes a word into its slot, and it
is the only one that crosses. ``txq_ready`` is a register, high when the
words written, the word in the input register and a word taken this cycle,
less the read pointer as seen, are fewer than ``TX_FIFO_DEPTH``. Both values,
with and without a word taken, are prepared from registers, and
``txq_valid`` selects one.

The pointers count over 2 x DEPTH and cross as the reflected Gray code of
pointer + 2^(W-1) - DEPTH, with W = ceil(log2(2 x DEPTH)). That run of codes
is symmetric about the middle of the code space, so the wrap also changes one
bit, and every depth from 8 to 13 uses 5-bit pointers except 8, which uses 4.

Credit loop
~~~~~~~~~~~

The loop runs from the MAC edge that reads a slot to the MAC edge that can
read the refilled slot. The release unit holds its prefetched word on
``txq_`` while it waits for space, so the word is taken in the first cycle
``txq_ready`` allows.

.. list-table:: Credit loop, rate100 (rate50 doubles both periods)
   :header-rows: 1

   * - step
     - edge
     - ns
   * - read pointer register updated
     - MAC edge t0
     - 0
   * - first synchronizer stage takes it
     - first core edge after t0
     - 0.83
   * - second stage, pointer seen
     - next core edge
     - 0.83
   * - ``txq_ready`` register set
     - next core edge
     - 0.83
   * - word taken into the input register
     - next core edge
     - 0.83
   * - word written, write Gray pointer updated
     - next core edge
     - 0.83
   * - first synchronizer stage takes it
     - first MAC edge after that
     - 1.28
   * - second stage, word counted in the level
     - next MAC edge
     - 1.28
   * - slot read
     - next MAC edge
     - 1.28

Summed with a full period for each wait on the far clock, that is 5 core
cycles and 3 MAC cycles, 8.0 ns or 6.3 MAC cycles in both modes. A
synchronizer whose first stage goes metastable and resolves to the old value
adds one cycle of its clock, so with both resolving late the loop of that one
slot is 6 core and 4 MAC cycles, 10.1 ns or 7.9 MAC cycles. The slot is read
again ``TX_FIFO_DEPTH`` MAC cycles after t0 when the MAC side reads every
cycle, so depth 8 covers even that case, and every depth from 8 to 13 holds
line rate.

The two waits are not independent, and counted in MAC edges the loop is
shorter. The write pointer moves at most 5 core cycles after t0 (4.17 ns),
before MAC edge t0 + 4 (5.12 ns). The second stage then takes it by
t0 + 5, and the slot can be read again at t0 + 6, within the 6 MAC cycles
that the plan allows. With both first stages late, the pointer moves at most
6 core cycles after t0 (5.0 ns), still before t0 + 4, and the slot can be
read at t0 + 7. The input register added one core cycle to the loop, which
was 5 MAC edges before it (4 core cycles, 3.33 ns, before t0 + 3).

Frame start
~~~~~~~~~~~

While the core keeps up, a slot read at one MAC edge is readable again 6 edges
later, or 7 with both first stages late. At most 6 slots are then out of sight
of the MAC side, those read at the last 6 MAC edges, so a stream at line rate
shows at least ``TX_FIFO_DEPTH`` - 6 readable words. A frame starts when its
first word is at the head and one of these holds:

- ``TX_FIFO_DEPTH`` - 6 or more words are readable (6 at depth 12),
- its last word is readable, found by masking the slots' last flags with the
  readable window.

A frame started from an empty FIFO has then seen the core supply that many
words, and a frame behind another starts in the next cycle, because the
stream already shows that level. Once started, the MAC side takes a word every
cycle that the output register is free, and ``tvalid`` stays high to ``tlast``
as long as the core supplies the line rate. If the core falls behind, the word
is late and ``tvalid`` falls, so the guarantee rests on the release unit's
prefetch and share. A higher start level would make a stream at depth 8 wait
before every frame. A start level of 6 did so in the transmit bench and held
only 84% of the line at 60 to 200 bytes. A lower one, 1 at depth 8, would
start a frame on its first word alone.

From the core edge that takes a frame's first word into an idle partition,
the word that completes the start level is taken ``TX_FIFO_DEPTH`` - 7 core
cycles later and written a cycle after that. The MAC side then raises
``mac_tx_tvalid`` within three of its edges (phase, second synchronizer
stage, output register), (``TX_FIFO_DEPTH`` - 6) core + 3 MAC cycles in
all, 9.6 ns at depth 13 in rate100.

Pacing
~~~~~~

``cfg_pace_en`` and ``cfg_rate50`` are synchronized into the MAC clock. The
replay clock is an 18-bit count of 10.24 ns ticks, with a prescaler that wraps
after 8 cycles in rate100 and 4 in rate50. It is cleared to unloaded by a MAC
reset and while pacing is off, and loaded with the capture time of the next
frame that starts. A frame is due when pacing is off, the clock is unloaded,
the late flag is set, or bit 17 of (replay clock - capture time) is zero. The
start rule above and the due test together decide the start.

Output stage and cut frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mac_tx`` is driven from registers. The data register loads behind a clock
gate when a word is taken from the FIFO or a cut frame is ended. The keep
register loads with the valid flag and is cleared with it, so every keep bit
is a register output and all keep bits are zero on idle cycles. When
the core side asks for a flush, a frame that has started is ended with the
next word: data zero, keep all ones, ``tlast`` and ``tuser`` high. A word
already presented is not changed. The request is held in a register until
the output register takes the ending word, so a MAC that holds ``tready``
low through the whole flush still receives it next, and the next frame
starts a frame of its own.

Frame events
~~~~~~~~~~~~

The partition tells the core's counters what became of each frame whose last
word it took, so that a frame is counted as sent only once it has left on
``mac_tx``.

- The MAC side counts frames whose last word leaves without ``tuser`` in a
  3-bit Gray count, which crosses to the core through a two-stage
  synchronizer. The count is held only as that Gray register, and its
  increment works on the binary value decoded from it. A binary register
  beside it would have the same next state in its top bit, and synthesis
  would merge the two. The core side raises ``txq_sent`` once for each step
  of the count, one a cycle.
- The core side counts the frames whose last word it has taken and that are
  not yet reported (``frames_held``). A last word sets a flag register when
  it is taken and is counted from that flag a cycle later, so the ``txq_``
  inputs reach only registers.
- In a MAC flush the core side waits three cycles after its acknowledge rises
  and until every step of the count has been reported. Frames sent before the
  MAC reset are then all in, because the count moves at least one MAC cycle
  before the MAC side's request, which crosses with one stage more. It then
  raises ``txq_cut`` once a cycle for each frame still held. A word can be
  taken only in the first of the three cycles, so its frame is counted one
  cycle before the first cut. The acknowledge
  stays high for the rest of the MAC reset, far longer than it takes to
  report the at most ``TX_FIFO_DEPTH`` + 2 frames that the partition holds.

The MAC count is cleared whenever the MAC side sees the core side's request,
with or without a MAC reset, so every reset sequence that includes a core
reset leaves it known. A MAC reset alone never moves it, because the core side
is then still reporting the frames sent before it. The core side follows the
count without raising ``txq_sent`` during its own flush and for 15 cycles
after it, long enough for a clear made while the MAC side still saw the
request. ``txq_ready`` stays low until those 15 cycles have passed, so
every frame taken after a core reset is reported. A frame waiting in the output register across a core reset and
taken later is reported as sent, although the core reset cleared the frames
held.

Resets
------

A reset of one side flushes both halves of each crossing by a request and
acknowledge handshake in port_clkmux, shared by the two FIFOs. A side that is
reset raises its request and stops using its view of the far pointers. The
far side sees the request through a three-stage synchronizer, acknowledges it
and clears its own pointers. The requesting side clears its pointers only
when it sees the acknowledge, so neither side ever samples a pointer jump
that it still uses. Pointers cross with two stages, so every view has settled
before the handshake signal that releases it.

.. list-table::
   :header-rows: 1

   * - reset alone
     - MAC side
     - core side
   * - rst_mac_n
     - parser, pace state and replay clock cleared, ``mac_rx_tready`` low,
       pointers cleared on the acknowledge
     - ``txq_drop`` (the acknowledge) high until the MAC side is back,
       ``txq_ready`` low, pointers cleared
   * - rst_core_n
     - a started frame ended with ``tuser``, pointers cleared,
       ``mac_rx_tready`` low during the flush, receive entries made during the
       flush dropped
     - ``desc_valid`` and ``txq_ready`` low, pointers cleared on the
       acknowledge, ``txq_ready`` low for 15 cycles after the flush

The receive side keeps an in-packet flag that a MAC reset alone does not
clear. If a frame was being received when the MAC reset came, its remaining
words after the reset are taken and dropped through ``tlast``, with no
descriptor or status. The flag is cleared only while the MAC reset and the
core side's request are seen together, which is the case when every reset is
asserted together.

.. list-table:: Handshake time at the slowest clocks (rate50)
   :header-rows: 1

   * - reset
     - pointers cleared on both sides
     - back after the reset ends
   * - rst_mac_n alone
     - 9 MAC + 5 core, 31.4 ns
     - ``mac_rx_tready`` after 5 MAC (12.8 ns), ``txq_drop`` low after
       4 MAC + 6 core (20.2 ns)
   * - rst_core_n alone
     - 6 core + 6 MAC, 25.4 ns
     - MAC side after 1 core + 5 MAC, 14.5 ns; ``txq_ready`` after
       17 core, 28.3 ns

We count an N-stage synchronizer as N + 1 cycles of its clock (up to one
cycle of phase, N - 1 further stages and one cycle for a first stage that
resolves late) and each register after it as one cycle. Both are well inside
the 128 ns minimum reset.

A synchronous reset acts at the first edge at which it is seen, so
``mac_tx_tvalid`` can stay high for one MAC cycle into the synchronized MAC
reset and ``txq_ready`` for one core cycle into ``rst_core_n``.
``mac_rx_tready`` is masked by the synchronized reset directly.

In a MAC reset, ``txq_ready`` falls one core cycle after the core side's
acknowledge rises, since it is registered from the flush. ``txq_drop`` is
registered from the acknowledge as well, so the two change at the same edges
and ``txq_ready`` is never high with ``txq_drop``. A word taken in that one
cycle, or waiting in the input register, is dropped with the rest of the FIFO.

Scan
----

``scan_in`` and ``scan_en`` are ports without loads and ``scan_out`` is tied
low in the RTL. The eight chains are stitched at scan insertion. ``test_mode``
drives the test enable of every clock gate and the DFT stage of the MAC clock
mux.

Verification
------------

``tests/unit/run_port.sh`` lints the partition and the wrappers with
``verilator --lint-only -Wall``, reads them with Yosys ``read_slang``, builds
the benches with Verilator (``--binary --timing``, with the kit models in
``tb/models``) and runs them, and runs the four-state check with Icarus. Its
output goes to ``build/port``, or to the folder that ``PORT_BUILD`` names.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - checks
   * - port_sram_tb
     - 1
     - random reads and writes of the three SRAM wrappers, read data held
       while idle
   * - port_clkmux_tb
     - 4 seeds
     - random select changes and clock ratios, every output phase at least the
       faster input's half period, selected period after each change, scan
       clock
   * - port_rx_tb
     - 3 (one in rate50)
     - IPv4 TCP and UDP, IHL 0 to 15, fragments, IPv6 TCP, UDP and other,
       VLAN, QinQ, non-IP, frames cut at 1 to 64 bytes, all 16 masks, 1,500
       random frames with backpressure, one-word frames back to back, and
       descriptor latency, against a signature computed in the bench from the
       vector definition; the bench's CRC-32C gives 0xE3069283 for
       "123456789"
   * - port_tx_tb
     - depths 8, 12, 13, each in both modes
     - word contents, empty last words (keep all zero), keep all zero on idle
       cycles, one ``txq_sent`` for every
       frame sent whole and no ``txq_cut``, gap-free frames, 100% of MAC
       cycles carrying a word at 60
       to 1,518 bytes, frame start after a supply pause, pacing start times
       against the bench's replay clock, late flag, first word latency into
       an idle partition against (``TX_FIFO_DEPTH`` - 6) core + 3 MAC cycles
   * - port_reset_tb
     - 2 (one in rate50)
     - 24 resets of 128 ns in mid-traffic (MAC alone, core alone, both), the
       handshake done inside the reset, closed ports, ``txq_ready`` never high
       with ``txq_drop``, cut frames
       ended with ``tuser``, dropped remainder of a cut receive frame, all
       later traffic whole, with MAC backpressure; one ``txq_sent`` for every
       frame sent whole outside a core reset, and after each MAC reset alone
       exactly one ``txq_cut`` for every frame whose last word was taken and
       that did not leave; then 16 MAC resets alone over one-word frames, in
       which at least one last word must be taken in the first cycle of a
       flush
   * - port_flush_tb
     - 2 (one in rate50)
     - ten frames cut by a core reset while the MAC holds ``tready`` low
       through it: the word presented before the reset, then the abort word
       in the next cycle that ``tready`` is high, then the next frame whole
       and alone with one ``txq_sent``; 40 one-word frames offered as
       ``txq_ready`` opens after a core reset, each sent whole with one
       ``txq_sent``
   * - port_xcheck_tb
     - 6 (Icarus)
     - no control output unknown after minimum-length resets from an unknown
       state, in rate100 and rate50: both together, the core alone and then
       the MAC alone, and the MAC alone and then the core alone

Each of these checks was seen to fail on a broken copy of the RTL: a start
without the start level (gap after a supply pause), a late flag ignored
(frame held past its due time), the in-packet flag cleared by a MAC reset
alone (spurious descriptor), no cut-frame word (gap in a cut frame), an
unreset ``tlast`` or ``desc_status`` (unknown output), a MAC frame count
cleared only while both resets overlap (``txq_sent`` unknown after either
sequence of single resets) and an SRAM model that ORs writes. The flush
bench fails on the partition of 635e48c, whose abort word was not held until
the output register took it and whose ``txq_ready`` opened before the 15
settle cycles ended (8 of 10 cut frames without the abort word, 40 of 40
frames without ``txq_sent``). So were these broken copies of the boundary registers:
``txq_ready`` that leaves no room for the word in the input register (words
overwritten), a start level of ``TX_FIFO_DEPTH`` - 7 (gap after a supply
pause at depth 8) or - 5 (first word latency), ``txq_drop`` taken straight
from the acknowledge (``txq_ready`` high with ``txq_drop``), and a skid
buffer that drops the transfer taken while the output is held, overwrites a
full spare, leaves the spare behind a new transfer or never splits a
two-transfer entry (receive entries lost or out of order). The frame events
were seen to fail on a keep register left loaded on idle cycles, a
``txq_sent`` never raised, a ``txq_cut`` never raised, and a held-frame count
taken from the input register's valid flag, which misses a last word taken in
the first cycle of a flush (one ``txq_cut`` short, in the one-word resets
only). The keep path was seen to fail on keep bit 0 tied high (0001 on an
empty last word).

Size
----

At ``TX_FIFO_DEPTH`` 12, Yosys ``synth -flatten`` mapped to the ASAP7 RVT
cells gives the figures below. ``run_port.sh cells`` runs the same synthesis
at the default depth of 13, which gives 13,155 cells. The figures are before
placement buffering, clock tree and scan, so the placed partition will be
larger. The core boundary registers (input register, spare register and
their flags) account for about 200 flip-flops and 260 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 12,583
   * - of which flip-flops
     - 3,685
   * - of which clock gates
     - 81
   * - cell area
     - 2,256 um2
   * - planned cells
     - about 23,000

Synthesized one unit at a time, the units come to the figures below. The sum
is a little above the flat count, which optimizes across the unit boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - port_clkmux
     - 42
     - 24
   * - port_rx_parse
     - 2,418
     - 715
   * - port_rx_hash
     - 4,444
     - 67
   * - port_desc_cdc
     - 1,551
     - 668
   * - port_tx_fifo
     - 3,963
     - 2,038
   * - port_tx_pace
     - 486
     - 174

The plan's 23,000 cells is about twice the count. We did not add logic to
reach it. The signature alone takes 3,279 XOR and XNOR cells, and the
transmit FIFO is mostly its 12 x 153 storage bits, so each step of
``TX_FIFO_DEPTH`` moves the count by about 300 cells.
