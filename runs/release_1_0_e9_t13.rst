=====================================
Release 1.0 run, e9 and t13
=====================================

We ran ``make signoff`` once in a fresh clone of commit 25e5547, with an
empty build folder on a newly set up machine, from 00:11 to 03:13 UTC
(3 h 2 min). Nothing in the clone changed while it ran. Routing used 12
threads at both levels and every other stage 4. Run e9 is its engine and
run t13 its top. This is the run that release 1.0 names. Neither level
reaches SIGNOFF PASS, so 1.0 is not signed off.

The run went through in one piece: the H-tree layer check reported its
miss at global route (FLW-22) and the stage went on, as it does since
cad6b59. ``make signoff`` ended with exit status 2, because the flat timing
and the port budget steps failed. Every other step passed or, for the two
sign-off steps, wrote its verdict.

Sign-off steps
==============

==================  =====================================================
step                result
==================  =====================================================
engine scan shift   pass, all eight chains
engine sign-off     SIGNOFF OPEN (slack, clocks), 25 checks passed
engine --release    SIGNOFF FAIL (slack, clocks), 26 checks passed
engine floorplan    pass, 24 of 24
top scan shift      pass, all four chains
top sign-off        SIGNOFF OPEN (slack, clocks, electrical, levels), 25
                    checks passed
top --release       SIGNOFF FAIL (slack, clocks, electrical, levels), 26
                    checks passed
flat timing         fail in all four sessions (hold and tap spread at SS
                    and FF, insertion and skew at SS, and setup at SS
                    in mode func)
port budget         fail, 41 of 66 figures inside the budgets
cell mix            pass, hold buffers 1.79% of cell area, no SLVT
top floorplan       pass, 11 of 11
four-state reset    pass, 22 of 22 on the final netlists
total IR drop       pass, 0.227% plus 1.711% = 1.937% against 3%
==================  =====================================================

The ``--release`` runs were started on the same build folder once
``make signoff`` had ended, each with an output folder of its own.

Engine, run e9
==============

e9 runs e8's scripts on the same RTL. Its figures differ from e8's by at
most 1.3 ps. We did not trace the stage at which the two runs part.

==========================  ==========  ==========  ==========
figure                      e8          e9          limit
==========================  ==========  ==========  ==========
setup SS (ps)               -17.5       -16.6       0
endpoints missing setup     11          11          0
hold FF (ps)                -2.7        -2.3        0
endpoints missing hold      9           7           0
clock pin slew TT (ps)      106.1       105.8       60
register spread SS (ps)     62.6        61.3        about 40
register spread FF (ps)     46.4        45.3        --
IR drop, VDD                0.227%      0.227%      0.5%
detailed route (s)          1,771       1,522       --
==========================  ==========  ==========  ==========

From the sign-off::

  OPEN  slack   setup/func/SS: -0.016553 ns, u_tile_in/entry[1].stored_place[2]$_DFF_P_/QN
                to u_stage_buf/ram[0].sram/macro/addr_in[5]; 11 of 20775 endpoints miss
  OPEN  slack   hold/func/FF: -0.002253 ns, u_plane_stats/tile_addr[43]$_DFFE_PP_/QN
                to u_tile_in/entry[0].stored_data[110]$_DFF_P_/SI; 7 of 20775 endpoints miss
  OPEN  clocks  slew/func/TT: 105.84 ps (at most 60), u_packed_buf/entry_store[2].data[247]$_DFF_P_/CLK;
                3 of 9815 pins over
  SIGNOFF OPEN czc_engine (not signed off): 25 passed; open: slack, clocks

Top, run t13
============

t13 repeats t12's scripts on e9's views. Global route ends without
overflow and detailed route with no violation (2,458 s). The top came out
worse than t12 on most timing figures. The east engines' taps arrive 31 ps
after the west ones, since the east column net also drives the east gate
branch's root, which the tree builder moved 43.7 um west of its tap (x
282.3 um). That spread reaches the port registers and the hold paths
between the engines and the spine.

==============================  ==============  ==============  ==========
figure                          t12             t13             limit
==============================  ==============  ==============  ==========
output setup SS (ps)            -53.3 (559)     -55.2 (647)     0
setup SS, register paths (ps)   -35.0 (10)      -17.4 (5)       0
hold FF (ps)                    -9.2 (320)      -29.8 (403)     0
hold TT (ps)                    -3.5 (15)       -23.1 (42)      0
data slew over 0.32 ns at SS    9 pins          21 pins         0
clock pin slew TT (ps)          129.1           164.8           60
port register skew SS (ps)      passes          58.9 (140)      44.45
taps at SS (ps)                 217.6 to 226.9  202.4 to 248.0  --
tap spread SS, gate roots in    24.5            45.6            15
largest insertion SS            599.8           611.4           590
skew over both levels SS        92.3            118.7           100
hold buffers                    1,248           1,063           --
H-tree bar at global route      139 um on M4    33 um on M4,    M6
                                                181 um on M6
==============================  ==============  ==============  ==========

From the sign-off::

  OPEN  slack       output_setup/func/SS: -0.0552 ns, u_egress.g_east[0].g_slice[0].read_copy$_DFF_P_/QN
                    to out_data[29]; 647 of 1276 endpoints miss
  OPEN  slack       setup/func/SS: -0.01741 ns, scan_in[21] to u_engine2/scan_in[5]; 5 of 23775 endpoints miss
  OPEN  slack       hold/func/FF: -0.02976 ns, u_egress.spine_sector[49]$_DFF_P_/QN
                    to u_egress.packed_sector[49]$_DFF_P_/D; 403 of 23775 endpoints miss
  OPEN  clocks      port_skew/func/SS/clk: 0.058919 ns (at most 0.04445),
                    u_egress.g_east[2].slot_sector[185]$_DFF_P_/CLK; 140 of 3755 port registers over
  OPEN  clocks      slew/func/TT: 164.77 ps (at most 60), u_egress.g_east[2].slot_sector[185]$_DFF_P_/CLK;
                    6 of 11237 pins over
  OPEN  electrical  slew/func/SS: 21 pins over; worst wire2600/A 0.4174 ns (at most 0.32)
  OPEN  levels      czc_engine: build/signoff/czc_engine/report.json says OPEN
  SIGNOFF OPEN chalet_zc (not signed off): 25 passed; open: slack, clocks, electrical, levels

* The output misses are t12's: the east slots, their pointer copies and
  the selects stand in the middle of the band (design review, T3).
* The hold misses sit on the spine sector register into the packed
  sector register, whose clocks come from the east gate branch that the
  east column drives, and on the engines' sector outputs into the spine.
* The clock pin slew and the port skew come from the slot register
  ``g_east[2].slot_sector[185]``, left at the end of a long leaf net.

Tap report
==========

From the top's tap report at the final stage (``6_final_taps.rpt``, on
the extracted parasitics)::

  tap             x (um)    y (um) wire (um)  SS (ps)  FF (ps)    slew SS
  u_engine0      117.948   200.706     307.0    203.1    111.9        8.3
  u_engine1      326.076   200.706     305.2    234.2    134.9        9.1
  u_engine2      117.948   140.304     306.9    202.8    111.6        8.2
  u_engine3      326.076   140.304     305.2    234.0    134.7        9.1
  spine_west     118.136   171.585     277.6    202.4    110.3       11.8
  spine_west_gates   110.717   170.775     283.2    207.9    113.8       12.3
  spine_east     326.252   171.585     275.9    236.6    134.5       22.1
  spine_east_gates   282.329   171.045     318.2    248.0    143.6       13.0

  ss tap spread 45.6 ps
  ss spine mean less engine mean 14.3 ps, skew over both levels 118.4 ps, largest insertion 611.4 ps
  ff tap spread 33.2 ps

Flat timing
===========

From ``make flat-timing`` (mode func at SS)::

  FAIL func_ss setup WNS -55.2 ps TNS -10004.3 ps
  FAIL func_ss hold WNS -35.9 ps TNS -2065.4 ps
  FAIL func_ss setup into the engines: -50.8 ps from scan_in[21] to u_engine2/u_tile_in/port_data[238]$_DFF_P_/SI
  FAIL func_ss hold out_of the engines: -35.9 ps from u_engine2/u_sector_out/data_slice[6].slice_data[28]$_DFF_P_/QN
       to u_egress.spine_sector[836]$_DFF_P_/D
  FAIL func_ss clock insertion 611.4 ps at u_egress.g_east[2].slot_sector[185]$_DFF_P_/CLK (limit 590)
  FAIL func_ss clock skew 118.7 ps, earliest 492.7 ps at u_engine2/u_residual/predict/anchor[12]$_DFFE_PP_/CLK (limit 100)
  FAIL func_ss tap arrival spread 45.6 ps over 8 taps (limit 15)

===================================  ===============  ===============
figure (func)                        SS               FF
===================================  ===============  ===============
setup WNS                            -55.2 ps         --
setup into the engines               -50.8 ps         --
hold WNS                             -35.9 ps         -29.8 ps
hold out of the engines              -35.9 ps         -24.2 ps
clock insertion (limit 590)          611.4 ps         346.8 ps
skew (limit 100)                     118.7 ps         87.4 ps
tap arrival spread (limit 15)        45.6 ps          33.2 ps
===================================  ===============  ===============

Mode shift gives the same clock and hold figures and meets setup.

Not done
========

* No ECO stage ran at either level.
* The east slots stay in the middle of the band, and the east gate
  branch's root away from its tap, in this run. Both are built in later
  commits and measured in run t14.
* 25 of 66 port budget figures stay outside the engine's budgets.

Figures and open items of release 1.0
=====================================

This section was moved here unchanged from the integration notes
(Chalet-ZC integration) when they were rewritten for release 1.1.

The figures come from runs e9 (engine) and t13 (top) of release 1.0, whose
views were built by ``make views`` inside the release run (record
*Release 1.0 run, e9 and t13*). The port budget and flat timing figures
come from ``make port-budget`` and ``make flat-timing`` in the same run.
No chip level tool has read the views yet.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 8 8

   * - Figure
     - Limit
     - Measured
     - Run
     - Status
   * - Flat timing over both levels: insertion, skew, tap spread at SS
     - 590, 100, 15 ps
     - 611.4, 118.7, 45.6 ps (FF 346.8, 87.4, 33.2 ps)
     - e9, t13
     - open
   * - Engine taps at SS and FF (from the ``clk`` pin)
     -
     - 202.8 to 234.2 ps; 111.6 to 134.9 ps (the east engines later)
     - t13
     -
   * - Engine register insertion behind its ``clk`` pin, SS and FF
     -
     - 295.4 to 356.6 ps, mean 316.0; 149.7 to 195.0 ps, mean 163.1
     - e9
     -
   * - Flat timing: setup at SS, hold at SS and FF
     - 0
     - -55.2 ps (``out_data``), -50.8 ps into an engine's first scan
       flop in mode func; -35.9 and -29.8 ps (engine sector outputs into
       the spine, the spine sector register into the packed sector
       register)
     - e9, t13
     - open
   * - Top setup at SS, output setup at SS, hold at FF
     - 0
     - -17.4 ps (5 endpoints, ``scan_in`` in mode func); -55.2 ps (647,
       ``out_data``); -29.8 ps (403)
     - t13
     - open
   * - Top port register skew at SS; clock pin slew at TT
     - 44.45 ps; 60 ps
     - 58.9 ps (140 registers); 164.8 ps on 6 pins
     - t13
     - open
   * - Top slew at SS
     - 0.32 ns
     - 0.417 ns, 21 pins
     - t13
     - open
   * - Top DRC, LVS
     - none
     - no judged marker; LVS passes
     - t13
     - met
   * - Static drop, engine; top; both levels
     - 0.5%; 2.5%; 3%
     - 0.227%; 1.711%; 1.937% (estimates)
     - e9, t13
     - met
   * - Engine setup at SS, hold at FF, clock pin slew at TT
     - 0; 0; 60 ps
     - -16.6 ps (11 endpoints); -2.3 ps (7); 105.8 ps (3 pins)
     - e9
     - open
   * - Engine compare against the RTL
     - every item
     - passes
     - e9
     - met
   * - Engine sign-off, which the top's levels check needs
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - e9
     - open
   * - Engine pin budgets at the top (``make port-budget``)
     - inside every budget
     - 25 of 66 figures outside: ``sector_stall`` up to 285.2 ps against
       180 at SS; scan pins up to 742.3 ps against 700 in mode func;
       inputs down to 25.6 ps against 40 at FF; outputs down to -80.4 ps
       against 0 at FF
     - e9, t13
     - open

Notes on the rows above:

* The port budget rows are misses against the engines' budgets, not
  negative slack by themselves. The hold side at FF shows up as slack in
  flat timing (-29.8 ps on the sector paths).
* The top's east outputs miss because the east slots and their selects
  sit in the middle of the band in t13. Run t14 fences them into the east
  port block (record *East port block and east clock branch*).
* The east engines' taps arrive 31 ps after the west ones in t13, because
  the east column also drives the east gate branch's root, 44 um from its
  tap. Run t14 holds the root beside its tap.
* The release run has no ECO stage at either level, so the last hold
  misses stand as routed. The signed-off build (cd57f22) has none either;
  its swap stage took the last misses without a new route.
