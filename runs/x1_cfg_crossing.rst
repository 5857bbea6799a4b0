X1: TIMEOUT and RET_LIFE crossing into the core
===============================================

The interface lets software write TIMEOUT and RET_LIFE at any time, while
traffic flows. Up to 63fcdc4 both registers went from hclk straight into
the adders of ``rsync_match_time``, which loaded the core's tick limits on
every core edge. Nothing held the ten bits while the core sampled them, so
an edge could take a mix of the old and the new value (100 to 50 read as 32,
512 to 511 as 0). The crossing configuration listed both words as static,
with the reason that they change only while no traffic flows, which the
interface does not say.

Both words now cross by a four-phase handshake that runs without pause
(c3e01f9, 8f689b7). The hclk side holds ``limit_timeout_us`` and
``limit_ret_life_us`` while its request is open and during its own reset,
and the core loads its own copies in the first cycle in which the
synchronized request shows high. The
crossing entries name the request and acknowledge as synchroniser and the
held words as qualified. The hclk and core clock pairs keep their 833 ps
bound, which now also bounds the held words. ``scripts/latency_budget.py``
gives 72.5 ns from a write to the time base in rate50, which the interface
states as 80 ns. The other static entries were checked too. The partition's
hash masks and rate bit change only while no traffic flows and stay static.
The pacing enable does not, and is now an entry of its own (other), one bit
a partition into the partition's own synchronizer. The reason for
``scan_in`` now says why no register samples it outside shift.

Neither design has a layout in this build folder, so both were synthesized
from exported copies of the project with the placed partition's abstract
(``TOP_VIEWS=views make -o top-views synth-top NUM_CORES=2``, about four
minutes each), and each copy's configuration pointed ``files.odb`` at the
synthesized database (``1_synth.odb``) and the partition's views at
``views``. The old copy also had the static entry for the two words removed.
Each ran ``signoff run signoff/rsync.toml --only crossings --out
build/signoff/NAME``.

At 63fcdc4 (``x1_before``)::

    FAIL  crossings    8 of 10 items passed, 199 s
            fail unlisted/rate100: 150 crossings with no [[crossing]] entry: u_regs.cfg_ret_life_us[6] (hclk) to u_match.u_time.dead_ticks[9] (clk_core), u_regs.cfg_timeout_us[6] (hclk) to u_match.u_time.timeout_ticks[9] (clk_core).
            fail unlisted/rate50: 150 crossings with no [[crossing]] entry: ...

At 8f689b7 (``x1_after_final``; c3e01f9 gave the same items in
``x1_after``)::

    PASS  crossings    11 of 11 items passed, 228 s
            note: listed with a reason, and not verified: static/u_regs.cfg_port_hash_mask, other/u_regs.cfg_port_pace_en, static/scan_in, other/rst_mac0_n

.. list-table::
   :header-rows: 1

   * - item
     - 63fcdc4, static entry removed
     - 8f689b7
   * - unlisted, rate100 and rate50
     - 150 crossings each
     - 0
   * - synchroniser (rate bit and handshakes)
     - 9 crossings
     - 11 crossings
   * - qualified (held words)
     - 192 crossings
     - 212 crossings
   * - all crossings
     - 419
     - 291
   * - cells synthesized
     - 115,246
     - 115,523
   * - verdict
     - FAIL
     - PASS

The check reads structure only. That the held words stay put while the
request is open, and the 72.5 ns figure, rest on the RTL and the script,
not on this run. The layout, its timing and the top's other sign-off groups
were not rerun for this change.
