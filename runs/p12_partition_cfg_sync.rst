P12: the partition with its hash mask synchronized
==================================================

Flat timing of the routed top (runs T16 and T17) failed on the
configuration crossing from ``u_regs.cfg_port_hash_mask`` into the
partitions' hash registers, -169.1 ps and -233.4 ps at SS. The crossing
spans both levels. Each level bounded its own part by 833 ps, while the
whole path must meet 833 ps. The partition used ``cfg_hash_mask`` raw in
the vector masking ahead of the CRC trees, which took up to 727 ps of its
part.

The mask now enters a two-stage synchronizer of the MAC root
(``u_rx_hash.u_mask_sync``, ca352b3), and the vector reads its last stage,
so the crossing ends at the partition's input. A change of the mask takes
effect two to three MAC cycles later, and the mask is changed only while no
traffic flows (``doc/interface.rst``). This is the first RTL change since
the freeze, made for the flat timing report. The crossing entries of both
levels name the synchronizer.

The partition was built again from synthesis with ``make final-port
views-final-port`` (commit ca352b3, 8 threads), the MAC latency file for
the top's budgets was regenerated (7d96728), and the whole sign-off ran on
it (``signoff run signoff/rsync_port.toml -j 4``, ``build/signoff/p12``).

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - setup, rate100 / rate50 / shift, SS
     - +5.5 / +82.4 / +127.8 ps
     - +7.0 / +80.7 / +166.3 ps
   * - hold, worst (FF)
     - +1.6 ps
     - +5.2 ps
   * - cells synthesized / placed
     - 17,864 / 19,209
     - 17,900 / 19,389
   * - standard-cell area
     - 3,161.6 um2
     - 3,177.4 um2
   * - power (workload, TT), IR drop
     - 5.71 mW, 0.155%
     - 5.70 mW, 0.165%
   * - excepted endpoints
     - 1,626
     - 1,266

Every check passes except ``record``: the excepted endpoints fell from
1,626 to 1,266, since the mask's bound now ends at the synchronizer's
first stage instead of the hash registers, and that figure differs from
``runs/signoff.csv`` by more than the check allows. The run was not
repeated with ``--record``, so the figures file still holds P11's and the
verdict is SIGNOFF FAIL on that check alone. Bench and coverage pass at
both levels and the partition's mutant check catches 30 of 30 (control
18 of 20). The partition's own part of the crossing after the change was
not measured separately.
