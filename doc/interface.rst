Mudbank-RSYNC interface
=======================

This note gives everything that is seen at the ports and registers of the two
levels, ``rsync`` (the top) and ``rsync_port`` (the port partition, placed four
times as ``u_port0`` to ``u_port3``). It is written to verify from. Sizes are
in ``rtl/rsync_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - period
     - notes
   * - clk_core
     - both
     - 0.833333 ns
     - core PLL. At the partition the pin carries the top's core root:
       clk_core in rate100, clk_core_div2 in rate50, scan_clk in shift
   * - clk_mac100_N / clk_mac100
     - top / partition
     - 1.28 ns
     - per MAC, asynchronous to every other clock. Both MAC clocks of a port
       must run, whatever the rate, from before the port's reset ends
   * - clk_mac50_N / clk_mac50
     - top / partition
     - 2.56 ns
     - per MAC, asynchronous. Both MAC clocks of a port must run, whatever
       the rate, from before the port's reset ends
   * - hclk
     - top
     - 4.0 ns
     - AHB-Lite fabric clock, asynchronous
   * - scan_clk
     - both
     - 10.0 ns
     - tester clock, used only with test_mode high
   * - rst_core_n
     - both
     - 
     - active low, synchronous, synchronized in the core root domain
   * - rst_macN_n / rst_mac_n
     - top / partition
     - 
     - active low, synchronous, synchronized in the port's MAC root domain
   * - rst_hclk_n
     - top
     - 
     - active low, synchronous, synchronized in the hclk domain

A reset must be held low for at least 32 hclk cycles (128 ns). This covers the
flush handshakes of every crossing that a reset touches, the slowest of which
reach hclk.

What a reset of one domain alone does:

- ``rst_core_n`` clears the core pipeline, the buffer and table contents (all
  cells free, every entry invalid), the release queues and the counters. Each
  partition ends a frame that it has started on ``macN_tx`` at once, with
  ``tlast`` and ``tuser`` high on the next word it sends. A source packet cut
  by the reset is discarded through its ``tlast`` once the reset ends.
- ``rst_macN_n`` clears partition N's MAC side. A frame being sent to that MAC
  is dropped from its release queue, its cells are freed, and the queue starts
  again at the next packet. A frame being received is discarded through its
  ``tlast`` after the reset ends, so its payload is never parsed as a header.
  When ``rst_macN_n`` and ``rst_core_n`` are low together, the receive side
  forgets a frame in progress, and the MAC must start a new frame after the
  reset. A MAC reset also clears the port's descriptor FIFO. A frame whose
  header word (the word that holds the last byte of the signature's field
  vector, at most the sixth) was taken less than 7 ns before ``rst_macN_n``
  falls (3.5 ns in rate100) may give no return, and so may a frame whose
  descriptor still waits behind others when the reset reaches the core side,
  at most 18.6 ns after it falls (9.3 ns in rate100).
- ``rst_hclk_n`` clears the AHB-Lite slave and the counter crossings. The
  configuration registers, the rate bit among them, keep their values.
- The configuration registers are reset only when ``rst_hclk_n`` and
  ``rst_core_n`` are low together.

While the logic behind a port is in reset or initialising, that port accepts no
transfer: ``src_tready`` and ``macN_rx_tready`` stay low and ``ahb_hreadyout``
stays low for a transfer that has started.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - CTRL.RATE50
     - test_mode
     - scan_en
     - core root
     - MAC roots
   * - rate100
     - 0
     - 0
     - 0
     - clk_core
     - clk_mac100
   * - rate50
     - 1
     - 0
     - 0
     - clk_core / 2
     - clk_mac50
   * - shift
     - any
     - 1
     - 1
     - scan_clk
     - scan_clk

Software changes CTRL.RATE50 only while no traffic flows. The switch takes
effect at every clock root within 2 us, and STATUS.RATE50 shows it. CTRL reads
back the value last written at once, but a change is passed to the clock muxes
only when the previous change is at least 16 hclk cycles (64 ns) old. Each mux
select therefore stays put for at least eight cycles of its slower input
however often software writes, and the last value written takes effect.
Packets held in the buffer stay there across a switch. In rate50 the source
interface runs on the divided clock. ``src_phase`` (a clk_core output) is high
in the clk_core cycle that ends with a rising edge of the divided clock, and
high in every cycle in rate100.

Ports of ``rsync``
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - src_tvalid, src_tready
     - in, out
     - 1
     - core root
     - AXI4-Stream handshake
   * - src_tdata
     - in
     - 512
     - core root
     - packet bytes, byte 0 in bits 7:0
   * - src_tkeep
     - in
     - 64
     - core root
     - contiguous from byte 0, all ones except on the last beat
   * - src_tlast
     - in
     - 1
     - core root
     - last beat of a packet
   * - src_tuser
     - in
     - 65
     - core root
     - packet descriptor, read on the last beat only (see below)
   * - src_phase
     - out
     - 1
     - clk_core
     - divided clock phase
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave
   * - ahb_hreadyout, ahb_hrdata, ahb_hresp
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave
   * - macN_rx_tvalid, macN_rx_tready, macN_rx_tdata, macN_rx_tkeep, macN_rx_tlast, macN_rx_tuser
     - in, out, in, in, in, in
     - 1, 1, 128, 16, 1, 1
     - MAC root N
     - received frames; tuser on the last word flags a bad frame
   * - macN_tx_tvalid, macN_tx_tready, macN_tx_tdata, macN_tx_tkeep, macN_tx_tlast, macN_tx_tuser
     - out, in, out, out, out, out
     - 1, 1, 128, 16, 1, 1
     - MAC root N
     - released frames; tuser on the last word asks the MAC to abort the frame
   * - test_mode, scan_en
     - in
     - 1
     - static, scan_clk
     - test controls
   * - scan_in, scan_out
     - in, out
     - 52
     - scan_clk
     - chains 0 to 19 are the top's own, chains 20 + 8N to 27 + 8N are partition N's

Frames on every stream exclude the FCS. The source sends frames of 60 to 1,518
bytes. A frame longer than 1,536 bytes (24 cells) is discarded whole and counted
in DROPPED.

Every bit of ``macN_tx_tkeep`` is driven from a register. It is contiguous
from byte 0 while ``macN_tx_tvalid`` is high and all zero while it is low.

Source descriptor (src_tuser)
-----------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - egress
     - port that sends the packet
   * - 11:2
     - flow
     - flow number, 0 to 1,023
   * - 12
     - pred_valid
     - the packet waits for a predecessor
   * - 44:13
     - pred_sig
     - the predecessor's signature
   * - 46:45
     - pred_port
     - the port on which the predecessor returns
   * - 64:47
     - capture_time
     - capture time in ticks of 10.24 ns, modulo 2^18 (a window of 2.684 ms)

Signature
---------

The signature of a received frame is CRC-32C (reflected, initial value and
final XOR 0xFFFFFFFF, so that the nine bytes "123456789" give 0xE3069283)
over a 52-byte field vector built from its headers. The vector holds only fields
that a device under test does not rewrite. TTL, hop limit and every checksum are
never in it. Up to two VLAN tags (0x8100, 0x88A8) are skipped.

.. list-table::
   :header-rows: 1

   * - vector bytes
     - IPv4 or IPv6 frame
     - masked by HASH_MASKn bit
   * - 0
     - 4 for IPv4 (EtherType 0x0800), 6 for IPv6 (0x86DD), 0 otherwise
     - 
   * - 1
     - IPv4 protocol or IPv6 next header
     - 
   * - 2 to 17
     - source address (IPv4 in bytes 14 to 17, bytes 2 to 13 zero)
     - 0
   * - 18 to 33
     - destination address (IPv4 in bytes 30 to 33)
     - 1
   * - 34, 35
     - TCP or UDP source port
     - 2
   * - 36, 37
     - TCP or UDP destination port
     - 3
   * - 38, 39
     - IPv4 identification, zero for IPv6
     - 
   * - 40, 41
     - IP payload length (IPv4 total length less 4 x IHL, IPv6 payload length)
     - 
   * - 42 to 45
     - TCP sequence number
     - 
   * - 46 to 49
     - TCP acknowledgement number
     - 
   * - 50
     - TCP flags (byte 13 of the TCP header)
     - 
   * - 51
     - zero
     - 

Fields are in network byte order. A masked field and a field that the frame
does not have read as zero. TCP and UDP fields are taken only when the protocol
is 6 or 17, and for IPv4 only when the packet is not a fragment (MF clear and
offset zero). The IPv4 L4 header starts at 4 x IHL. For a frame that is neither
IPv4 nor IPv6, byte 0 is zero, bytes 2 to 15 are the frame's first 14 bytes
(destination, source, EtherType after the tags) and the rest is zero.

The descriptor leaves the partition as soon as the word that holds the last
vector byte is in, or at tlast if the frame ends first. The frame's end status
follows it separately and only reaches the counters.

Software changes HASH_MASKn only while no traffic flows on port n. The port's
hash stage takes the new mask within one hclk cycle and three MAC clock cycles
after the register reads it back (under 12 ns in rate50). A frame hashed
during a change can see the old or the new value of each mask bit.

Hold and release rules
----------------------

Packets are released to their egress port's queue and leave in release order.

1. A packet without a predecessor is released at once.
2. A packet whose predecessor (pred_sig, pred_port) has a live returned record
   is released at once. A record is live for RET_LIFE after its return. The
   flow-state word of the packet's flow counts as such a record when it names
   the same predecessor and was written less than RET_LIFE ago. A flow-state
   word is timed from the release that wrote it. Evidence for a predecessor
   first releases every older packet still waiting for the same predecessor,
   in intake order, so that packets naming one predecessor always leave in
   intake order, whatever their flows.
3. Otherwise the packet waits. A return of signature S on port P releases every
   waiting packet that names (S, P), in intake order, leaves one returned record
   for (S, P), and writes (S, P) into the flow-state word of each released
   packet's flow.
4. A return that releases nothing leaves a returned record for (S, P). In a full
   set the record replaces the set's oldest returned record.
5. A packet that has waited for TIMEOUT is released and counted in TIMEOUTS.
   Timeouts of packets that name one predecessor leave in intake order. A
   return that finds a packet already past its TIMEOUT may release it either
   as a hit or as a timeout.
6. A set of the expected table holds four entries. Waiting entries take
   precedence: a waiting insert into a full set replaces the set's oldest
   returned record. With four waiting entries, or with an overflow entry
   already waiting for the same predecessor, the packet takes one of 16
   overflow entries. With all 16 in use the packet waits until one frees, and
   so does every packet with a predecessor taken after it, even one that its
   flow word would release at once. Packets without a predecessor pass the
   waiting intakes and are released at once. src_tready falls once the intake
   queues are full, at most 10 packets with a predecessor after the waiting
   one. A shortage of buffer cells or of egress queue room can lower it
   earlier. A returned record for a set with four waiting entries is
   dropped and counted in RET_DROPPED.
7. An intake and a return that name the same (S, P) are ordered by the cycle in
   which each reaches the signature's table bank: the return wins when both
   arrive together. Either order releases the packet exactly once.
8. CLEAR.TABLES invalidates every returned record and every flow-state word.
   Software uses it before a capture is replayed again, after the last return
   of the previous pass. A return that meets a clear releases what waits for
   it; whether its record survives the clear is free.

Bank and set of a signature: bank = sig[0], set = sig[8:1]. Flow-state bank =
flow[1:0], row = flow[9:2].

Release order at an egress port is the order of release. Packets released by
one return leave in their intake order, ahead of a packet that is released at
once in a later cycle.

Pacing
------

A frame's first word is held at the partition until the port's replay clock
reaches the frame's capture time, unless CTRL.PACE_EN is low or the frame is
late. The replay clock counts ticks of 10.24 ns (8 clk_mac100 or 4 clk_mac50
cycles). It is loaded with the capture time of the first frame that reaches the
partition after pacing is enabled or after the port's MAC reset. A frame is due
when (replay clock - capture time) mod 2^18 is below 2^17. A frame that the core
has held for more than 2^16 ticks (671 us) is sent with the late flag, which
overrides the comparison. The hold counts from the packet's entry into the
expected table to its release. Every frame held 671.17 us or more is late, and
no frame held 671.09 us or less. Gaps longer than the window are the source's
to pace.

Once started, a frame is sent without a gap: ``tvalid`` stays high to ``tlast``
while ``tready`` is high.

Partition ports (``rsync_port``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core, clk_mac100, clk_mac50, scan_clk
     - in
     - 1
     - 
     - clocks
   * - rst_core_n, rst_mac_n
     - in
     - 1
     - 
     - resets
   * - test_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - scan_clk
     - test
   * - mac_rx_tvalid, mac_rx_tready, mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast, mac_rx_tuser
     - in, out, in, in, in, in
     - 1, 1, 128, 16, 1, 1
     - MAC root
     - as macN_rx at the top
   * - mac_tx_tvalid, mac_tx_tready, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser
     - out, in, out, out, out, out
     - 1, 1, 128, 16, 1, 1
     - MAC root
     - as macN_tx at the top
   * - desc_valid, desc_ready
     - out, in
     - 1
     - clk_core
     - descriptor handshake
   * - desc_status
     - out
     - 1
     - clk_core
     - 0: match descriptor, 1: end-of-frame status
   * - desc_data
     - out
     - 32
     - clk_core
     - signature, or for a status entry bit 0 = bad frame
   * - txq_valid, txq_ready
     - in, out
     - 1
     - clk_core
     - released words handshake
   * - txq_data, txq_keep, txq_last
     - in
     - 128, 16, 1
     - clk_core
     - frame words
   * - txq_time, txq_late
     - in
     - 18, 1
     - clk_core
     - capture time and late flag, read on a frame's first word
   * - txq_drop
     - out
     - 1
     - clk_core
     - the MAC side is in reset: the core drops the frame in progress and
       sends nothing until it falls
   * - txq_sent
     - out
     - 1
     - clk_core
     - one-cycle pulse for each frame whose last word left on mac_tx without
       tuser
   * - txq_cut
     - out
     - 1
     - clk_core
     - one-cycle pulse for each frame whose last word the partition took on
       txq and that a MAC reset flushed before it left whole
   * - cfg_rate50, cfg_pace_en, cfg_hash_mask
     - in
     - 1, 1, 4
     - asynchronous
     - configuration from registers of the top that serve this partition
       alone, each bit synchronized into the MAC clock. cfg_rate50 and
       cfg_hash_mask change only while no traffic flows, cfg_pace_en at any
       time

Registers
---------

AHB-Lite, 32-bit words, little endian. Only word accesses are defined. Byte and
halfword writes are ignored, and every read returns the whole word. Addresses
not listed read zero and ignore writes. Bits outside a register's fields read
zero, and writes to them are ignored. Every response is OKAY. A read of a
counter may add wait states while the value crosses from the core domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5253594E
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RATE50, [1] PACE_EN
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] RATE50 in force at the core root, [1] CLEAR busy
   * - 0x00C
     - TIMEOUT
     - RW
     - 100
     - [9:0] waiting-packet timeout in us, 1 to 1,023; a packet is released
       between TIMEOUT and TIMEOUT + 2 us after its intake. A new value
       applies, within 80 ns of the write, to packets already waiting,
       counted from their own intake.
   * - 0x010
     - RET_LIFE
     - RW
     - 100
     - [9:0] returned-record lifetime in us, 1 to 1,023, with the same
       resolution. A new value applies, within 80 ns of the write, to
       records and flow-state words already written, counted from their own
       return or release. A record or word that has died and been cleared
       stays gone.
   * - 0x014
     - CLEAR
     - WO
     - 
     - [0] TABLES: invalidate returned records and flow-state words
   * - 0x020 + 4n
     - HASH_MASKn
     - RW
     - 0
     - [3:0] signature field masks of port n (n = 0 to 3)
   * - 0x040 + 16n
     - RX_FRAMESn
     - RO
     - 0
     - frames received on port n
   * - 0x044 + 16n
     - RX_BADn
     - RO
     - 0
     - of those, with tuser set on the last word
   * - 0x048 + 16n
     - TX_FRAMESn
     - RO
     - 0
     - frames whose last word left on ``macN_tx`` without ``tuser``
   * - 0x04C + 16n
     - TX_DROPPEDn
     - RO
     - 0
     - released frames that a reset of MAC n dropped or cut
   * - 0x080
     - RELEASED
     - RO
     - 0
     - packets released at once or by a return
   * - 0x084
     - TIMEOUTS
     - RO
     - 0
     - packets released by their timeout
   * - 0x088
     - RET_DROPPED
     - RO
     - 0
     - returned records not kept (set full of waiting entries)
   * - 0x08C
     - OVF_STALLS
     - RO
     - 0
     - intake operations stalled with every overflow entry in use
   * - 0x090
     - DROPPED
     - RO
     - 0
     - source packets discarded (too long, or cut by a core reset)

Counters are 32 bits and wrap. They are cleared by ``rst_core_n``.

Every frame released to port n ends in exactly one of TX_FRAMESn and
TX_DROPPEDn, unless a core reset clears the counters first. A MAC reset counts
in TX_DROPPEDn every frame whose first word has crossed to the partition but
that has not left whole, wherever its words are, the frame that it cuts at the
interface among them. A word counts as having left only if it was taken at an
edge at which the partition's MAC side was out of reset. TX_FRAMESn counts a
frame within 10 core cycles of its last word leaving, and the drops of a MAC
reset are counted before the next frame of that port crosses to the
partition. A frame ended with ``tuser`` by a core reset is counted in neither.
