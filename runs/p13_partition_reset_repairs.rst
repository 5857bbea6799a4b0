P13: the partition with the core reset repairs
==============================================

Two faults of the partition's core reset handling were found after P12,
both with the MAC side or the core side resuming at once:

- A frame cut by a core reset while the MAC held ``mac_tx_tready`` low
  through the whole flush was never ended. ``port_tx_pace`` saw the core
  side's request only while the flush lasted and loaded the abort word
  only into a free output register, so the next frame's words followed as
  a continuation. The request is now held in one register until the abort
  word is loaded.
- Frames offered on ``txq_`` as soon as ``txq_ready`` reopened after a
  core reset left whole with no ``txq_sent``, since ``txq_ready`` opened
  while ``settle`` still counted the 15 cycles in which the sent count is
  followed without events. ``txq_ready`` now stays low until ``settle``
  reaches 15, 17 core cycles after the reset ends.

Both repairs are in 63fcdc4. The unit bench ``port_flush_tb`` (in
``tests/unit/run_port.sh``, rate100 and rate50) fails on the RTL of
635e48c (8 of 10 abort trials, 40 of 40 frames without ``txq_sent``) and
passes on 63fcdc4. The top run ``reset_alone`` holds ``tready`` low through
a core reset and fails on the earlier RTL as well.

The partition was built again from synthesis with ``make final-port
views-final-port`` (main at 63fcdc4 for the partition's RTL and flow, 8
threads, 1 h 57 min, most of it in the two detailed routes under a loaded
machine), the MAC latency file for the top's budgets was regenerated
(``make port-mac-latency``, ea9cab5), and the whole sign-off ran on it with
``--record`` (``signoff run signoff/rsync_port.toml -j 4 --record``,
``build/signoff/rsync_port``).

.. list-table:: Flow figures (final stage reports)
   :header-rows: 1

   * - figure
     - P12
     - P13
   * - setup, rate100 / rate50 / shift, SS
     - +7.0 / +80.7 / +166.3 ps
     - +15.3 / +39.8 / +170.3 ps
   * - hold, worst (FF)
     - +5.2 ps
     - +5.8 ps
   * - cells synthesized / placed
     - 17,900 / 19,389
     - 17,863 / 19,334
   * - standard-cell area
     - 3,177.4 um2
     - 3,175.1 um2 (63.6% of the core)
   * - SLVT share (``make check-vt-port``)
     - 
     - 8.1%

The final stage's figures are within 0.1 ps of sign-off's below. The
rate50 setup fell from +80.7 ps to +39.8 ps; its worst path was not read.

Sign-off
--------

``SIGNOFF PASS rsync_port: 26 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults, record`` (10,908 s at 4 threads,
main at ea9cab5; the bench had been compiled before the bench changes of
cb01289 were merged during the run). ``--record`` wrote the figures below to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - P12 (sign-off)
     - P13 (sign-off)
   * - setup, rate100 / rate50 / shift, SS
     - +7.0 / +80.7 / +166.3 ps
     - +15.4 / +39.8 / +170.3 ps
   * - hold, worst (FF)
     - +5.2 ps
     - +5.9 ps
   * - cells placed, standard-cell area
     - 19,389, 3,177.4 um2
     - 19,334, 3,175.1 um2
   * - power (workload, TT), IR drop
     - 5.70 mW, 0.165%
     - 5.70 mW, 0.164%
   * - bench, gatesim, coverage
     - 18 of 18, 24 of 24, 100% and 100%
     - 18 of 18, 24 of 24, 100% and 100%
   * - mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - excepted endpoints, timed endpoints
     - 1,266
     - 1,266, 24,134

The partition's own checks on P13: clock insertion and skew pass
(``make check-clocks-port``: clk_core 202.9 to 226.4 ps, skew 23.4 ps; MAC
roots 300.7 to 332.5 ps, skew 31.8 ps, at SS), the SLVT share is 8.1%.

Other requests that the partition or the top sees only while a flush lasts
were read for the same fault. The MAC reset's purge of a frame in the
top's release port (``rsync_release_port``) is held in a register until
it is done. The descriptor FIFO and the frame events raise no request that
waits on a handshake of the far side.
