T17: the top rebuilt from synthesis
===================================

Run T17 builds the top again from its RTL, stage by stage with the
committed commands and no stamp set by hand, in a build folder of its own.
It carries what the runs since T13 found and what T16 could not take,
since T16 starts from T13's patched database:

- **Register names** (f29b87b). The rtl check of run T14 failed on 4,061
  registers: the stock synthesis merged the two four-bit words of
  ``u_match.return_request`` into one word of eight bits, and similar
  small arrays (``read_tag``, the match queues' slot fields) lost their
  word names, so 79 of the RTL's registers found no partner and the cones
  that read them were not proved. ``flow/scripts/synth_names.tcl``, sourced
  by the stock synthesis after the RTL is read (SYNTH_CANONICALIZE_TCL),
  converts each module's processes and maps its memories to flip-flops a
  word at a time without widening. Synthesis then gives 115,246 cells
  (113,633 before) and names ``return_request[0][0]`` to ``[1][3]``.
  ``signoff run --only rtl`` with the synthesized database (scan flops in,
  ``1_synth.odb``) in place of the final one passes in 341 s: ports, 628 of
  628 outputs, 17,547 of 17,551 registers proved and 4 resting on random
  cycles (``u_match.g_queue[0].slot_sig``), clocks, resets and 3,454 of
  3,454 SRAM inputs, and no difference in 64 random runs of 20,000 cycles
  (``build/signoff/rtl_synth17``). That is not the check of a layout: the
  final netlist of T17 has yet to be judged.
- **Derated check arcs in the views** (0281720): each input's setup and
  hold arcs against each clock pin carry what the partition's derates take
  from the input's worst path to that clock's registers, up to 51.8 ps at
  SS, 37.9 ps at TT and 30.6 ps at FF. The hold arc of ``mac_tx_tready``
  against ``scan_clk`` at FF goes from 65.9 to 88.1 ps.
- **The boundary stage of T16** (6ceca0f, 32e6455) and the pins step's
  fallback to SLVT buffer chains where rate100 setup binds (a82a360).

Stages run
----------

All on the routed partition of run P11 and its views as rewritten by
0281720, with the flow of 8c2ee8c (whose Makefile has the boundary stage
of 6ceca0f, without the third session of e53f4a4):

- synthesis, floorplan, placement, the clock trees with the hold sessions,
  global routing: setup -2.6 ps at SS, TNS -9.8 ps, hold +6.8 ps at FF,
  no overflow (the stage stops on any), 125,365 cells;
- detailed routing: no violation;
- the routed ECO (``make eco-top``): the scan line now refitted to the
  partitions' ``clk_core`` pins' shift arrival from the start (no delay
  cell: predicted 332.8, 260.0 and 221.4 ps against targets of 328.5,
  267.3 and 235.5 ps), 44 clock leaf nets split at TT, the full reroute
  with no violation, and the threshold-voltage swaps.

- the patch stage (``make patch-top``, third try, with the flow of
  79a0884, which adds only the boundary stage's third session and
  comments to what the earlier stages ran): 27 endpoints under 4 ps of
  hold in rate50 and 21 in shift at FF, 28 listed pins met; setup -22.2 ps
  and hold +0.4 ps in the flow's own timing after the second session's
  reroute, with no routing violation. The setup miss is read through the
  views whose check arcs now carry the partition's derates.

- the boundary stage (``make final-top`` at 79a0884, three sessions) and
  the final stage. The first session took out the 1,747 hold cells on the
  592 MAC inputs, found no delay cell to remove from the scan line (its
  branch alone came 27.3 ps after the target at SS, see below), stepped up
  17 drivers and fixed 607 listed hold pins, of which two
  (``mac_tx_tready`` of u_port2 and u_port3, 61 ps asked, 35 ps from delay
  cells) took chains of seven SLVT buffers. The second stepped up six
  drivers and put in one repeater chain; the third split nine nets with
  16 loads or more and put in three repeater chains. The flow's own
  timing after the last reroute: setup +12.1 ps, hold +4.4 ps.

The patch stage's first session was started twice and stopped twice: the
first time by hand, after the kernel had stopped T16's third session for
memory (two sessions of the top, about 22 GB each, and sign-off beside
them, on a machine of 47 GB), and the second time when the disk filled
and it was stopped by hand again. The eco stamp was then set by hand to
79a0884's inputs (its steps' code is unchanged there). The boundary and
final stages ran with the committed commands, at 8 threads.

Sign-off
--------

One complete run, ``signoff run signoff/rsync.toml -j 6`` at 44d83f7
(``build/signoff/t17``), in which the pending rows of the rtl check were
taken out beforehand:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, structure, crossings, equiv, parasitics, corners
     - pass
   * - bench, coverage, gatesim
     - pass (25 of 25, 3 of 3, 24 of 24)
   * - rtl
     - pass, 7 of 7 (failed on T14 and T16 with 4,061 and 4,062 registers)
   * - slack
     - pass, 60 of 60: setup +12.2 ps (rate100, SS), hold +1.5 ps (shift, FF)
   * - electrical
     - fail, slew: 44 pins over 320 ps at SS (347.0 ps), 44 at TT, 50 at
       FF (360.0 ps)
   * - placement, grid, power, IR, LVS, DRC
     - pass; IR drop 2.22% on VSS and 1.29% on VDD (estimates)
   * - size, mutants
     - open on their rows (104,860 cells; 24 of 30 mutants)
   * - antenna, frozen, rebuilt
     - not applicable
   * - sdc, constrained, exceptions, macros, routing
     - pass
   * - clocks
     - fail, 14 of 27: the nine pending rows, clock slew at TT 113.1 ps
       (16 pins, ``u_regs.cfg_port_rate50[3]/CLK``), port skew in
       rate100 92.8 ps at SS (``u_ingress.capture_user[61]``, 5 of 647)
   * - levels, goals, record
     - fail: the partition's run was not in this build folder, line rate
       98.9% against 100%, no top row in ``runs/signoff.csv``

The verdict is SIGNOFF FAIL (16,581 s).

Every slew violation is a load of net31946: 99 loads within 17 x 13 um,
driven by place31947 (BUFx10_ASAP7_75t_L). In the boundary stage's second
session the flow read 291.1 ps at that net and undid a step to BUFx12
that gained less than 10 ps; the third session's split step, which takes
buffers of 16 loads or more with a load over 256 ps, did not list it. The
flow's own extraction of the final layout (``6_final.spef``, one slow
corner session) reads 346.95 ps at ``_163761_/A`` and 44 violators, as
sign-off does, so the flow and sign-off agree: the net's slew rose in the
reroutes after it was last measured, and the boundary stage checks no
slew after its last reroute. T16's sign-off found no slew violation. The
rows stand in ``signoff/pending``.

Flat timing
-----------

``scripts/flat_timing.sh`` on the final layout with the sign-off run's
parasitics of both levels (``build/checks/flat_t17``, P11's partition):

.. list-table::
   :header-rows: 1

   * - path
     - T16
     - T17
   * - configuration crossing, setup SS
     - -169.1 ps
     - -233.4 ps (``cfg_port_hash_mask[15]`` to u_port3)
   * - ``mac*_tx_tready`` setup SS
     - -26.7 ps
     - met
   * - transmit FIFO inputs, hold FF
     - -4.9 ps
     - met (worst hold of the design +4.9 ps in rate100)
   * - inside u_port2, core to MAC registers, shift hold SS and FF
     - -26.1 and -14.2 ps
     - -21.7 and -19.6 ps
   * - partition boundary paths, worst
     - not recorded
     - setup +0.8 ps, hold +16.8 ps

The derated views closed the tready miss. The other two are structural.
The configuration crossing spans both levels and is bounded by 833 ps at
each (run P12 ends it at the partition's input). The shift hold inside
u_port2 comes from the scan branch, whose BUFx4f stages left the
partitions' ``scan_clk`` pins after their ``clk_core`` pins at SS even
with no delay cell in the line (run T18 builds that branch like the
``clk_core`` branch).

T17's floorplan has seven upper SRAMs 24 nm above the core's top edge,
inside the die: ``place_macro`` snapped them onto their pin tracks, and
the die of this synthesis put the core's top on the M4 pitch. Sign-off's
macros check holds macros to the die; CI's flow check holds them to the
core and failed. The floorplan script was corrected after this run
(run T18), so T17 does not rebuild from the later commits.
