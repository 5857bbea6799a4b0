P10: the partition with its own scan port buffers
=================================================

The partition ran from global placement through the ECO stage with the flow
of commit e3ef48f and its final stage at df0e284 (``make final-port``, six
threads), and the whole sign-off ran on it at df0e284 (``signoff run
signoff/rsync_port.toml -j 8``, 12 minutes). The final stage was then run
again at commit ef69793 with the patch fix below.

Cause and fix
-------------

P9 failed equivalence on three transmit data registers. The netlists of
each stage showed why: the flow buffers its ports before global placement,
while the scan ports are still unconnected or tied, so no scan port had a
buffer. The first stitch put each chain's first SI on the scan_in net and
each scan_out port on its last flop's functional net. Repair then hung
buffers on that net that fed functional loads as well, and the second
stitch after the tree moved the port's driver to another flop together with
those loads. The stitch now gives each chain an input and an output buffer
of its own, and scan_en and test_mode one each ahead of all their loads.

P9 also left four core-port registers 5.8 ps short of hold at FF, where a
delay cell would take the setup of other paths through the same pins. The
final stage now takes cells on such short paths from SLVT or LVT to RVT,
which needs no new wires: 104 cells, hold -6.1 to +1.7 ps and setup +15.7
to +16.3 ps in the flow's reading. Its first version wrote the database
after an extraction, which drops the router's patches, and the routing and
DRC checks then found about 9,000 minimum-area, enclosure and corner-spacing
markers; the swaps are now chosen in one session and applied in another to
the routed database as read.

.. list-table::
   :header-rows: 1

   * - figure
     - P9 (07760d4)
     - P10 (e3ef48f, final stage df0e284)
   * - global route: overflow, setup, hold
     - 0, +0.7 ps, +8.2 ps
     - 0, +1.3 ps, +8.0 ps
   * - ECO, extracted hold before and after (flow's reading)
     - rate100 -13.8 to -5.4 ps, shift +1.2 to +8.8 ps
     - rate100 -14.8 to -6.5 ps, shift +9.0 ps (nothing to repair)
   * - equivalence, final against synthesized netlist
     - 3 registers differ
     - all registers equal
   * - bench on the final netlist
     - every run fails
     - every run passes
   * - sign-off setup, worst
     - +15.5 ps rate100 SS
     - +16.6 ps rate100 SS
   * - sign-off hold rate100 / shift
     - -5.8 ps FF / -68.2 ps SS
     - +1.7 ps FF / -66.0 ps SS
   * - power (workload, TT) and IR drop
     - not made
     - 5.70 mW; 0.154% on VDD, 0.144% on VSS
   * - cells, utilization, wire
     - 19,194, 63.8%, 100.1 mm
     - 19,102, 63.5%, 100.1 mm

Sign-off verdict
----------------

The run on the final stage of ef69793 (``signoff run
signoff/rsync_port.toml -j 8``, 13 minutes) gave::

    SIGNOFF FAIL rsync_port (not signed off): 19 passed; failed: gatesim,
      equiv, rtl, power, ir, slack, electrical; open: record

Lock, placement, size, structure, design, LVS, routing (0 router
violations), crossings (15 of 15), parasitics, corners, grid, clocks (port
skew 28.2 ps against 41.7 ps), constrained, exceptions, SDC, bench (18 of
18), DRC, coverage (100% and 100%) and mutants (29 of 30, 17 of 20) pass.
Gatesim, equiv, rtl, power, IR and electrical fail only on their P9
pending rows, which find nothing left to excuse and are removed: every
gate-level run passes on both netlists, the final netlist equals the
synthesized one and the RTL, the workload gives 5.70 mW at TT and the IR
drop is 0.154% on VDD (0.7% allowed), and every port has a buffer. The scan
flush (``make check-scan-port``) passes through all eight chains in 783
cycles. The first run of P10, on the final stage of df0e284, had failed
routing, DRC and LVS on the dropped patches only.

What still fails is hold in shift mode: -66.0 ps at SS and -42.3 ps at FF
from scan_in[0], [1] and [3] to the first flop of a chain on the MAC tree
(a descriptor slot behind its clock gate), and at FF -12.7 ps from a
transmit FIFO slot to u_tx_pace.mac_tx_tkeep[14] and -9.9 ps from
mac_rx_tuser, both paths between the two trees, which shift drives from
one clock. The flow's shift-mode session reads +9.0 ps on the same
database. Sign-off takes the scan_in budget from a register on the core
tree at 199.7 ps (SS), while the flow's session found its reference at
233.5 ps, and the capture flop sits 82 ps after sign-off's reference. The
reason for the two different references is not found yet. The scan_in
paths have 40% of the 10 ns shift period for setup, so a delay cell behind
each scan_in buffer would close them; that needs a new layout run.
