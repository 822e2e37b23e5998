=========================================================================
Top runs t18 and t19, and the clean run of 9de5175 (e12 and t18r)
=========================================================================

Run t18 rebuilds the top from its repair stage on run e11's views (SIGNOFF
PASS), in the working build at 4 threads and 12 router threads, with
commit 9de5175. Against t17 it changes:

* the Vt swap stage, which now reads the other check again after each swap
  at the cell's outputs, takes the swap back below that check's target, and
  ends with a second setup pass;
* the 64 engine scan pins, each wired by the repair stage with its port
  buffer at the south pin and BUFx12f repeaters at most 75 um apart up the
  port block and along the band to the engine pin;
* a 30% slew margin in both ``repair_design`` passes at global route;
* the FF port budget repair at global route to 12 ps above each least
  figure, with 5 ps kept against the SS most.

Side runs
=========

t18s (Vt swap on t17)
---------------------

Before t18, the new swap stage ran on t17's routed database with e11's
views, in a folder of its own, followed by the final stage. t17's own swap
stage had ended at -8.8 ps of setup, because its hold pass slowed paths
that the setup pass had just repaired. The new stage keeps the setup pass's
figure::

  vt swap setup pass 1: 30 of 30 cells kept, worst slack 6.0 ps
  vt swap hold pass 1: 37 of 37 cells kept, worst slack 1.6 ps
  vt swap setup pass 1: 4 of 4 cells kept, worst slack 6.0 ps

The final stage read +6.0 ps setup and +2.4 ps hold. No sign-off was run
on t18s. The engine's swap stage gave the same 29 LVT and 13 RVT cells and
the same views as e11.

First try of t18 (sector registers at their pins)
-------------------------------------------------

The first try also placed the spine registers that capture each engine's
sector outputs beside their pins. At its tree stage engines 1 and 3's gate
groups arrived 596 to 614 ps at SS against a target of 577 ps (573 to 577
in t17), and engines 0 and 2's gates were cloned across the tap split, the
east copy up to 632 ps. The try was stopped there and the move taken out
(commit 9de5175).

t18x (the move with gate parts, to global route)
------------------------------------------------

A trial on t17's global placement then moved the same registers with the
one register that shares their clock gate (``spine_valid``), and split
every clock gate whose registers spread over more than 60 um into one
copy for every 40 um. Its first tree-stage repair read t17's tree database,
because the repair was started before the tree stage had written its own,
and was repeated. At the tree stage the port registers stood within
-19.6 to +23.7 ps of their mean at SS (limit 44.45) and the largest clock
pin slew was 52.9 ps at TT (limit 60). At global route:

=========================================  ==============  ==============
engine port figure at global route         t18             t18x
=========================================  ==============  ==============
SS outputs over 220 ps                     51, 267.4 ps    1, 398.4 ps
SS inputs over 180 ps                      5, 228.5 ps     4, 227.3 ps
FF inputs under 40 ps                      0, 52.0 ps      0, 52.0 ps
FF outputs under 0 ps                      0               0, 12.3 ps
budget cells                               --              1,340
=========================================  ==============  ==============

The one output left over was ``sector_valid``, whose gate to
``spine_valid`` had stayed in the east. That gate now moves with the
registers (commit 266f9c7, run t19).

Stages of t18
=============

=====================  ==========  ==========  ====================================
stage                  setup (ps)  hold (ps)   note
=====================  ==========  ==========  ====================================
placement              +10.5       +6.1        ideal clocks
tree stage repair      -29.9       -0.7        ``rst_n`` into ``in_ready``
global route repair    -41.4       -8.8        hold on ``in_data[507]`` at FF
routed, before swaps   -13.4       -2.7        0 router violations
after Vt swaps         +5.1        +2.2        29 cells to LVT, 44 to RVT
=====================  ==========  ==========  ====================================

The second ``repair_design`` pass at global route, at 30%, rebuffered
``in_data`` nets behind their hold cells, and hold read -8.8 ps at FF
after it. Routing took that back (-2.7 ps before the swaps), but the
second pass is at 20% again from commit 266f9c7.

Sign-off
========

``signoff run signoff/chalet_zc.toml`` on t18, in a folder of its own::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row chalet_zc:electrical: remove the row
  OPEN  slack        26 of 30 items passed
        fail hold/func/SS: -0.003897 ns (at least 0), scan_in[34] to u_egress.g_east[3].slot_sector[596]$_DFF_P_/SI
        fail hold/func/TT: -0.000192 ns (at least 0), scan_in[34] to u_egress.g_east[3].slot_sector[596]$_DFF_P_/SI

  FAIL  levels       0 of 1 items passed
        fail czc_engine: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       16 of 17 items passed
        fail power_mw: 45.696, recorded as 355.21 (within 7.1)
  SIGNOFF FAIL chalet_zc (not signed off): 27 passed; failed: electrical, levels, record; open: slack

Setup (+11.9 ps), slew and hold at FF pass, and so do DRC, LVS, IR drop,
clocks and the gate-level bench. The levels and record misses have one
cause: the engine's swap stage had been run again in the working build
for the new swap script, which gave the same netlist and views as e11 but
wrote a new GDS file, and no engine sign-off had judged that file. The
top's power then left out the four engines (45.7 mW against 355.2 mW
recorded from t17). The engine build was put back to e11's own files after
this run. The slew limit holds on every pin (t17:
8 pins up to 0.336 ns), so the electrical row is removed. The one hold miss
is at SS and TT, on the path from ``scan_in[34]`` into the first flop of
its spine chain, an east slot register whose clock arrives about 70 ps
after the port reference. The flow read it as met, for two reasons: its
final report judged hold at FF only, and its SDC picked the port reference
register before the parasitics were read, while sign-off reads them first.
Commit c30e7ef reads the SDC after the parasitics in the swap and final
stages, reports hold at both corners, and gives the first flop of each
spine chain the 10 ps boundary hold margin at global route (run t19).

Own checks on t18
=================

* Port budget: 62 of 66 figures pass (t17: 49). Every scan figure and
  every FF figure passes. The misses are engine 2's outputs (36 pins up
  to 270.0 ps), engine 0's outputs (9 pins up to 261.7 ps) and three of
  engine 2's inputs (204.7 ps) in both modes.
* Flat timing: setup passes at SS in both modes (+1.9 ps, from
  ``stall_west`` into engine 2's sector gate enable; t17: -8.3 ps on
  ``scan_in[8]``). Hold misses at SS by 3.9 ps on the same
  ``scan_in[34]`` path in both modes, and passes at FF. Insertion
  (526.7 ps), skew (64.5 ps), tap spread (10.7 ps) and the tap count pass.

Run t19 (sector registers at their pins, gate parts)
====================================================

t19 took commit 266f9c7 in a clone with a build of its own, from synthesis
on e11's views: the sector registers beside their pins with their gate and
``spine_valid``, the clock gates split into parts of 40 um, and the second
slew pass at global route back at 20%. Its global route and later stages
also took commit c30e7ef, which landed while its tree repair ran, so that
stage used the hold repair from before the spine chains' first flops
joined the boundary margin (1,252 clock pins, 1,256 at global route).

At global route every engine output met its 220 ps but ``sector_valid``
of engine 1 (214.3 ps after repair, 229.9 ps at sign-off), and setup read
-48.2 ps on 35 endpoints from ``u_reset_pipe.stage3`` into stream 0's
ingress, because the gate moved with ``spine_valid`` also takes
``spine_reset`` (design review, S10). Routing took setup to +7.9 ps. The
sign-off then read::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_egress.g_engine[0].u_gate.gate/SE 0.3535 ns (at most 0.32)
  OPEN  slack        24 of 30 items passed
        fail hold/func/FF: -0.003908 ns (at least 0), scan_in[34] to u_egress.g_east[0].slot_sector[545]$_DFF_P_/SI
  FAIL  record       16 of 17 items passed
        fail cell_area_um2: 7754.9, recorded as 7491.7 (within 150)

The clock gates of engines 0 and 2 had stood in the east when ``scan_en``
was buffered at the repair stage, and the tree stage moved them and their
parts 180 um west onto the same ``scan_en`` branch. The flat run read a
tap spread of 15.8 ps at SS (limit 15) and hold -3.9 ps at FF, and the port
budget check passed 62 of 66 figures, as in t18, with other misses (engine
0's outputs up to 223.5 ps, ``sector_valid`` of engine 1, three of engine
2's inputs up to 225.2 ps). Since t19 signed off worse than t18, both
changes were taken out again (commit a05ba33). Moving the gates with their
registers at the repair stage, and a branch of ``spine_reset`` of their
own, are the fixes to try next.

Clean run of 9de5175 (e12 and t18r)
===================================

``make signoff`` ran in a fresh clone of commit 9de5175 with an empty build
folder, from 21:43 to 01:01 (3 h 18 min, beside t18 and t19 on the same
machine). The engine, run e12, did not repeat e11 to the last cell (the
swap stage started from setup -17.1 ps and hold -4.7 ps against -16.3 and
-4.3 ps) and signed off on its own::

  SIGNOFF PASS czc_engine: 27 passed

with setup +6.9 ps and hold +3.1 ps at FF. Its scan shift and floorplan
checks passed. The top, run t18r, is t18's flow on e12's views::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row chalet_zc:electrical: remove the row
  OPEN  slack        28 of 30 items passed
        fail hold/func/SS: -0.000683 ns (at least 0), scan_in[34] to u_egress.g_east[3].slot_sector[596]$_DFF_P_/SI
        fail hold/shift/SS: -0.000683 ns (at least 0), scan_in[34] to u_egress.g_east[3].slot_sector[596]$_DFF_P_/SI
  SIGNOFF FAIL chalet_zc (not signed off): 27 passed; failed: electrical; open: slack

Setup is +11.7 ps, slew and FF hold pass, and the electrical row is removed
from the pending list. The one miss left is t18's hold path, now 0.7 ps.

=====================  ===============================================
own check              clean run of 9de5175
=====================  ===============================================
engine scan shift      pass
engine floorplan       pass
top scan shift         pass
flat timing            fail: hold -0.7 ps at SS (func and shift);
                       setup +3.6 ps, insertion 528.1 ps, skew
                       65.4 ps, tap spread 10.6 ps pass
port budget            fail: 62 of 66 (engine 2's outputs up to
                       257.3 ps on 34 pins, engine 0's up to 264.6 ps
                       on 11, three engine 2 inputs up to 210.9 ps)
cell mix               pass: hold cells 2.90% of both levels' area
top floorplan          pass
reset check            pass
IR drop, both levels   pass: 0.256% plus 1.714%
=====================  ===============================================

The layout picture of t18r is ``chalet_zc_route_t18r.png``.
