Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Rows R1 to R13 are the faults that this
review showed. Rows S1 to S5 come from a second review of the revised plan.
Row D1 records where the design departs from the requirements, found while
the RTL was timed. Every row has a fix in the specification unless it says
otherwise. Each
covering test names its bench run and its state at commit f530bb7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Ten packets name one predecessor. Four fill its set, the fifth holds
       ``src_tready`` low until the predecessor returns or times out, so every
       port starves, and the fifth leaves after the sixth to tenth.
     - serious
     - 16 overflow entries in flip-flops, compared by every lookup. Intake
       stalls only with all 16 in use, and a stalled intake repeats its whole
       operation.
     - ``make model`` (pipeline model passes, C11 covers a full overflow).
       Bench: 20 successors of one predecessor, some predecessors dropped,
       other pair at line rate (bench ``+test=hold`` and ``+test=sets``; both pass).
       An intake with no evidence that stalls for an overflow entry, with a
       packet that its flow word releases held behind it, against the release
       that frees the entry, and OVF_STALLS up by one for each certain stall
       (bench ``+test=sets``, passes).
   * - R2
     - A return that arrives before its successor is kept only in a ring of
       16, which line-rate traffic overruns in about 54 ns. A return between an
       intake's check and its insert is missed by both.
     - serious
     - Returns that release nothing are written as returned records in the
       expected table with their own lifetime. Intake and return use the same
       bank pipeline with bypasses, ordered by bank slot. The ring is removed.
     - ``make model`` (both models pass, C6 to C8 cover the bypasses).
       Bench: successor after its predecessor's return at several delays,
       including the same cycle (bench ``+test=hold``, passes).
   * - R3
     - 65-byte frames at line rate load the link banks and word lane 0 to 0.94
       of their cycles.
     - serious
     - No link entry for a multi-cell packet's last cell, only data words
       written, lanes rotated by row. Worst loads 0.647 (data) and 0.640
       (links) from 60 to 1,518 bytes.
     - ``scripts/bank_loads.py`` (passes). ``tests/unit/top_path_tb.sv``
       with ``+test=rate`` at 60, 65, 193, 1,473, 1,505 and 1,514 bytes
       (passes). Top-level line-rate workload with mixed frames (bench ``+test=workload`` reads 98.8% of line rate with normal matching, open; ``+test=sizes`` holds 65-byte and mixed frames, passes).
   * - R4
     - The transmit FIFO depth was not derived from its loop. At about 8 MAC
       cycles of loop, depth 8 underruns every frame longer than 8 words.
     - serious
     - One cell prefetched for each port, port reads ahead of intake writes
       with a guaranteed share, loop of at most 6 MAC cycles. Depths 8 to 13
       all hold line rate.
     - ``scripts/latency_budget.py`` (passes). ``tests/unit/port_tx_tb.sv``
       at depths 8, 12 and 13 in both modes, gap-free frames and 100% of MAC
       cycles used (passes at depth 8).
   * - R5
     - Pacing gaps were kept in intake order but applied in release order. A
       packet released out of order leaves 10 us early, and an 18-bit gap
       cannot hold a 40 ms delayed ACK.
     - serious
     - Each frame carries its capture time. A frame starts at the later of
       its arrival at the partition and the port's replay clock reaching its
       capture time. Gaps beyond the window are paced by the source.
     - Bench: pacing on, out-of-order releases, start times against the
       reference model (bench ``+test=pacing``, passes).
   * - R6
     - After a switch to rate50 and back, the divider stops before the
       divided side of the core root mux drops its enable, so clk_core never
       returns.
     - serious
     - The divider runs whenever clk_core runs.
     - ``tests/unit/port_clkmux_tb.sv``: random selects and clock ratios with
       a pulse-width monitor (passes). Bench: rate100, rate50, rate100, rate50
       between bursts, no packet lost (bench ``+test=rate_switch``, passes).
   * - R7
     - ``rst_hclk_n`` alone in rate50 resets the rate bit and switches every
       clock root under traffic.
     - serious
     - The configuration registers, the rate bit among them, are reset only
       when ``rst_hclk_n`` and ``rst_core_n`` are low together.
     - Bench: ``rst_hclk_n`` alone in mid-traffic in each mode, then an AHB
       access in the first cycle after it (bench ``+test=reset_alone``, passes).
       The core copies of TIMEOUT and RET_LIFE keep their values through an
       hclk reset alone (unit bench top_regs_tb, run limits in
       ``tests/unit/run_top.sh``, passes).
   * - R8
     - A reset of one side of the transmit crossing cuts a frame. After a
       core reset the MAC side lacks the tail; after a MAC reset the core
       resumes in mid-frame as if at a new frame.
     - serious
     - A MAC reset drops the rest of the packet at its release queue. A core
       reset ends a started frame at once with ``tlast`` and ``tuser``.
     - Bench: each reset alone in every cycle of a frame transfer, with a
       checker for headless and gapped frames (bench ``+test=reset_alone``, passes).
       A core reset while the MAC holds ``tready`` low, which must give the
       abort word after the held word (bench ``+test=reset_alone``, and the
       partition's unit bench port_flush_tb in ``tests/unit/run_port.sh``,
       both pass).
   * - R9
     - A 2x2 cluster of 256x64 macros is 84 um tall and does not fit the
       55 um centre band. A taller die falls below 53%.
     - serious
     - All 22 SRAMs in one 84 um band along the north edge. Logic in the
       centre band.
     - Floorplan run at 53% with every macro legal, and the floorplan check in
       CI (top floorplan in ``make place-top``; the floorplan check has not run at the top yet).
   * - R10
     - The plan split the IR drop 2.3% / 0.7% while the limits said
       2.0% / 1.0%, and the SRAM band carries about 1.6 W/mm2.
     - serious
     - Limits set to 2.3% (top) and 0.7% (partition). Bumps given as 16 um
       pads at a 40 um pitch, grid densest over the SRAM band, SRAM clocks
       gated.
     - ``signoff`` IR check at both levels and the sum of the two drops
       (not run yet: needs a routed top).
   * - R11
     - With end-of-frame status in the descriptor, a 1,514-byte predecessor
       reaches the core 91 MAC cycles after its last header byte, 138 ns
       against 30.
     - serious
     - The descriptor leaves after the last header word. End-of-frame status
       goes to the counters only.
     - Bench: latency with long predecessors in both modes (bench ``+test=latency``: 23.6 ns and 46.7 ns, passes).
   * - R12
     - The minimum reset length covered clk_mac50 only, while the core reset
       clears crossings that reach hclk.
     - minor
     - The minimum length is 32 hclk cycles (128 ns), which covers every
       crossing including hclk.
     - ``scripts/latency_budget.py`` (passes). Bench: resets at exactly the
       minimum length (bench ``+test=reset_all``, passes).
   * - R13
     - The cell limits are twice the estimates, so a partition of 69,000
       cells would pass the size check.
     - minor
     - None. The margin allows for synthesis settings. TX_FIFO_DEPTH sets the
       partition size at the first synthesis, and the outline joins the limits
       at RTL freeze.
     - Cell counts of the first synthesis, recorded in runs/ (runs/ P1 to P4).
   * - S1
     - The flow-state word never expires. When a capture is replayed again,
       the word left by the previous pass names the predecessor, so the packet
       leaves before its predecessor has returned.
     - serious
     - A flow-state word counts only for RET_LIFE after it was written, and
       CLEAR.TABLES invalidates every flow-state word.
     - ``make model``: counterexamples C2 and C3 of the message model fail
       as expected with the old rule restored, and the model passes with the
       fix. Bench: one capture replayed twice (bench ``+test=flows``, passes).
   * - S2
     - A second hit in a flow overwrites the flow-state word. A late successor
       of the first return then finds no record and waits for its timeout.
     - serious
     - A return that releases packets still leaves one returned record for
       its signature. The entry flags are flip-flops, so this costs no table
       write.
     - ``make model``: counterexample C1 of the message model fails as
       expected with the old rule restored, and the model passes with the
       fix. Bench: two hits in one flow, then a late successor (bench ``+test=hold``, passes).
   * - S3
     - After a reset in mid-packet, the rest of an input packet arrives as if
       it were a new packet, and its payload is parsed as a header.
     - serious
     - Each input keeps an in-packet flag that a reset of its own domain alone
       does not clear. After the reset the input discards through ``tlast``.
     - Bench: ``rst_core_n`` and ``rst_macN_n`` alone in every beat of an
       input packet (bench ``+test=reset_alone``, passes).
   * - S4
     - A frame more than half the capture window late compares as early
       (modulo 2^18) and blocks its port for up to the rest of the window.
     - serious
     - The match sets the late flag, which overrides the comparison, from the
       intake stamp of the packet's table entry, on every frame held more
       than 2^16 ticks (671 us) and on no other. With 10.24 ns ticks the window
       is 2.68 ms, so the flag is set long before a frame can be half a window
       (1.34 ms) late.
     - Bench: pacing on, packets held 672 us (``tests/bench/run.sh late_hold``, passes; it failed while the bench's core clock ran 400 ppm fast, and expiry now has a margin of five ticks).
   * - S5
     - With groups alternating cell by cell across packets, every full cell
       of a stream of two-cell frames lands in one group: data and link banks
       at 0.936 at 65 B.
     - serious
     - The head group alternates from packet to packet and cells alternate
       within a packet. Each data bank has its own write queue.
     - ``scripts/bank_loads.py`` (passes, and fails with ``--groups cell`` as
       expected).
   * - D1
     - The requirements put the expected-table read, tag compare and way
       select in one core cycle, so that the next lookup to a bank sees the
       hit. At 833 ps the SRAM's clock-to-output, a 64-bit tag and port
       compare over four ways, the age ranges and the way select do not fit
       one cycle at the slow corner.
     - deviation, open
     - The compare lands in the read's next cycle (stage C) and the way select
       one cycle later (stage D). The next lookup still sees every hit,
       through bypasses from the W and H registers, as the bank pipeline of
       the specification describes. The change needs acceptance against the
       requirement as written.
     - ``make model`` (the pipeline model runs R, C, D, W and H with both
       bypasses, C6 covers them). Bench: back-to-back lookups of one set
       (bench ``+test=hold`` and ``+test=sets``).
