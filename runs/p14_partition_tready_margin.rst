P14 and P15: the partition with a shift hold margin on mac_tx_tready
=====================================================================

The routed top of run T20 missed shift hold at the four partitions'
``mac_tx_tready`` pins at sign-off, -41.0, -36.6 and -28.4 ps at FF, TT
and SS, where P13 timed alone read +18.8 ps (FF) and +69.6 ps (SS) on the
same paths. The top counts its shift MAC budgets from the mean clock
arrival over its own registers, as the specification asks; the partition
counts them from one of its own core-side registers
(``u_desc_cdc.desc_data[2]``). Read through P13's views on T20
(analysis sessions on the sign-off run's database and SPEF, whose
scripts are not committed), the top's mean arrival came 44.9 ps after u_port1's ``scan_clk``
pin at FF, 27.4 ps of top wires and buffers followed, and the pin's hold
arc against ``scan_clk`` was 105.25 ps. The partition's MAC-side
registers see their clock 180 ps after the pin at FF, against the
reference register's 123 ps. The same reading gave the pin 14.5 ps of
rate100 setup at SS behind its port buffer and the top's two delay cells; the other MAC
inputs kept over 260 ps of rate100 setup and at least +4.0 ps of shift hold
at FF.

Inside P13, every hold path from the pin runs through one delay cell at
the input (``hold1728``) and one input buffer, then branches: to the
transmit data clock gate's enable (rate100 setup +84.0 ps at SS, the pin's
worst, shift hold +142 ps), to the transmit FIFO's read pointer (+109.7 and
+122.5 ps of setup) and to the output registers (``mac_tx_tkeep``,
``tlast``, ``tuser``, ``tvalid``, ``abort_held``, ``sending``: +165 to
+390 ps of setup, +18.8 to +66.5 ps of shift hold at FF).

P14
---

``make final-port NUM_CORES=8`` on 2af1b0a (18:24 to 19:54). The shift
hold sessions of the tree and ECO stages read a margin file of the flow's
own (``flow/rsync_port/shift_hold.tcl``; sign-off and the views read the
constraints alone): ``scan_clk`` taken 60 ps (SS) and 45 ps (FF) late at
its pin, to cover the offset between the top's two clock pins that flat
timing of T20 found (-40.8 ps of shift hold inside u_port1), and the
minimum input delay of ``mac_tx_tready`` 50 and 30 ps below the
reference.

The result was not usable. A shift session times setup against the 10 ns
scan period, and hold repair buffers the first driver on a short path
whose loads fail, so three delay cells went in a row behind the pin and
the final stage read rate100 setup of -169.1 ps at the clock gate's enable
(two-corner extraction). The late ``scan_clk`` put 426 delay cells at FF
on core-to-MAC paths, which share their last cells with the MAC side's
read-slot paths: -13.0 ps of rate100 setup on ``mac_tx_tdata[29]`` after
routing, and -14.1 ps on the 833 ps bound from a FIFO slot to
``mac_tx_tkeep[1]``. P14 was stopped there; no views were written.

The late-pin margin was dropped. Timed alone in shift (P13), the
partition keeps 6.2 ps of hold at FF and 40.0 ps at SS against a late
``scan_clk`` pin, and about 40 ps (FF) and 87 ps (SS) against an early one,
so the top's scan line now aims the pins 17 ps ahead of the ``clk_core``
pins (``CLOCK_SCAN_OFFSET``, 16b9651) instead.

P15
---

Two tree stages were started and stopped before the one kept. The first
(a54c245: 110 and 75 ps earlier, nets of the paths within 60 ps of the
pin's worst shift setup held untouched, chosen at each corner) left the
pin at -24.7 ps against its margin at FF: at FF the branches that the
slow session had delayed came out ahead of the clock gate's, so the
guard chosen there held them too. A delay cell on these branches costs
about 2.5 times at SS what it gives at FF (an HB4 gives 42 ps at FF and
105 ps at SS), and 75 ps at FF had taken the output register branches
below the clock gate's rate100 setup. The kept flow (7125102) takes the
pin's minimum input delay 60 ps (SS) and 45 ps (FF) below the reference,
and holds the nets of the paths within 10 ps of its worst setup, chosen at
SS in the slow session and held by the fast one.

``make final-port NUM_CORES=8`` (flow of 7125102, 20:08 to 21:47):

.. list-table:: Shift hold margin sessions (``FLW-1103``, ``FLW-1105``)
   :header-rows: 1

   * - session
     - guarded
     - pin's hold against the margin, before and after repair
     - delay cells in the session, all endpoints
   * - tree stage, SS
     - 9 nets, the clock gate's enable path
     - +28.4 ps, none needed
     - 16
   * - tree stage, FF
     - the same
     - -17.5 to +9.8 ps
     - 68
   * - ECO, SS
     - 12 nets, the path to ``mac_tx_tkeep[1]``
     - +58.7 ps, none needed
     - 0
   * - ECO, FF
     - the same
     - +1.5 to +8.9 ps
     - 55

.. list-table:: Flow figures (final stage reports, and the flow's
   extraction of the final layout timed alone)
   :header-rows: 1

   * - figure
     - P13
     - P15
   * - setup, rate100 / rate50 / shift, SS
     - +15.3 / +39.8 / +170.3 ps
     - +12.4 / +35.7 / +170.3 ps
   * - hold, rate100 FF; shift SS / FF
     - +5.8; +16.7 / +6.2 ps
     - +4.6; +15.5 / +7.0 ps
   * - ``mac_tx_tready`` shift hold, FF / SS
     - +18.8 / +69.6 ps
     - +55.8 / +143.7 ps
   * - ``mac_tx_tready`` rate100 setup, SS
     - +84.0 ps (clock gate's enable)
     - +57.6 ps (``mac_tx_tkeep[1]``; the clock gate's enable +78.0 ps)

On T20's reading, +37.0 ps more hold at FF would leave the top at about
-4 ps on these pins before the scan line's 17 ps, and +74.1 ps at SS about
+46 ps. The pin's rate100 setup arc grows by 26.4 ps, against the 14.5 ps
that T20 kept behind two delay cells that the top no longer needs there.
These are estimates from T20's clock tree; the next top run measures
them.

The first sign-off run of P15 (``signoff run signoff/rsync_port.toml -j 5
--record --out build/signoff/p15_port``, main at 7125102) was stopped after
its first groups: electrical failed with 39 pins over the 320 ps slew
limit at SS (339.5 ps) and 43 at FF (357.9 ps), every one a load of net900,
125 loads behind a BUFx10 (``place901``), whose slew rose in the ECO's
last reroute. The final stage now splits such nets first (the top's split
steps, 9afdf10). Lock, placement, size, structure, design, equiv, grid,
LVS, crossings, routing, parasitics, slack (51 of 51) and corners had
passed.

Final stage with the split session
----------------------------------

``make final-port views-final-port NUM_CORES=8`` and ``make
port-mac-latency`` (final stage of 9afdf10; the tree, routing and ECO
stages stayed current, their inputs unchanged since 7125102, 22:07 to
23:53). The split session found three buffers with 16 loads or more and a
load over 256 ps and split each (``FLW-1009``): ``place918`` (BUFx5, 74
loads, 301.1 to 219.8 ps before the new wires were extracted),
``place901`` (BUFx10, 125 loads, 357.9 to 164.7 ps) and ``place1133``
(BUFx10, 112 loads, 297.5 to 114.1 ps), and the block was routed again
with no violation.

.. list-table:: Final reports
   :header-rows: 1

   * - figure
     - P13
     - P15
   * - setup, rate100 / rate50 / shift, SS
     - +15.3 / +39.8 / +170.3 ps
     - +12.0 / +37.2 / +170.3 ps
   * - hold, rate100 FF; shift SS / FF
     - +5.8; +16.7 / +6.2 ps
     - +4.3; +14.6 / +7.0 ps

The MAC latency file for the top's budgets was regenerated from this
layout (e846519). The sign-off run of this layout (``signoff run
signoff/rsync_port.toml -j 5 --record --out build/signoff/p15_port``,
main at 0182f8b) was started at 23:30.

Sign-off
--------

``SIGNOFF PASS rsync_port: 26 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults, record`` (6,400 s at 5 threads,
beside T21's first stages; ``--record`` wrote its figures to
``runs/signoff.csv``). The folder was renamed ``build/signoff/rsync_port``
afterwards, where the top's levels check reads the partition's run; P13's
run is kept beside it as ``build/signoff/p13_port``.

.. list-table::
   :header-rows: 1

   * - figure
     - P13 (sign-off)
     - P15 (sign-off)
   * - setup, rate100 / rate50 / shift, SS
     - +15.4 / +39.8 / not recorded here
     - +12.1 / +37.2 / +550.0 ps
   * - hold, rate100 FF; shift SS / TT / FF
     - +5.9; +16.7 / +12.9 / +6.2 ps
     - +4.5; +14.6 / +13.1 / +7.0 ps
   * - electrical
     - pass
     - pass, 19 of 19 (after the split session)
   * - IR drop VDD / VSS
     - 0.164% / not recorded here
     - 0.164% / 0.136%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - power (workload, TT)
     - 5.70 mW
     - 5.70 mW

P15 rebuilt from committed files
--------------------------------

The build folder did not survive a change of machine, so P15 was built
again from synthesis (``make final-port views-final-port NUM_CORES=8``,
main at d18cb3a, 15:04 to 17:50, 2 h 46 min). Every final report figure is P15's
(rate100 setup +12.0 ps, rate50 +37.2 ps, shift +170.3 ps at SS; hold
+4.3 ps at FF; shift hold +14.6 and +7.0 ps at SS and FF; 19,339 cells,
3,175.8 um2, SLVT 8.1%), the shift hold sessions print P15's figures, and
``make port-mac-latency`` wrote ``constraints/rsync_port_mac_latency.tcl``
unchanged. Its sign-off was run again for the top's levels check
(``signoff run signoff/rsync_port.toml -j 3 --record --out
build/signoff/rsync_port``, main at 1b0e3fa).

