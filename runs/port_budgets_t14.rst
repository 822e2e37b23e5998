=======================================
Engine port budgets at the top, run t14
=======================================

The engine was signed off against port budgets that count from its mean
register arrival R, which is the clk pin's arrival plus the engine's mean
insertion (316.0 ps at SS, 163.1 ps at FF for run e9's engine). Inputs must
arrive 40 to 180 ps after R, and outputs are required 0 to 220 ps after it.
The top's hold repair works against the engine's timing view, whose
clock-to-output at FF is about 80 ps longer than R. As a result, nothing in the
flow kept the top inside the budgets. On t14's routed database
``make port-budget`` failed 29 of 66 figures. The trial below is listed as
run t14p.

We added a flow step, ``repair_port_budgets`` in
``flow/chalet_zc/port_budget_repair.tcl``, which ``cts_repair.tcl`` calls after
the hold repair. We also looked at why ``sector_stall`` and ``rst_n`` arrive
so late at SS.

The repair step
===============

* Every engine pin except the scan pins is timed the way
  ``scripts/port_budget.tcl`` times it, with SS and FF in one session. The
  paths at each pin are read per scene, and clock uncertainty is zeroed
  while the figures are taken. On t14's routed database and SPEF the step
  reproduced all 4,984 figures of the check to within 0.01 ps.
* A pin whose FF figure is less than 5 ps inside its limit gets a BUFx2 (RVT).
  For an input the cell goes just before the engine pin (``insert_buffer
  -load_pins``). For an output it goes right after the pin on its net and is
  placed beside the loads. Each pass steps the cell up through HB1 to HB4, and
  a second cell is chained once HB4 is not enough.
* A step that takes the same pin's SS figure to less than 5 ps inside its
  limit is undone, and that pin is left alone.

Output cells were first placed at the engine pin. There, an HB cell drove
the whole wire into the spine and added far more delay at SS than at FF.
Ten outputs of engines 0 and 2 then had no SS room left and stayed short at
FF (worst -6.0 ps). With the cell beside the loads, every pin clears.

Results
=======

The step was run by hand on a copy of t14's ``4_3_tree.odb`` through
``cts_repair.tcl`` with run e9's engine. The figures come from the legalised
``4_cts.odb`` with placement parasitics. t14's own ``4_cts.odb`` was read the
same way for comparison.

======================================  ==============  ==============
figure                                  t14 4_cts       with the step
======================================  ==============  ==============
FF inputs under 40 ps                   74 (36.5 ps)    0 (42.5 ps)
FF outputs under 0 ps                   904 (-47.9 ps)  0 (+5.2 ps)
SS inputs over 180 ps                   9 (273.4 ps)    9 (273.4 ps)
SS outputs over 220 ps                  44 (260.6 ps)   44 (260.6 ps)
cells added                             --              1,517, 134 um2
setup WNS, TNS (ps)                     -44.0, -455.2   -44.0, -455.1
hold WNS, TNS (ps)                      -0.9, -2.0      -0.9, -2.0
======================================  ==============  ==============

The added cells are 615 BUFx2, 4 HB1, 11 HB2, 151 HB3 and 736 HB4. Within
the session, before and after the step, setup WNS was -27.1 ps and hold WNS
0.0 ps both times. The step converged in eight passes and took about a minute.

The SS misses are not touched by the step:

* Inputs over 180 ps: ``sector_stall`` of every engine, ``rst_n`` of engines
  1 and 3, and three tile pins of engines 1 and 2 (192 to 197 ps, within the
  limit on t14's routed database). The first two are covered below.
* Outputs over 220 ps: 31 ``sector_addr`` and 2 ``sector_data`` pins of
  engine 2, and 11 ``sector_addr`` pins of engine 0. From engine 2's pin to
  its spine register there are 172 ps of wire and two BUFx12f wire buffers::

    u_engine2/sector_addr[2] (czc_engine)      726.5
    wire3516/Y (BUFx12f_ASAP7_75t_R)     59.1  785.6
    wire3515/Y (BUFx12f_ASAP7_75t_R)     82.6  868.2
    u_egress.spine_sector[874]$_DFF_P_/D 30.5  898.7

  These sector registers stand too far from the pins that feed them.

sector_stall and rst_n
======================

From t14's ``4_cts.odb`` at SS, with engine 0's R at 580.3 ps::

  u_egress.stall_west$_DFF_P_/CLK     590.8   at (339.9, 176.0)
  QN (SDFHx2)                   91.4  682.2
  _38121_/Y (INVx3)             34.3  716.7
  wire3336/Y (BUFx16f)          55.6  763.7
  wire6230/Y (BUFx16f)          56.0  819.6
  u_engine0/sector_stall        31.2  850.8   pin at (215.6, 200.6)

* The west stall copy serves engines 0 and 2, whose ``sector_stall`` pins
  both sit at x = 215.6 um. The placer put it at x = 339.9 um, next to the
  east copy, because its D input comes from ``out_ready`` on the east edge.
  This leaves 124 um of wire and two wire buffers between the copy and its
  pins, for 273 ps against 180 ps.
* The east copy stands where it should be (418.6, 173.1), under the pins of
  engines 1 and 3 at x = 423.7 um. However, its clock arrives at 623.8 ps,
  44 ps after the engines' R, because it hangs at the far end of the
  ungated east tree, as the read pointer copies did. Its QN also drives the
  east sector gates' enables (16.9 fF, 103.5 ps to QN). The result is 271 ps
  at engine 1 and 204 ps at engine 3.
* ``rst_n`` into the engines comes from one register,
  ``u_reset_pipe.stage1``, at (125.5, 155.8). It sits beside the pins of
  engines 0 and 2 (161 and 157 ps) but 208 um from those of engines 1 and 3
  (267 and 263 ps), which it reaches through three wire buffers. Because the
  RTL has only one register for four pins 208 um apart, the flow cannot fix
  this. It needs a copy of the engine reset stage for each engine column,
  kept apart like the stall copies. We did not change the RTL.

We tried two flow changes for the stall copies:

* ``global_place.tcl`` fences each copy and the inverter behind it into a
  box 8 um by 2.16 um in the middle of the band, under the pins of its
  engine pair.
* ``cts.tcl`` hangs the east copy on the east read pointer branch, which is
  balanced to the engines' mean.

The flow ran twice from t14's floorplan through ``cts_repair.tcl`` on
commit 911ea5d with the repair step, once without these changes and once
with them. The figures below are read in the same way as above.

=================================  ====================  ====================
figure                             without               with
=================================  ====================  ====================
sector_stall, engines 0 to 3 (ps)  275.6, 282.1,         246.9, 236.5,
                                   274.8, 211.6          246.5, 160.7
rst_n, engines 0 to 3 (ps)         161.3, 266.6,         239.8, 260.4,
                                   157.3, 263.3          241.2, 261.2
SS inputs over 180 ps              9                     14
SS outputs over 220 ps             44                    0
FF figures outside                 0                     0
cells added by the step            1,646                 2,775
setup WNS, TNS (ps)                -39.7, -239.3         -94.7, -356.9
hold WNS, TNS (ps)                 -0.9, -3.7            -0.9, -2.7
=================================  ====================  ====================

The west copy now stands at (218.3, 170.4), and the east copy's clock
arrives at 573.4 ps instead of 623.8. ``sector_stall`` is still up to 67 ps
over budget, because the inverter behind QN stays an INVx1 that drives both
engine pins and one more load (17.0 fF, 138.7 ps)::

  u_egress.stall_west$_DFF_P_/QN (SDFHx1)   86.7  682.2
  _38121_/Y (INVx1_ASAP7_75t_R)            138.7  820.9
  u_engine0/sector_stall (czc_engine)        6.3  827.2   slack 48.6

The top meets setup on this pin by 48.6 ps. Repair does not see the
budget, so it never sizes the inverter up.

The fences also changed the whole placement. Global placement ended
225 ps worse before repair (-1626.1 against -1401.3 ps), and the repair
stage took 805 s instead of 181 s. The reset stage moved to x = 184.8 um,
which put ``rst_n`` of engines 0 and 2 over budget, and seven tile pins of
engines 0 to 2 went over 180 ps (up to 220.8 ps). The worst setup path is
new. It runs from ``out_ready`` to ``u_egress.slot_valid[6]`` through a hold
buffer (HB4, 169.6 ps) and misses by 94.7 ps. We do not know yet why the
hold repair put that buffer there. We therefore kept these two changes off
this branch and kept on the branch ``port-budget-stall``.

Not checked
===========

* No run was routed, and ``make port-budget`` needs the final netlist and
  SPEF, so it was not run. Every figure here is at placement parasitics.
* ``eco.tcl`` does not call the step yet. A routed ECO can move the FF
  figures again.
* Mode shift was not timed. In t14 it failed on the same input pins as mode
  func and on the three ``tile_credit`` outputs of each engine.
