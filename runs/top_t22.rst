=====================================================================
The clean run of f1b053f (e13 and t20c), and top trials t20 to t24
=====================================================================

The clean run of 9de5175 (t18r) left the top one hold path short, 0.7 ps
at SS from ``scan_in[34]`` into the first flop of its spine chain, and the
port budget check 4 of 66 figures short. This round read the SDC again
after each parasitics estimate in the repair stages (design review S9),
ran one ``make signoff`` from a fresh clone of that commit (f1b053f), and
tried three ways of bringing the west engines' sector outputs inside their
220 ps. Trials t20 to t23 ran in build folders of their own on run e11's
views, at 4 threads and 12 router threads.

Clean run of f1b053f
====================

One ``make signoff`` in a fresh clone with an empty build folder, started
at 02:50 and ended at 05:48 (2 h 58 min), with nothing done by hand.

* Engine e13: **SIGNOFF PASS czc_engine**, setup +6.2 ps and hold +3.1 ps
  at FF, the same figures as e11.
* Top t20c: setup +6.6 ps, hold +3.0 ps at FF and +16.4 ps at SS. Every
  slack item passes, so the hold miss of t18r is gone. The verdict is
  SIGNOFF FAIL on two items:

  * slew at SS on one pin, 0.3235 ns against 0.32 (``_24881_/A``, the
    inverter after ``u_egress.packed_sector[707]``, whose QN also drives
    a scan hop; the flop is already LVT, so the swap stage could not help);
  * the pending row for slack, which no longer applied.

* Flat run: every item passes in both modes (insertion 526.4 ps, skew
  63.2 ps and tap spread 10.6 ps at SS; hold +9.0 ps at SS and +3.0 ps at
  FF).
* Port budget: 62 of 66 pass. Engine 2's outputs reach 265.2 ps (38 pins)
  and engine 0's 255.5 ps (10 pins), and three engine 2 inputs 203.8 ps
  against 180.
* Cell mix 2.91%, IR 0.256% plus 1.714% = 1.970%, reset check, scan shift
  and both floorplan checks pass.

Trial t20, delay ahead of the sector gates
==========================================

The west engines' sector registers stood beside the egress logic, about
250 um from their pins, and their capture groups arrived within 8 ps of
the engines' mean. t20 put up to two delay buffers ahead of the clock gate
of each group that captured an output over 210 ps at the tree stage (two
each for engines 0 and 2). A reviewer then showed that a later capture
clock takes as much from the FF figure as it gives at SS, and that the FF
repair's cells cost about twice their FF delay at SS (design review,
S19). The tree repair stopped::

  port budget before FF output under its least: 1051 outside, worst -73.9 ps at u_engine0/sector_data[250]
  port budget pass 5: 639 pins short at FF, 1816 cells
  [ERROR EST-0104] inconsistent parasitics state

t18r's tree repair had 910 pins short (worst -45.5 ps) at the same point.
The cause of ``EST-0104`` inside the tool was not found (S18).

Trial t21, delay ahead of leaves with FF room
=============================================

t21 put the delay only on leaves whose captured outputs all kept 12 ps at
FF after 16 ps a buffer. Four of engine 0's leaves took it, but 13 of
engine 2's 14 late leaves had no room (up to -14.2 ps), and its tree
repair read::

  port budget after SS output over its most: 25 outside, worst 253.9 ps at u_engine2/sector_addr[6]

The run was stopped at global route and the delay taken out. The sizing
pass for late figures, run in t21's tree repair for the first time, took
the engine inputs over 180 ps from 5 (229.8 ps) to 1 (202.9 ps at
``u_engine2/sector_stall``) and was kept (commit 40d2322).

Trial t22, sector registers at their pins
=========================================

The repair stage now places each engine's sector registers beside their
pins, with the gate in front of ``spine_valid``, ``spine_valid`` itself and
the clock gate at their centre, and gives that gate's ``spine_reset``
input a branch of its own (commit fa56fc7, design review S10 and S17). The
first try stopped on ``EST-0104`` at ``buffer_ports``, after the branch's
new net was made through OpenDB, and an estimate after those edits cleared
it. The tree stage cloned engine 0's and engine 2's gates across the tap
split (224 and 85 registers) and kept the port registers within -19.4 to
+23.9 ps of their mean at SS.

=========================================  ==============  ==============
figure                                     t20c (clean)    t22
=========================================  ==============  ==============
setup at the tree repair (ps)              --              -55.9
setup after global route repair (ps)       --              +1.1
SS outputs over 220 ps at global route     --              0, 219.4 ps
setup at sign-off (ps)                     +6.6            +7.0
hold at sign-off (ps)                      +3.0 FF         -0.5 FF
slew pins over at sign-off                 1               0
port budget figures passing                62 of 66        65 of 66
flat run                                   pass            FF hold -0.5 ps
cell mix (hold and budget cells)           2.91%           3.00%
=========================================  ==============  ==============

The tree repair's -55.9 ps was the clock gates' enable (``stage_open``,
from the reset pipe and the egress logic) reaching the moved gates over
one unbuffered wire, 116.1 ps with 350.8 ps of slew. Global route's
repair buffered it. The detailed route ended with no violations.

Sign-off of t22 (in its own folder, ``--record``) ends in SIGNOFF OPEN,
28 checks passing, on one path::

  fail hold/func/FF: -0.000474 ns (at least 0), out_ready to u_egress.read_slot$_DFF_P_/D

Sign-off's FF port reference register (``u_egress.packed_sector[957]``)
arrives 73 ps before ``read_slot``, and the flow repaired input port paths
to 0 ps against its own reference. The port budget check misses one
figure, engine 1's ``sector_valid`` at 220.8 ps, after the FF repair had
left it inside its 5 ps guard at global route. Scan shift (4 of 4 chains),
cell mix, reset check and the floorplan check pass. The flat run fails
only the same hold path, -0.5 ps at FF.

Trial t23
=========

t23 reruns t22 from its tree database with the inner hold margin of 10 ps
also on paths from input ports, at D pins with 60 ps of setup slack (1,112
delay cells against t22's 975). A first try also ran the sizing pass again
after the FF budget repair at global route. That pass resized nothing, but
its ``estimate_parasitics -global_routing`` left the last
``repair_design`` on global route parasitics for nets that the budget
repair had just made, and the stage crashed::

  Signal 11 received
   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin

The second pass was taken out and global route run again. It ended with
setup +0.5 ps and hold -12.0 ps at FF on one path::

  in_data[507] (in)                         284.2
  input673/Y (BUFx12f_ASAP7_75t_R)          297.8
  wire12853/Y (BUFx16f_ASAP7_75t_R)         311.4
  wire12852/Y (BUFx16f_ASAP7_75t_R)         323.7 g_stream[1].u_ingress.west_data[251]/D
  required                                  335.8   slack -12.0 ps

The ``in_data`` paths had 60 ps of setup slack at the tree repair and so
took the new delay cells there, but only about 1 ps at global route, whose
setup repair removed 9 buffers. The last slew repair then drove the net
with two fast repeaters after the hold repair had run, and t22, without
the new cells, read +0.1 ps at the same point. The run was stopped before
detailed routing and the change taken out. A margin for input port paths
must be judged on the setup slack at global route, where the inner margin
cannot go in (ANT-0008 in run t17).

Trial t24
=========

t24 reruns t22 from its tree repair database with two changes at global
route (commit 4ba5d58):

* every register that an input port reaches takes the 10 ps boundary hold
  margin where its D pin has 60 ps of setup slack (1,061 registers,
  ``read_slot`` among them, and not the ``in_data`` registers), through
  clock uncertainty, so that the repair stays in ``repair_timing``;
* the FF budget repair reads its figures on the global route's
  parasitics, and the last slew repair goes back to placement parasitics.

=========================================  ==============  ==============
figure                                     t22             t24
=========================================  ==============  ==============
setup after global route repair (ps)       +1.1            +1.1
hold after global route repair (ps)        +0.1            +0.2
budget cells at global route               1,531           1,207
setup at sign-off (ps)                     +7.0            +4.8
hold at sign-off (ps)                      -0.5 FF         +3.1 FF
slew pins over at sign-off                 0               0
port budget figures passing                65 of 66        66 of 66
flat run                                   FF hold -0.5    pass
cell mix (hold and budget cells)           3.00%           2.97%
=========================================  ==============  ==============

Sign-off of t24 (``--record``, in its own folder) passed 28 checks and
every slack item, and failed only the pending row for slack, which no
longer applied::

  fail pending/*: nothing fails under the pending row chalet_zc:slack: remove the row

The rows were removed and sign-off run again in a folder of its own::

  SIGNOFF PASS chalet_zc: 29 passed; not applicable: lock, frozen, antenna, faults, record

The flat run passes every item in both modes (insertion 532.5 ps, skew
62.7 ps and tap spread 12.9 ps at SS; hold +9.0 ps at SS and +3.1 ps at
FF), and scan shift (4 of 4 chains), cell mix, the reset check, the
floorplan check and IR (0.256% plus 1.714% = 1.970%) pass.

What was not run
================

* The FF budget repair judged its SS guard on placement parasitics at
  global route up to t23. In t24 it reads the global route's, and the
  last slew repair keeps placement parasitics, because on the global
  route's it crashed on the budget repair's new nets in t23's first try.
* No clean run of fa56fc7 or 4ba5d58. t22 to t24 ran in the working
  builds on e11's views, and their sign-offs judged e11's GDS.
* The ECO stage with a new route (DRT-1231) and ``--release`` were not run.
* The slew miss of t20c was not repaired; its cause (a long scan hop from
  an LVT flop's QN) can recur wherever the placer leaves one.
