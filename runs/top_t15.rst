=====================================================
Top run t15: read pointer branch, channels, budgets
=====================================================

Run t15 builds the top from synthesis on run e10's engine views (e10's
routed database, without an ECO stage) at 8 router threads, with three
changes over t14:

* the east read pointer copies on a clock branch of their own (commit
  911ea5d);
* repeater chains on the south scan channels and ``rst_n`` from the
  channel mouth (commits 29c43a2, 93a15c8 and 1a09c47);
* delay at engine pins whose FF port budget is short, after the hold
  repair at the tree stage (commit ffe33cc, record *Engine port budgets
  at the top, run t14*).

Its final stage was run twice. The first sign-off could not parse the
final netlist, because the channel repeaters carry the names of the nets
that they drive (gatesim, equiv, rtl, structure, crossings, power and ir
stopped on ``channel_scan_in_0_2``, and 97 nets read no parasitics). The
final stage now renames such instances (commit c0b0642), and the second
final stage renamed 97. Placement, tree and routes are the same in both.

Stages
======

The repair at the channel mouth took ``scan_out[6]`` from +101.9 to
+137.4 ps at placement (t14's database, record in commit 29c43a2). t15's
stages, at SS with 27 ps setup uncertainty:

=====================  ==========  ==========  ====================
stage                  setup (ps)  hold (ps)   note
=====================  ==========  ==========  ====================
placement              +4.9        +6.6        ideal clocks
global route repair    -29.6       0.0         ``rst_n`` into ``in_ready``, reset into the engine 0 gate
routed, final stage    -23.6       -7.0 (FF)   0 router violations, 2,218 s
=====================  ==========  ==========  ====================

The tree stage put every port register within -20.6 to +23.0 ps of the
spine mean at SS (-8.5 to +20.9 ps at FF), with the read pointer copies at
570.1 to 574.8 ps, against t14's -13.4 to +41.8 ps. The routed tap report
reads a tap spread of 9.9 ps at SS. The port budget step added 1,614
delay cells at the tree stage. The cell mix counts 818 hold buffers
(1.13% of the top's cell area) without them.

Flat timing
===========

``make flat-timing`` on both final netlists and SPEF (e10 and t15):

.. list-table::
   :header-rows: 1

   * - figure
     - t15
     - t14
   * - setup at SS, func
     - -40.1 ps (``scan_in[7]`` into engine 0's SI)
     - -63.7 ps
   * - hold at SS, func
     - +1.9 ps
     - --
   * - hold at FF, func
     - -7.0 ps (782.3 ps in all)
     - -13.6 ps
   * - clock insertion, SS
     - 549.6 ps (limit 590)
     - 551.8 ps
   * - clock skew, SS
     - 67.0 ps (limit 100)
     - 80.8 ps
   * - tap spread, SS
     - 9.8 ps (limit 15)
     - 9.3 ps
   * - H-tree taps
     - FAIL: 5 spine taps on 2 column nets
     - pass

The fifth tap is the read pointer branch's delay buffer on the east
column net. The seventh review found it before the run ended (R11), and
the branch now hangs on the east gate branch, which has not been built.

ECO
===

The ECO stage was run once by hand on a copy of t15's routed database.
Its repair added 696 port budget cells (FF engine inputs short on 210
pins before, 0 after) and changed 1,234 cells and 2,464 nets. Its route
stopped in a later pass with DRT-1231 on an engine pin,
``u_engine1/sector_stall``, which no retry of the stage reroutes, since
the pin belongs to the macro. The final stage is therefore t15's routed
database.

Port budgets
============

``make port-budget`` on t15's final netlist and SPEF passes 50 of 66
figures (t14: 37). The FF outputs of the engines now hold (t14: up to
-49.4 ps on 274 to 312 pins an engine; t15: -9.2 ps on 9 pins of engine
0). The misses left:

* FF inputs down to 33.8 ps against 40 (108, 15, 85 and 3 pins of
  engines 0 to 3). The step left every input at 45.0 ps or more at the
  tree stage, and the routes took the margin (review finding R16).
* ``rst_n`` of engines 1 and 3 at 266.7 and 265.2 ps against 180 at SS,
  from one reset register for four engines.
* ``sector_addr`` and ``sector_data`` of engine 2 up to 280.0 ps against
  220 at SS (41 pins), and 3 pins of engine 0, whose spine registers stand
  about 170 ps of wire from the pins.
* ``scan_in`` of engine 0 at 726.1 ps against 700 in mode func (2 pins).

Sign-off
========

The first sign-off of the renamed final stage fell on a pending row for
clocks, which nothing failed any more, and on the recorded figures. With
the row removed, the engine signed off again (run e10, SIGNOFF OPEN on
slack, 26 checks pass, its routing check now run alone) and both runs
were recorded into ``runs/signoff.csv``. The top's second sign-off::

  setup/func/SS -0.025844 ns, scan_in[7] to u_engine0/scan_in[7]; 5 of 23775 endpoints miss
  hold/func/FF -0.007012 ns, g_stream[0].u_ingress.west_data[242] QN to skid_tail[242] D; 303 miss
  slew/func/SS 19 pins over; worst input1259/A 0.409 ns (at most 0.32)
  drop/VDD 1.6763 %, drop/VSS 1.713 % (at most 2.5)
  SIGNOFF OPEN chalet_zc (not signed off): 26 passed; open: slack, electrical, levels

Against t14, port register skew and clock pin slew now pass, the output
setup misses are gone, and hold at FF moved from -13.6 ps on 541
endpoints to -7.0 ps on 303. Setup on ``scan_in`` into engine 0 and the
slew at the channel mouth remain, because each port drives the 140 um
channel wire unbuffered.
