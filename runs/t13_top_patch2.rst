T13: patch with a second session on the rerouted wires
=====================================================

Run T13 repeats the patch of run T12 on T11's rerouted top with the two
changes that T12's slews called for, and ends with the final stage. After
T12 one pin was over 320 ps at SS (``_136470_/A``, 323.1 ps, an OR3x1
net) and 20 at FF (the loads of the BUFx10 ``place32051``, fanout 90, up
to 329.1 ps). Both lay under the repair's margin on T11's wires and went
over only after the patch's reroute.

- The first session's slew repair takes a 20% margin (8c3b731). On its
  own this repaired 69 slews (22 cells resized, 54 nets) and left the same
  pins over after the reroute (323.0 ps at SS, 325.9 ps at FF, flow
  extraction).
- A second session (a898268) reads the rerouted database, repairs slews,
  setup and rate100 hold again on its extracted wires, and routes the
  touched nets again in the same way.

The list sessions and the first session ran with the flow of 8c3b731,
whose stage differs from a898268's only in the second session, which ran
with the command that ``make patch-top`` gives at a898268.

Second session
--------------

::

    worst slack max 5.5     (the rerouted database as read)
    worst slack min 2.1
    [INFO RSZ-0034] Found 55 slew violations.        (4 cells resized, 51 nets repaired)
    [INFO FLW-0976] 0 endpoints under 5 ps of setup
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0983] 20 nets routed again globally

Detailed routing along the kept global routes ended with no violation
(38,252 after the first pass, 0 after the seventh), 1,197.3 mm of wire, and no antenna
violation.

Timing on the routed database
-----------------------------

The flow's own extraction of the second session's database, one mode and
corner a session with the sign-off constraints (a probe session outside
the flow), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slews over 320 ps
   * - rate100, SS
     - +7.0
     - +23.9
     - 1 (``_136470_/A``, 322.7)
   * - rate100, FF
     - +133.6
     - +3.5
     - none

The slews at FF are gone. The OR3x1 net at SS is still over by 2.7 ps.

Sign-off
--------

``signoff run signoff/rsync.toml -j 8 --only lock,design,equiv,structure,
parasitics,slack,electrical,corners`` at bb313fc (``build/signoff/t13``),
in 31 minutes::

    PASS  lock, design, equiv, structure, parasitics, corners
    PASS  slack        60 of 60 items
    OPEN  electrical   16 of 19 items; slew at SS, _136470_/A 322.7 ps
                       against 320 ps (pending)
    figures: setup_slack_ns=0.007002 hold_slack_ns=0.003537

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - rate100
     - +7.0
     - +103.2
     - +133.6
     - +23.9
     - +14.1
     - +3.5
   * - rate50
     - +86.7
     - +266.1
     - +342.9
     - +23.9
     - +14.1
     - +5.3
   * - shift
     - +86.7
     - +298.0
     - +335.3
     - +23.9
     - +14.1
     - +5.3

The other groups were not run on T13. Grid, LVS, power, IR, crossings and
placement passed on T12, whose layout differs from T13's by the second
session's 4 resized cells and 6 hold cells and its reroute. The clock
groups did not report on T12 either. Flat timing and the scan flush were
not run on T13.
