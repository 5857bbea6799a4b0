T17: the top rebuilt from synthesis (in progress)
==================================================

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
  views whose check arcs now carry the partition's derates; the boundary
  stage, which repairs setup again, had started when this was written.

The patch stage's first session was started twice and stopped twice: the
first time by hand, after the kernel had stopped T16's third session for
memory (two sessions of the top, about 22 GB each, and sign-off beside
them, on a machine of 47 GB), and the second time when the disk filled
and it was stopped by hand again. The eco stamp was then set by hand to
79a0884's inputs (its steps' code is unchanged there). The boundary and
final stages are still to run; nothing of T17 has been signed off.
