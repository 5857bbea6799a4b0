===========================
Mudbank-RSYNC specification
===========================

Mudbank-RSYNC is the replay synchronizer of a four-port 100GbE traffic-replay
ASIC in ASAP7. A replay source streams captured packets into it, each tagged
with its flow and the signature of its predecessor. We keep each packet in an
on-chip buffer until its predecessor has come back through the device under
test on the other port of its pair, or until a programmable timeout expires,
and then send it paced to its capture time. Ports 0 and 1 form one pair, ports
2 and 3 the other.

The block is built at two levels. The top, ``rsync``, holds the core pipeline,
all 22 SRAMs, the registers and the clock generator. The port partition,
``rsync_port``, is hardened once and placed four times as ``u_port0`` to
``u_port3``. Everything seen at the ports and registers, including the hold and
release rules and the reset behaviour, is fixed by the Mudbank-RSYNC interface,
which this specification follows. The chapters below add how the design meets
it and derive its sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - level
     - unit
     - function
     - clock
   * - rsync_port
     - port_clkmux
     - glitch-free select of clk_mac100 or clk_mac50, DFT select of scan_clk
     - MAC inputs
   * - rsync_port
     - port_rx_parse
     - header parser for Ethernet, up to two VLAN tags, IPv4, IPv6, TCP and
       UDP, one 128-bit word a cycle
     - MAC root
   * - rsync_port
     - port_rx_hash
     - CRC-32C signature over the field vector, with the port's masks
     - MAC root
   * - rsync_port
     - port_desc_cdc
     - descriptor FIFO into the core domain, Gray-coded pointers
     - MAC root, clk_core
   * - rsync_port
     - port_tx_fifo
     - transmit crossing FIFO of TX_FIFO_DEPTH entries (8 to 13)
     - clk_core, MAC root
   * - rsync_port
     - port_tx_pace
     - holds a frame's first word until the replay clock reaches its capture
       time
     - MAC root
   * - rsync
     - rsync_clkgen
     - divide-by-two, core root mux and its DFT mux, at the northeast corner
     - clk_core
   * - rsync
     - rsync_ingress
     - 512-bit source intake, cell allocation, data and link writes
     - core root
   * - rsync
     - rsync_buffer
     - eight data banks, two link banks, bank arbitration and write queues
     - core root
   * - rsync
     - rsync_match
     - expected-packet table, 16 overflow entries, bank pipelines, scrubber
     - core root
   * - rsync
     - rsync_flow
     - flow-state table, one word a flow
     - core root
   * - rsync
     - rsync_release
     - four egress queues, one prefetched cell a port, words to the partitions
     - core root
   * - rsync
     - rsync_regs
     - AHB-Lite slave, registers, configuration and counter crossings
     - hclk

Synchronizers, clock gates, clock muxes and SRAMs are instantiated only
through the wrappers ``rsync_sync``, ``rsync_clock_gate``,
``rsync_clock_mux`` and ``rsync_sram_*``.

Operation
=========

In normal operation a packet goes through these steps:

- The source delivers one 512-bit beat a cycle, which is exactly one 64-byte
  cell. The intake takes a free cell for each beat, writes the words that
  hold data and links the packet's cells.
- On the last beat the descriptor in ``src_tuser`` decides. A packet without
  a predecessor is released at once. Any other packet becomes an intake
  operation in the table bank of its predecessor's signature. The operation
  reads the flow-state word of its flow and the predecessor's set. If either
  shows that the predecessor is back, the packet is released, otherwise it is
  written as a waiting entry.
- Each partition parses every received frame and sends the frame's signature
  to the core as soon as the last header word is in. In the core this is a
  return operation in the signature's bank. It releases every waiting packet
  that names it, in intake order, keeps a returned record and writes the
  flow-state word of each released packet's flow.
- Released packets join their egress port's queue. The release unit reads
  their cells, keeping one cell prefetched for each port, and sends 128-bit
  words over ``txq_`` to the partition. The partition crosses them into the
  MAC clock, holds the first word until the frame is due, and sends the frame
  without a gap.
- Scrubbers read the sets of each table bank, mostly in idle cycles, to
  release waiting packets whose timeout has passed and to free expired
  returned records.

The rules themselves, with their order where requests meet on one set, are
in the Mudbank-RSYNC interface, section Hold and release rules.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 34 24

   * - memory
     - macro
     - count
     - organisation
     - accesses
   * - hold buffer
     - fakeram_256x128
     - 8
     - 2 groups x 4 word lanes x 256 rows, 512 cells of 64 B
     - each data word written once and read once
   * - cell links
     - fakeram7_256x34
     - 2
     - one bank a group, one entry a cell
     - each entry written once and read once
   * - expected-packet table
     - fakeram_256x64
     - 8
     - 2 banks (``sig[0]``) x 4 ways x 256 sets (``sig[8:1]``)
     - intake: read, and write if it waits. Return: read, and write if it
       releases nothing
   * - flow state
     - fakeram_256x64
     - 4
     - 4 banks (``flow[1:0]``) x 256 rows (``flow[9:2]``)
     - read at each intake, written for each packet released by a hit

A cell is addressed as ``{group, row}``. Word ``w`` of the cell in row ``r``
is kept in lane ``(w + r) mod 4`` of its group, which is bank
``4 * group + lane``. A beat therefore writes the four banks of one group in
one cycle, and only the banks whose word holds data are written. The head
cell of each packet takes the other group from the previous packet's head, and
the cells of a packet alternate groups from there. Every cell has a link entry
except the last cell of a packet of two cells or more. The entry of the head
cell also carries the capture time.

The valid and returned flags of all 2,048 expected-table entries are
flip-flops, so a release, a timeout or CLEAR.TABLES changes an entry without
an SRAM write. Every intake and every return reads its set.
Each SRAM's clock is gated by its access enable inside the wrapper.

The SRAM Liberty views exist only at the typical corner. The read access is
218 ps there, 240 ps with the 10% derate that we apply at SS. Every timing and
power figure that rests on these views is an estimate and is marked est. in
this document.

Bank loads
----------

We derive every bank's load, in accesses a core cycle, for every frame size
from 60 to 1,518 bytes (1,514 untagged, 1,518 with a tag) with all four ports
at line rate. A frame of ``L`` bytes takes ``L + 24`` bytes on the wire, so at
100G the four ports carry ``5e10 / (L + 24)`` packets a second, 0.496 packets
a core cycle at 60 bytes. Rate50 halves both the port rate and the core clock
and gives the same loads. The model assumes that every packet names a
predecessor and returns once, that signatures spread evenly over the two
table banks and flows over the four flow-state banks, and that neither cell
group runs out of free cells.

``scripts/bank_loads.py`` builds a stream of packets with the cell layout
above, counts one write and one read for each data word and link entry, and
adds the table and flow-state operations of normal matching. In normal
matching each packet waits for its predecessor, so it costs an intake read
and write and a return read that hits, three table operations. The script
exits non-zero if any bank exceeds its planned load. Loads are rounded to
two places for this, like the planned figures.

.. include:: generated/bank_loads.rst

The worst data bank sits at 1,505 bytes, whose last data word holds one byte,
and the worst link bank at 1,473 bytes, a 24-cell packet with 23 entries. The
table bank is at 0.744 with normal matching, and the scrubbers take idle
cycles from the rest, or a forced slot now and then. If every return missed,
the table banks would be at 0.992. Returns take priority over intake, so returns
still fit and intake is throttled through ``src_tready``.

The lane of a partial last cell depends on the row that the allocator hands
out, and the figures above assume that these lanes spread evenly. Two other
row patterns show what is at stake:

- Rows handed out in strict order within a group, as a FIFO free list gives
  for an in-order stream, put the last cells of some sizes on a fixed subset
  of lanes. The worst data bank is then 0.768 at 193 bytes
  (``--rows sequential``).
- If every partial last cell used the same lane offset, the worst data bank
  would be 0.936 at 65 bytes (``--rows bunched``).

Both stay below one access a cycle, so line rate holds on average with the
per-bank write queues, but the margin is smaller than planned. The allocator
takes the lowest free row of each group's bitmap (Top-level datapath, section
Allocation), which follows neither pattern by construction. The path bench of
the top's units holds full line rate on all four ports at 193, 1,473 and 1,505
bytes (``tests/unit/top_path_tb.sv`` with ``+test=rate +length=193`` and so
on), as well as at the 60, 65 and 1,514 bytes listed in that chapter. It does
not count accesses a bank, so the load itself is not measured there. If the
line-rate workload of the top-level testbench shows bunching, the allocator
can choose among its ready rows the one whose lane offset comes next for the
group.

We checked that the script fails. With ``--groups cell``, which alternates
groups cell by cell across packets, every full cell of a two-cell frame lands
in one group. The script then reports data and link banks at 0.936 at 65
bytes and exits with status 1. ``--rows sequential``, ``--rows bunched`` and
``--matching all_miss`` also exit with status 1.

.. include:: spec_top.rst

.. include:: spec_match.rst

.. include:: spec_port.rst

.. include:: spec_model.rst

Latency budget
==============

The requirement runs from the predecessor's last header byte at one
partition's ``mac_rx`` input to the successor's first word at ``mac_tx`` of the
other partition of the pair, uncontended and with pacing off. We count every
synchronizer as its two stages plus up to one cycle of phase, and assume that
the successor is already in the buffer. ``scripts/latency_budget.py`` gives
these terms:

.. list-table::
   :header-rows: 1

   * - term
     - cycles
     - rate100 (ns)
     - rate50 (ns)
   * - receive input register
     - 1 MAC
     - 1.28
     - 2.56
   * - parse and hash
     - 3 MAC
     - 3.84
     - 7.68
   * - descriptor crossing
     - 1 MAC + 4 core
     - 4.61
     - 9.23
   * - top pipeline
     - 8 core
     - 6.67
     - 13.33
   * - transmit crossing
     - 2 core + 4 MAC
     - 6.79
     - 13.57
   * - before the frame start
     - 9 MAC + 14 core
     - 23.19
     - 46.37
   * - total at depth 8
     - 9 MAC + 15 core
     - 24.02
     - 48.04
   * - total at depth 12
     - 9 MAC + 19 core
     - 27.35
     - 54.71
   * - total at depth 13
     - 9 MAC + 20 core
     - 28.19
     - 56.37
   * - target
     - 
     - 30
     - 60

The receive terms are a budget. The partition chapter (Port partition,
section Receive path) counts its RTL at one MAC cycle less, and its bench
measures at most 7.5 ns at 100G from the last header word to the core edge
that takes the descriptor.

The descriptor crossing is one MAC cycle to write the FIFO and its pointer,
three core cycles for the pointer's synchronizer and one core cycle for the
read register that drives ``desc_``. The transmit crossing is the same in the
other direction, plus the input register at ``txq_`` and the output register
at ``mac_tx``. The eight core cycles of the top pipeline run from ``desc_``
through the table bank's read, compare and release to the head cell's read
and the first word on ``txq_`` (Top-level datapath, section Release
latency). One of them was added for timing, since the ports' bank read
requests now come from registers.

A frame starts only once it can be sent without a gap. The partition waits
until DEPTH - 6 words are readable, or the frame's last word, and the core
writes one word a cycle, so the first word leaves DEPTH - 7 core cycles later
than it could. The transmit FIFO depth therefore costs latency as well as
area. At the planned depth of 12 the margin is 2.6 ns at 100G and 5.3 ns at
50G, and at depth 13 it is 1.8 ns and 3.6 ns. A minimum-size successor (four
words) starts at its last word, three core cycles after its first, so it
leaves DEPTH - 10 cycles earlier than the budget counts. A successor of seven
words (97 bytes) or more waits for the whole start level, as the budget
counts.

The top-level testbench measures the latency (``latency_100g_ns`` and
``latency_50g_ns``) as the worst of at least 64 trials with random clock
phases, on both egress ports of the pair, with minimum-size successors. Its
figure therefore covers short successors, and the budget's 28.19 ns and
56.37 ns at depth 13 stand for longer ones.

Transmit credit loop
====================

The transmit FIFO holds line rate if a slot that the MAC side reads is
refilled and readable again before the MAC side comes round to it,
TX_FIFO_DEPTH MAC cycles later. The partition chapter (Port partition,
section Credit loop) counts the loop cycle by cycle:

- the read pointer seen in clk_core, two core cycles,
- the registered ``txq_ready``, one core cycle,
- the prefetched word taken into the input register, one core cycle,
- the word written and the write pointer updated, one core cycle,
- the write pointer seen in the MAC clock and the slot read, three MAC cycles.

``scripts/latency_budget.py`` repeats the count:

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - ns at 100G
     - MAC cycles
     - spare words at depth 8
   * - synchronizers on time
     - 5 core + 3 MAC
     - 8.01
     - 6.3
     - 1
   * - both first stages resolve late
     - 6 core + 4 MAC
     - 10.12
     - 7.9
     - 0 (0.1 of a cycle)

Both clocks halve at 50G, so the counts are the same in rate50. Depth 8
covers the loop even with both first stages late, and every depth from 8 to
13 holds line rate. These sums take a full period for each wait on the far
clock. Counted in MAC edges, a slot read at one edge can be read again 6
edges later, or 7 with both first stages late (Port partition, section Credit
loop). The partition starts a frame once TX_FIFO_DEPTH - 6 words are
readable, or its last word, which is the level that a stream at line rate
shows. The transmit bench of the partition (``tests/unit/port_tx_tb.sv``) at
depth 8 sends 60 to 1,518-byte frames without a gap and with a word in every
MAC cycle, in both modes.

The loop stays this short only because each port has a prefetched cell held
on ``txq_`` and port reads take priority over intake writes with a guaranteed
share for each port. TX_FIFO_DEPTH is set within 8 to 13 at the first
synthesis to bring the partition nearest its planned size, and every entry
adds one core cycle to the latency budget above.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period (ns)
     - setup uncertainty (ps)
     - reaches
   * - clk_core
     - port clk_core, core PLL
     - 0.833333
     - 25
     - divider and core root mux
   * - clk_core_div2
     - generated at the divider flop
     - 1.666667
     - 50
     - core root mux in rate50
   * - clk_mac100_N (clk_mac100 at the partition)
     - port, one for each MAC
     - 1.28
     - 38.4
     - partition N's MAC root mux
   * - clk_mac50_N (clk_mac50 at the partition)
     - port, one for each MAC
     - 2.56
     - 76.8
     - partition N's MAC root mux
   * - hclk
     - port
     - 4.0
     - 120
     - rsync_regs
   * - scan_clk
     - port, tester
     - 10.0
     - 300
     - DFT mux of every root

Setup uncertainty is 3% of the period and hold uncertainty 8 ps for every
clock. All MAC clocks and hclk are asynchronous to each other and to
clk_core.

.. list-table::
   :header-rows: 1

   * - mode
     - CTRL.RATE50
     - test_mode, scan_en
     - core root
     - MAC roots
     - clocks that reach sinks
   * - rate100
     - 0
     - 0, 0
     - clk_core
     - clk_mac100
     - clk_core, clk_mac100_N, hclk
   * - rate50
     - 1
     - 0, 0
     - clk_core_div2
     - clk_mac50
     - clk_core (divider and src_phase), clk_core_div2, clk_mac50_N, hclk
   * - shift
     - any
     - 1, 1
     - scan_clk
     - scan_clk
     - scan_clk

Modes are set by case analysis on test_mode and the mux gate enables, so
there is no generated clock besides clk_core_div2. At the
partition the clock on pin clk_core is called clk_core in rate100 and
clk_core_div2 in rate50. The mux gates are plain AND and OR cells behind
negative-edge enable flops rather than ICGs, because OpenSTA passes no rising
edge through an ICG whose enable is held by case analysis. The divider runs
whenever clk_core runs, so the core root mux always sees both inputs toggle.
Every crossing is bounded by a ``set_max_delay`` of at most 0.833 ns, one core
period, so that the bits of a Gray-coded pointer arrive within one cycle of
each other.

Between hclk and the core the rate bit crosses through synchronizers.
Counter reads, CLEAR.TABLES and the TIMEOUT and RET_LIFE words cross through
four-phase handshakes whose words are held while the request crosses
(Top-level datapath, section Counters and registers). The partitions'
configuration crosses into each partition's MAC clock through a
synchronizer for every bit. That holds the pacing enable, which is one bit a
partition, and the hash masks and the rate bit, which software changes only
while no traffic flows.

MAC budgets at the top
----------------------

Each port budget counts from the mean clock arrival at the registers of its
clock. Where the top reads the partitions through their hand-off views, it has
no register on a MAC clock: ``at_mean_arrival`` then counts the MAC ports'
budgets from the clock's edge at the port, about 295 ps at SS and 186 ps at FF
ahead of the partition registers from which the partition's own sign-off and
flat timing count. In rate100 and rate50 the top therefore times each port's
MAC inputs and outputs against a virtual copy of the mode's MAC clock
(``clk_mac100_N_virtual`` or ``clk_mac50_N_virtual``, same period and
uncertainty). Its early and late source latency is the early and late arrival
at the partition's MAC clock pin plus the partition's early and late mean
latency behind that pin, at the session's corner and the pin's slew. The
partition's latencies are generated from the routed partition and its
extracted wires (``constraints/rsync_port_mac_latency.tcl``, written by
``make port-mac-latency``); behind a BUFx4 driving cell they equal the means
of the partition's sign-off: 293.6, 223.1 and 186.1 ps for clk_mac100 at SS,
TT and FF. Flat timing keeps ``at_mean_arrival``, which there finds the
partition registers.

A virtual clock's hold check at an output captures at its late latency, where
a ``-reference_pin`` budget captures at the reference register's early
arrival, so the top reads MAC output hold about 26 ps (FF) stricter than the
partition and flat timing do (measured on run T11).

In shift the MAC ports are timed against ``scan_clk``, which has registers at
the top, and their budgets count from ``at_mean_arrival`` of ``scan_clk``
over the top's own registers. The partition's MAC-side registers capture
about 100 ps later at FF. A virtual copy of ``scan_clk`` per port at the
partition registers' mean (e5cb87b) closed the shift hold on
``mac*_tx_tready`` through the views, but it sat 88.5 ps after the top
registers' mean at SS, and sign-off's SDC check judged those budgets
easier than the specification (run T14, ``runs/t14_top_boundary.rst``),
so shift uses ``at_mean_arrival`` again (4459112). The shift hold on
``mac*_tx_tready`` that this left (-21.7 ps at FF on run T14) came from the
scan line, which reached the partitions' ``scan_clk`` pins about 50 ps late
in shift (see Clock distribution). With the line refitted, run T16 meets
it with one HB4, or an HB4 and an HB2, at the top (35.2 and 53.8 ps at FF)
and keeps 20.7 ps of rate100 setup at SS, timed through views whose check
arcs carry no derate. With the derated views of 0281720 the hold arc of
``mac_tx_tready`` against ``scan_clk`` grows by 22 ps at FF; where delay
cells cannot give that within rate100 setup, the pins step puts in a chain
of SLVT buffers, which keeps about 60% of its SS delay at FF against a
third for an HB4. On run T20 even that could not serve: the pin kept 14.5
ps of rate100 setup at SS behind its port buffer and two delay cells and missed shift hold by
41.0 ps at FF, because the partition's branch to its data clock gate's
enable sets the pin's setup arc while the short branches to its output
registers set its hold arc, and a delay cell at the top delays both. From
partition P15 on, the partition's shift hold sessions give those short
branches alone the delay of a shift budget 60 ps (SS) and 45 ps (FF)
earlier than the partition's own, with the nets of the pin's
setup-critical paths held untouched (``flow/rsync_port/shift_hold.tcl``,
``runs/p14_partition_tready_margin.rst``).

Clock distribution
------------------

clk_core enters on the north edge just west of the keep-out and leaves
rsync_clkgen at the northeast corner, at about (398, 219) um. From there it
must reach the clk_core pins of four partitions along the south edge, the
top's registers and 22 SRAM clock pins. We build the upper part of this tree
ourselves as two buffered H-trees on the root mux output, one for the
partitions and one for the top's registers, each with its own head buffer
just south of the clock generator's fence (Lecture 14: Clock Synthesis,
sections Buffered H-tree and H-tree Algorithm):

- The partition branch runs south from rsync_clkgen to a bar 3 um above the
  partitions (y = 56 um) and west to its root point at x = 195 um, midway
  between the outer clk_core pins, about 365 um in all. It branches 112 um
  east and west to x = 83 and 307 um, and 56 um each way to the clk_core pins
  at x = 27.5, 139.4, 251.2 and 363.1 um on the partitions' north edges. A
  BUFx24 beside each pin drives the pin's 83 fF alone.
- The register branch runs south and west to its root point at the middle
  height of the register taps, about (226, 151) um, 240 um in all. It
  branches to x = 113 and 337 um and then to the column points at x = 57,
  169, 281 and 393 um, the centres of the partitions below.
- The top's registers are grouped by column and by four rows between the
  partitions and the north edge. Each column point drives a tap buffer at the
  centre of each group of its column, and the stock tree builder builds only
  the trees below the taps.
- Each SRAM's clock gate (the wrapper's ICG, taken to ICGx4 in SLVT) hangs on
  an inner net of the register tree rather than on a leaf. Of the inner nets
  within 100 um, it takes the one whose arrival plus the gate's own delay
  comes nearest to the arrival at the nearest leaf.

Three more clock paths leave the clock generator:

- The registers that launch into the core or to a port on clk_core itself
  (the reset release with its synchronizer and count, the rate bit's
  synchronizer and ``src_phase``) hang on lines of their own. Each line gets
  delay cells at its head until its registers are clocked 15 ps before the
  mean arrival at the source ports' registers, since sign-off holds every
  port register within 5% of the period of that mean. The divider and the
  root mux's own registers stay on the port buffer, because the trunk
  follows them. ``src_phase`` is placed beside its port on the west edge,
  with its line run there, so that its output budget is not spent on the
  die's width. In rate50 the late registers are most of the clk_core
  registers, so the source port's budget counts from them too.
- In shift the partitions' MAC registers run on their ``scan_clk`` pins and
  their core registers on their ``clk_core`` pins. The ``scan_clk`` pins are
  reached on a branch like that of the ``clk_core`` pins, delayed to 32 ps
  before the ``clk_core`` pins' arrival in shift (``CLOCK_SCAN_OFFSET``),
  and no later than 40 ps ahead of the mean, which the MAC inputs need in
  shift. The partition is closed with both pins at one arrival; timed
  alone in shift (P13), its core-to-MAC registers keep 6.2 ps of hold at
  FF against a late ``scan_clk`` pin and its MAC-to-core Gray pointer
  synchronizers about 40 ps against an early one. The ``mac_tx_tready``
  inputs' shift budget counts from the top's registers' mean, so each ps
  that the ``scan_clk`` pins come earlier gives them one ps of hold without
  costing rate100 setup: aimed 17 ps ahead (run T21), they still missed by
  4.0 to 9.2 ps at FF, hence 32 ps, which leaves the synchronizers less
  than the flat derates of the two branches (about 29 ps on run T20). In shift ``scan_clk`` reaches the core trunk through the
  root mux's scan leg, which is faster than the ``clk_core`` port's way in:
  on the patched top of runs T13 to T16 the ``clk_core`` pins' mean is
  381.8 ps at SS in rate100 and 329.4 ps in shift (268.3 and 236.3 ps at
  TT and FF). Up to run T15 the routed ECO aimed the scan line at the
  rate100 arrival, so the ``scan_clk`` pins came about 50 ps late at SS in
  shift; flat timing then read -69.1 ps of hold inside u_port3 from a
  core-side to a MAC-side register, and the MAC inputs' shift hold asked
  for more delay at the top than rate100 setup could give. The ECO now
  measures the line's target with ``test_mode`` high, and the boundary
  stage refits the line (run T16). On run T16 the line still left
  u_port2's ``scan_clk`` pin about 64 ps after its ``clk_core`` pin at SS,
  and flat timing read -26.1 ps of shift hold inside u_port2: the scan
  branch was built of the lines' BUFx4f, whose two branch levels took 85
  and 81 ps at SS against 59 and 51 ps on the ``clk_core`` branch's
  BUFx16f, so the two branches drifted apart from corner to corner and
  between partitions, and on run T17 the line with no delay cell at all
  came 27 ps after the target at SS. Since run T18 the scan branch copies
  the ``clk_core`` branch cell for cell (BUFx24 drops, BUFx16f branch
  buffers), and the ECO measures, at each corner, how far each partition's
  ``scan_clk`` pin comes after its ``clk_core`` pin, and aims the line so
  that the earliest and latest of these offsets centre on zero: each
  partition is closed with both pins at one arrival, so an offset either
  way costs it hold, core to MAC registers when ``scan_clk`` is late and
  MAC to core registers when it is early.
- The fabric root (hclk, or ``scan_clk`` in shift) runs on a trunk from the
  clock generator to a buffer at the centre of the fabric's registers, where
  the stock builder starts their tree. hclk and ``scan_clk`` enter beside
  ``clk_core`` for the same reason, and hclk drives the fabric root mux
  through a buffer at its pin, put in by the routed ECO.

The tree stage sets the lines on estimated wires at the slow corner alone.
On the routed top the ECO (``flow/scripts/top_eco.tcl``) sets them again
from all three corners: at each corner it measures each line's arrival and
the delay of its cells in RVT, LVT and SLVT (one footprint), and then takes
the counts of each flavor whose predicted arrival stays nearest the target
at SS, TT and FF together. A delay cell keeps less of its delay from SS to
FF (RVT a half, SLVT 60%) than the tree with its wires (70%), so a line of
cells alone can match the tree at one corner only; the fit spreads the
error over the three. Arrivals here are the mean of the early and late
arrival (with the 5% derates), the measure that reproduces sign-off's port
skew figures.

In rate50 and shift the clk_core registers are the clock generator's 16
alone, and their mean includes the root mux's and divider's five registers
at the port buffer. That mean lay 82 ps below ``src_phase`` at SS in run
T10, against a window of 41.7 ps. Closing it from the late line would take
the late registers about 240 ps later, while they have 187 ps of setup to
``seed_load`` and 164 ps to the partitions' ``rst_core_n`` at SS, so the
late line stays with the tree and this skew stays open.

The trunk has a BUFx16f at every branch point and every 100 um. With clock
wires estimated on M5, as every clock figure here is, 100 um is close to the
stage length of least delay per um (about 0.5 ps). The trunk and the tree's
inner nets are routed on M6 and M7, whose lower resistance makes the routed
trunk somewhat faster than the estimate.

Equal wire lengths from the root to every tap would give zero skew if delay
followed wire length, but the sinks below the taps are not uniform, which is
why the tree below the taps is balanced by the tool (same reference, section
H-tree Algorithm).

.. list-table::
   :header-rows: 1

   * - figure
     - target (ps)
     - plan (ps)
     - measured (ps)
   * - clk_core insertion, top sinks
     - 420
     - about 380 (est.)
     - 470 to 541
   * - clk_core insertion, partition sinks
     - 700
     - about 420 (est.)
     - 675 (pins at 446 to 447, plus 228)
   * - skew within each domain
     - 80
     - 
     - 72
   * - clk_core skew across partitions
     - 100
     - 
     - 1
   * - MAC roots, insertion through the mux
     - 350
     - 
     - 

The measured column gives rate100 at the slow corner after the top's tree
stage, with the partition's own insertion of 228 ps. Each mode's insertion at
the top's clock pins goes with the hand-off.

Every core sink, in the top and in the partitions, should be balanced to one
arrival, and the 700 ps allowance for partition sinks should not be spent:

- The ``desc_`` and ``txq_`` paths launch in one level and capture in the
  other every cycle. Any difference in arrival is skew on these paths, and
  the clock period must cover the path delay plus that skew (Lecture 14:
  Clock Synthesis, section Local Clock Skew). An offset of 280 ps between
  420 and 700 ps would take a third of the 833 ps period on setup and need as
  much added delay on every hold path in the other direction.
- With 5% OCV, the uncommon part of the launch and capture clock paths is
  derated. Only the common trunk is removed by common-path pessimism removal
  (same reference, section Common Path Pessimism Removal (CPPR)), so every
  extra picosecond of insertion below the taps costs margin (section Skew vs
  Insertion Delay).

The partition's own insertion from its clk_core pin to its sinks is fixed
when it is hardened, and the partition pins should be reached early by that
amount. They are not, because the farthest pin lies about 540 um of wire from
rsync_clkgen and the root mux output is reached at about 125 ps. The pins are
reached about 70 ps before the top's registers instead of 228, so the
partition's sinks are clocked about 160 ps after the top's, and that offset
is repaired as hold at the partition inputs.

The MAC roots are built inside each partition. port_clkmux is placed beside
the MAC clock pins on the south edge, and the MAC tree below it must stay
within 350 ps and 80 ps of skew. hclk reaches only rsync_regs, next to the
AHB-Lite pins on the west edge.

Resets
======

Each domain has its own active-low synchronous reset, synchronized by
``rsync_sync`` in its own clock: rst_core_n, rst_mac0_n to rst_mac3_n and
rst_hclk_n. While the logic behind a port is in reset or initialising, the
port accepts no transfer. What a reset of one domain alone does is fixed in
the Mudbank-RSYNC interface, section Clocks and resets. In the design it
works as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - clears
     - keeps, and how frames stay whole
   * - rst_core_n
     - core pipeline, free map, table valid bits, overflow entries, release
       queues, counters, core halves of every crossing
     - configuration registers. Each partition ends a started frame with
       ``tlast`` and ``tuser`` high. The source input keeps its in-packet
       flag and discards the rest of a cut packet through ``tlast``.
   * - rst_macN_n
     - partition N's MAC side, including both MAC-side FIFO halves and the
       replay clock
     - ``txq_drop`` is high while the reset lasts, so the core drops the
       packet in progress, frees its cells and restarts at the next packet.
       The receive input keeps its in-packet flag and discards through
       ``tlast``.
   * - rst_hclk_n
     - AHB-Lite slave, hclk halves of the counter and configuration
       handshakes
     - configuration registers, the rate bit among them, which are reset only
       together with rst_core_n

The source's in-packet flag is cleared only when all six resets are asserted
together, and a partition's receive flag only when its MAC reset and the core
reset are.

Minimum length
--------------

A reset must last long enough for its synchronizer to take it, for the logic
behind it to clear, and for every crossing it touches to flush its far half
by a handshake while it is still held. We count each two-stage synchronizer
as three cycles of its destination clock and each flush as a four-phase
handshake, in the mode where the clocks involved are slowest. The partition's
flush handshake crosses through three-stage synchronizers (four cycles), and
rst_core_n is first synchronized on the raw clk_core and released from a
flop before the core root takes it. A reset of every domain
together from a random state first needs the rate bit to clear and the clock
muxes to settle onto rate100. ``scripts/latency_budget.py`` gives:

.. list-table::
   :header-rows: 1

   * - chain
     - ns
     - hclk cycles
   * - rst_hclk_n alone, counter crossings into the core
     - 51.7
     - 12.9
   * - rst_core_n alone, counter crossings into hclk
     - 48.0
     - 12.0
   * - rst_macN_n alone, descriptor and transmit FIFOs
     - 45.7
     - 11.4
   * - rst_core_n alone, descriptor and transmit FIFOs
     - 46.4
     - 11.6
   * - every reset together, after the rate bit and the muxes settle
     - 76.6
     - 19.1

The partition chapter (Port partition, section Resets) times its own flush
handshake to cleared pointers at 31.4 ns for a MAC reset and 25.4 ns for a core
reset in rate50. Our chains are longer because they also count the reset's
own synchronizer and the return of the handshake to idle.

We set the minimum to 32 hclk cycles (128 ns), about 1.7 times the longest
chain, so that one more synchronizer stage anywhere does not reopen the
figure. The script exits non-zero if any chain exceeds the minimum. Given
16 hclk cycles it fails on the combined chain, which we saw. Initialisation
after a reset ends is not part of this length, and the ports stay closed
until it is over. That includes the flow-state sweep of 256 core cycles after
a core reset and the 16 clk_core cycles by which the core reset is released
after the synchronized reset ends.

Floorplan
=========

The partition's core area is its standard-cell area at 58% utilization, in a
2:1 outline with the long edge south:

.. math::

   A_{part} = \frac{A_{cells,part}}{0.58}, \qquad
   W_{part} = \sqrt{2 A_{part}}, \qquad H_{part} = W_{part} / 2

The top's utilization counts the partitions and SRAMs as placed area, over
the core less the keep-out:

.. math::

   U_{top} = \frac{A_{cells,top} + A_{SRAM} + 4 A_{part}}{A_{core} - 45 \times 45\,\mu m^2} = 0.53

The width is fixed by the partition row: four partitions and three 10 um
channels, plus the edge margins. The height then follows from the
utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - partition cells
     - 23,000
     - 12,080 (synthesis)
   * - partition cell area
     - 3,017 um2 (0.131 um2 a cell, est.)
     - 2,115 um2 (synthesis, 0.175 um2 a cell)
   * - partition outline
     - 102 x 51 um
     - 85 x 43 um from the synthesized area
   * - top cells
     - 18,000, 2,361 um2 at the same average
     - 113,826 (flow synthesis, before placement buffering)
   * - SRAM outlines (LEF)
     - 20,413 um2
     - 
   * - four partitions
     - 20,808 um2
     - 
   * - core area for 53%
     - 84,255 um2
     - 
   * - die
     - 450 x 190 um
     - 
   * - top utilization at that die
     - 52.2%
     - 

With the planned die of 450 x 190 um the top sits at 52.2%, and exactly 53%
would need a height of 187 um at 450 um. The cell areas are estimates until
the first synthesis, so we keep the planned die and solve its height again
from the measured areas. The measured column is filled from the syntheses
and the first floorplan run, recorded in runs/.

The partition's synthesized figures are those of the partition chapter (Port
partition, section Size): Yosys at TX_FIFO_DEPTH 12, before placement
buffering, clock tree and scan, so the placed count will be higher. If the
partition stays near this size, the row of four is about 372 um long and no
longer sets the die width. The SRAM band with its pin channels, the clock
generator and the keep-out then sets it at about 450 um, and the height
follows from the 53% rule with the measured top area. The cell count also
falls short of the planned 23,000 at every legal depth (about 300 cells an
entry), so the rule that sets TX_FIFO_DEPTH nearest the planned size gives
13, at 0.8 ns more latency than 12. We set it to 13, and the planned
partition size is corrected to the synthesized count: about 13,000 cells
before placement, against the plan's 23,000.

Top size
--------

The top is six times its planned 18,000 cells, and twice the 54,000 that the
size check allows. ``scripts/top_size.sh`` shows where the cells go. It reads
the top's RTL with the partitions as black boxes, synthesizes it with Yosys
keeping one module an instance (``synth`` without ``-flatten``), maps it to
the ASAP7 LVT cells of the SS corner with the flow's DONT_USE patterns at an
ABC delay target of 833 ps, and counts each instance with ``stat -liberty``.
It then names the register behind every flip-flop. The flow's own flat
synthesis gives 113,826 cells for the same RTL, and the two counts differ by
the mapping script and by the optimization across module boundaries that
only the flat run does. Runs of the same RTL differ by about 0.3%.

.. list-table:: Cells of the top by instance (``scripts/top_size.sh``)
   :header-rows: 1

   * - instance
     - cells
     - flip-flops
     - share
   * - ``u_match`` (expected table)
     - 49,674
     - 7,894
     - 47.2%
   * - of which ``u_bank0`` and ``u_bank1``
     - 16,720 and 16,764
     - 2,513 each
     - 31.8%
   * - of which ``u_overflow``
     - 7,846
     - 1,355
     - 7.5%
   * - of which ``u_batch``, ``u_time``
     - 2,221 and 655
     - 399 and 131
     - 2.7%
   * - of which return registers and intake rings
     - 5,468
     - 983
     - 5.2%
   * - ``u_buffer`` (hold buffer and links)
     - 25,984
     - 3,690
     - 24.7%
   * - of which eight data banks (write queue, read grant)
     - 2,152 each
     - 415 each
     - 16.4%
   * - of which two link banks
     - 1,222 and 1,224
     - 177 each
     - 2.3%
   * - of which read data return to the ports
     - 6,316
     - 16
     - 6.0%
   * - ``u_release`` (four release ports)
     - 14,368
     - 3,056
     - 13.6%
   * - ``u_ingress`` (capture, allocators, decision queues)
     - 8,203
     - 1,546
     - 7.8%
   * - ``u_regs`` (AHB-Lite slave, counters)
     - 4,319
     - 872
     - 4.1%
   * - ``u_flow`` (flow state)
     - 2,625
     - 377
     - 2.5%
   * - clock generator and reset synchronizers
     - 131
     - 41
     - 0.1%
   * - total
     - 105,304
     - 17,476
     - 100%

.. list-table:: Largest register arrays
   :header-rows: 1

   * - register
     - flip-flops
   * - table entry flags, ``entry_valid`` and ``entry_returned``, two banks
     - 4,096
   * - data bank write queues, ``queue_data``, 8 x 3 x 128
     - 3,072
   * - release prefetch, ``fifo_data``, 4 x 4 x 128
     - 2,048
   * - counters, ``u_regs.u_core.counter``
     - 672
   * - source capture, ``capture_data``
     - 512
   * - free-cell maps of the two allocators, ``free_map``
     - 512
   * - overflow entry signatures, ``entry_sig``
     - 512
   * - release queues, ``queue``, 4 x 8 x 11
     - 352
   * - link bank write queues, ``queue_data``, 2 x 4 x 34
     - 272
   * - intake ring signatures, ``slot_sig``
     - 256

The entry flags and their logic are the largest single item. Synthesized on
their own, the 2,048 flags of one bank with their write decode, the
CLEAR.TABLES update, the 256-way read select of the compare stage and the
fast scrubber's set summary take about 12,800 cells, most of the bank's
16,700. Where a register has a load enable, every bit costs a multiplexer,
because the kit has no flip-flop with an enable. About four flip-flops in
five have one (13,539 of 16,785 in Yosys's word-level netlist).

Placement
---------

- The partitions sit in a row along the south edge, ports 0 to 3 from west
  to east, with 10 um channels (12 um at most) and about 6 um at each end.
  Their MAC pins are on the south edge and their core-side pins on the north
  edge, facing the top logic. Partitions route on M1 to M5, and their supply
  straps end on M5, which the top joins from M6.
- The partition row stands 3.24 um (twelve rows) above the core's south
  edge. The macro halo leaves eight of those rows for the top's MAC port
  buffers, each between its die pin and its partition pin. Above a partition
  only M6 runs horizontally, so a buffer placed beside the partitions would
  send its net across the partition and back.
- The top's MAC pins are on the south edge, each below its partition's pin.
  ``src_`` and ``ahb_`` pins are on the west edge above the partition row, on
  M4 and M6. The 139 um of edge there holds about 2,900 M4 tracks for about
  750 pins.
- All 22 SRAMs stand in one band along the north edge, 84 um tall, which is
  the height of a 256x128 macro and of two stacked 256x64 macros. From west to
  east: the two link banks stacked beside the intake, the eight hold-buffer
  banks as four facing pairs that share a pin channel, the expected table as
  two 2x2 clusters whose pins face one channel holding the compare and way
  select, and the flow state as one 2x2 cluster. The macros take 243 um of
  the band's width and leave about 140 um for eight pin channels and halos.
- The 55 um centre band between the SRAM band and the partitions holds the
  intake, the bank pipelines and the release unit. The source bus is
  registered at the west edge and again at each hold-buffer pair, which it
  must reach because the lanes rotate.
- A 45 x 45 um keep-out in the northeast corner, for the core PLL and its
  analog supply, takes no cells and no signal routing on any layer.
  rsync_clkgen is fenced just west of it.
- The top routes signals on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
======================

The specification allows 3% static IR drop on each rail, 18.9 mV at 0.63 V.
A partition's grid hangs from the top's, so the drops add, and the limit is
shared as 2.3% (14.5 mV) for the top and 0.7% (4.4 mV) for a partition. The
IR check of each level holds it to its own share, and our own sum of the two
levels' drops holds the total.

The SRAMs are taken at 3 mW for each 256x128, 2 mW for each 256x64 and 1 mW
for each 256x34:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - mW each
     - mW
   * - fakeram_256x128
     - 8
     - 3
     - 24
   * - fakeram_256x64
     - 12
     - 2
     - 24
   * - fakeram7_256x34
     - 2
     - 1
     - 2
   * - total
     - 22
     - 
     - 50

These figures come on top of the clock energy in the SRAM views, so the top's
budget is conservative. The band from the west edge to the clock generator is
84 by about 372 um, 0.031 mm2, and carries about 1.6 W/mm2 from the SRAMs
alone. That is 79 mA on each rail.

The package is taken to give each rail a bump every 40 um in both directions.
Each bump is modelled as its 16 um pad footprint on the M9 straps. About 18
bumps of each rail fall over the SRAM band, about 4.4 mA each from the SRAMs.
The grid is densest over the band, and the SRAM clocks are gated by their
access enables.

Scan
====

The top has 20 chains (0 to 19) and each partition 8, numbered as in the
Mudbank-RSYNC interface. Chains follow these rules:

- Each chain holds flops of one clock root only: the core root or hclk at the
  top, clk_core or the MAC root in a partition. No lockup latch is then
  needed, and each chain shifts on one balanced tree, since every root
  carries scan_clk through its DFT mux in shift.
- Each root gets at least one chain, and the chains are shared out by flop
  count, at most about 1,000 flops a chain. A chain of 1,000 shifts in 10 us
  at 100 MHz.
- No chain ends on the first stage of a synchronizer. The last flop of a
  chain drives ``scan_out`` without a further shift cycle, and a first stage
  captures from another root whose timing is not closed in capture.
- Clock gates and SRAM wrappers take test_mode as their test enable.
- Each chain has a buffer of its own at ``scan_in`` and at ``scan_out``, and
  ``scan_en`` and ``test_mode`` each have one ahead of all their loads. The
  last flop's output then reaches ``scan_out`` through a net that no
  functional logic reads, and a later stitch can change the last flop
  without touching the function.

The split of chains between roots is set at scan insertion from the
synthesized flop counts and checked in CI.
