S1: where the top's cells go, and the late flag without the age array
======================================================================

The top synthesized to about 120,000 cells against 54,000 allowed, with no
breakdown. We counted it by instance and by register with
``scripts/top_size.sh`` and with the flow's own synthesis (``do-yosys`` of
ORFS with the top's config, one thread), at b32c0c5 and again after the
change below.

Cause
-----

Two groups of flip-flops stood out. The expected table's entry flags are
2,048 flip-flops a bank, and their write decode, clear, 256-way read and set
summary took about 12,800 cells a bank when synthesized alone. The release
unit's age array kept a two-bit age for each of the 512 cells, stepped every
223 us, with four 512-way reads for the port readers::

     1024      1  rsync.u_release.u_age.age
    rsync.u_release.u_age     rsync_release_age     7732     7732    1044   6.9%

The age array only approximated the interface's rule. It could flag a packet
held 446 us and guaranteed the flag only above 669 us, while the interface
asks for the flag on a hold of more than 2^16 ticks (671.09 us). The match
already keeps the intake stamp of every waiting packet.

Fix
---

- The time base registers a late range of 16,108 ticks beside its other
  ranges, and the compare stage of each bank checks every read stamp
  against it.
- Each overflow entry keeps a late flag, set in the tick in which the range's
  upper end equals its stamp and cleared when the entry is written.
- The batch and the release carry the flag, the release queue keeps it beside
  the head cell, and the reader loads it at the packet's start.
  ``rsync_release_age`` and the intake's stored-head port are removed.

The flag now follows the rule to within two ticks: never on a hold of
671.089 us or less, always from 671.167 us.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - b32c0c5
     - 33dc721
   * - flow synthesis, standard cells
     - 121,377
     - 113,826
   * - flow synthesis, flip-flops
     - 18,393
     - 17,428
   * - flow synthesis, cell area with macros and partition views
     - 46,957 um2
     - 46,084 um2
   * - ``scripts/top_size.sh``, cells
     - 112,051
     - 105,304
   * - of which ``u_release``
     - 21,969
     - 14,368
   * - of which ``u_match``
     - 48,686
     - 49,674
   * - sign-off bench (``--only lock,design,bench``)
     - 25 of 25
     - 25 of 25
   * - line_rate_pct, latency_100g_ns, latency_50g_ns
     - 98.9, 24.4, 48.7
     - 98.9, 24.4, 48.7
   * - ``tests/bench/run.sh late_hold``
     - pass (25.6 s)
     - pass (22.3 s)

The flow's counts include the 22 SRAMs and four partitions as 26 more cells
(``113852 ... cells`` in its ``synth_stat.txt``). The match grew by the late
ranges, flags and their carriage (about 1,100 cells), and the release unit
lost the age array. Untouched units moved by up to 150 cells between runs.

The match unit bench (``tests/unit/run_match.sh``) now checks the flag of
every release and has a directed case of packets in ways and overflow entries
returned after 672 us, timed out at 700 us, and returned after 670.5 us. It
failed on a copy that ignores the overflow entries' flag (``not late after
672.012 us``) and on one with a range of 16,000 ticks (``late after 670.491
us``). The top unit runs, whose stand-in match now flags holds itself, failed
with the release queue's flag tied low. Every run of both unit scripts and
the four-state check pass.

Other reductions
----------------

We looked for other equivalent implementations. Estimates are from the
flags' separate synthesis, about 1.5 cells for each bit with a load enable.

.. list-table::
   :header-rows: 1

   * - idea
     - saving
     - cost
   * - a clock gate for each set's eight flags, written from the W register
       with no multiplexer
     - 3,100 cells a bank, measured alone (12,789 to 9,670)
     - 512 more gates on the clk_core tree, whose insertion is already over
       its target; no bank cycle or latency
   * - clock gates on the other load-enabled rows: data bank write queues,
       release prefetch and overflow fields (about 6,500 flip-flops)
     - about 6,000 to 9,000 cells, not measured
     - about 64 gates; the data queues would also have to stop shifting and
       read through a three-way select into the SRAM, one gate more on that
       path
   * - the flags in spare SRAM bits
     - none possible
     - the way words use all 64 bits, the link words all 34; the 14 spare bits
       of each flow word are indexed by flow and have no port to spare
   * - a per-set returned flag, as the plan had it
     - about 1,000 flip-flops a bank
     - a hit keeps its entry as the record without a write, which needs the
       flag for each way; writing instead costs bank cycles and line rate

Even with both clock-gate ideas the top stays near 100,000 cells in the
flow's count, so the 54,000 bar needs a change of function or organization that
this run does not attempt.

Not checked
-----------

- No placement, timing or power run on the new RTL. The late compare sits
  beside three compares of the same stamp in the compare stage, and the
  overflow flags are 16 equality compares between registers, so no new path
  is expected to bind.
- The mutant, coverage and gate-level checks were not run.
- No bench run holds a packet within a microsecond of 671 us at the top. The
  top-level bench's model accepts the flag from 670.09 us of hold and demands
  it from 672.09 us, and the match unit bench checks the rule to a quarter of
  a microsecond.
