===========================================================
Top runs t16 and t17: scan pins, reset copies and Vt swaps
===========================================================

Run t17 builds the top from synthesis on run e11's views (SIGNOFF PASS),
through ``make signoff`` at 4 threads and 12 router threads. Trial run
t16 ran the same changes on e10's views up to global route, in a build of
its own, while e11 was routing. Against t15 they change:

* the scan pins, from the foot of the channel between the south engines
  to the foot of the port blocks, whose rows reach the south edge, with
  the spine's chains stitched from the die edges and their port buffers
  moved to their pins;
* the spine's reset stage 1, kept in four more copies, one for each
  engine's ``rst_n`` pin (RTL, ``czc_reset_pipe``);
* the scan pins in the engine port budget repair (60 ps at FF, 700 ps at
  SS);
* an inner hold margin of 10 ps at register data pins, by delay cells;
* a second ``repair_design`` after the hold and budget cells at global
  route;
* the stall registers and their inverters between the ``sector_stall``
  pins that they drive;
* the Vt swap stage after detailed routing (record *Engine run e11*).

Trial t16
=========

Each t16 stage that failed led to a change before t17 reached it:

.. list-table::
   :header-rows: 1

   * - t16 finding
     - figure
     - change
   * - engine port registers moved to their pins before repair
     - tap split moved to 189.2 um, a gate clone across it, clock pin slew
       162.4 ps at TT, largest insertion 632.5 ps at SS
     - move taken out (commit 742b614)
   * - spine ``scan_out`` buffers left in the band
     - -261.8 ps at the tree stage (359 ps of wire on ``scan_out[32]``)
     - buffers at their pins (commit 969dc70)
   * - inner hold margin by ``repair_timing`` on every path
     - hold cells on ``out_ready``: -71 to -155 ps at the tree stage
     - delay cells at register data pins only, ports left out
   * - ``stall_west`` placed at x 378 um
     - -63.6 ps into engines 0 and 2 at global route
     - stall registers between their pins

The first t17 try placed ``stall_west`` between its pins but left its
inverter at x 379 um, which took the path to -127.6 ps at the tree stage.
The inverter now moves with it, and the second try read -29.9 ps at the
same stage, on ``rst_n`` into ``in_ready`` as in t15 (-28.8 ps).
The first try's tree stage had also crashed in the inner hold repair,
which read setup slack while it still held the hold paths.

Two more stops followed in t17: the global route stage ended on
``check_antennas`` (ANT-0008, no global routes after the budget cells),
which t16 had also hit. The check now runs after detailed routing only.

Stages of t17
=============

=====================  ==========  ==========  ====================================
stage                  setup (ps)  hold (ps)   note
=====================  ==========  ==========  ====================================
placement              +11.6       --          ideal clocks
tree stage repair      -29.9       -0.7        ``rst_n`` into ``in_ready``
global route repair    -39.5       0.0         ``rst_n`` into ``in_ready``, 4 endpoints
routed, before swaps   -21.0       -3.9        0 router violations, 2,445 s
after Vt swaps         -8.8        +1.6        37 cells to LVT, 37 to RVT
=====================  ==========  ==========  ====================================

The tree stage put 408 hold buffers and 1,147 inner margin cells in
(t15: 760 hold buffers). The swap stage read::

  cells made LVT for setup and slew 37
  cells made RVT for hold 37
  setup -21.0 to -8.8 ps, hold -3.9 to 1.6 ps
  slew violations 27 to 8

Its setup pass alone reached +6.0 ps. The hold pass then slowed a cell on
``in_data[987]`` into ``west_data[219]`` by more than the 15 ps that the
guard kept at the cell's output, and left that one endpoint at -8.8 ps.
The guard should be checked again after each swap, or the path's own
slack used. Not built in this round.

At the final stage the taps spread 10.9 ps at SS, skew over both levels
is 68.9 ps and the largest insertion 532.4 ps. The cell mix counts 3,492
hold, inner margin and budget cells (3.65% of the spine's cell area).
``rst_n`` into ``in_ready`` met setup after routing, and the longest
``scan_in`` path (into engine 0) keeps +9.3 ps.

Sign-off
========

``make signoff`` ran both levels' sign-off and the own checks on e11 and
t17. The top's sign-off, with the pending rows of t15 still in place::

  setup/func/SS -0.002116 ns, in_data[987] to g_stream[3].u_ingress.west_data[219]$_DFF_P_/D; 1 of 23783 endpoints miss
  slew/func/SS 8 pins over; worst _25639_/A 0.3361 ns (at most 0.32)

Hold passes at every corner, as do clocks, IR drop, LVS, routing, the
gate-level bench, coverage and mutants. Sign-off reads the setup miss
6.7 ps smaller than the final stage (-8.8 ps).

``make flat-timing`` on both final netlists and SPEF:

=========================  ===========  ===========
figure                     t15 (e10)    t17 (e11)
=========================  ===========  ===========
setup at SS, func          -40.1 ps     -8.3 ps
hold at FF, func           -7.0 ps      +1.5 ps
clock insertion, SS        549.6 ps     527.0 ps
clock skew, SS             67.0 ps      63.5 ps
tap spread, SS             9.8 ps       10.9 ps
H-tree taps                FAIL (5)     pass (4 on 2 nets)
=========================  ===========  ===========

The flat setup miss is ``scan_in[8]`` into engine 1's first scan flop,
which the top's sign-off, timing the engine by its view, passes.

The sign-off ended in SIGNOFF FAIL on the pending row for levels, which
nothing failed any more (e11 passes), and the row is removed. Without it
the top is OPEN on slack and electrical, with 27 checks passing, DRC
among them. ``make port-budget`` passes 49 of 66 figures (t15: 50). The
scan pins now miss their 700 ps in mode func by up to 41.6 ps, on
``scan_out`` of every engine, so the port block position costs the scan
outputs what it gave the scan inputs' slew. The cell mix, both floorplan
checks, both scan shift runs, the four-state reset run and the total IR
drop pass.
