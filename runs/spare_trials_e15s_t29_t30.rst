=====================================
Spare cell trials, e15s, t29 and t30
=====================================

We put the spare cell groups (Chalet-ZC specification, Spare cells) into
both levels and ran each level from the spare stage to the clock tree or
global route, on the inputs of the clean run of 3255c8c (e15 and t26), in
a build folder of its own. The engine trial e15s started from e15's
repaired placement. The top trials t29 and t30 were rebuilt from synthesis
in another folder (the top's stage stamps hold absolute script paths) on
e15's engine views, so their placements up to the spare stage equal
t26's: of 52,824 cells, 15 moved by more than 1 um and none by 5 um.
None of these trials was routed for sign-off, and none is a release.

Engine, e15s
============

The spare stage put 67 groups of 20 cells (1,340 cells, 124.1 um2) into
the engine, 1.51% of the 8,212.3 um2 of logic placed at that stage, over
the bins of the core in proportion to their logic. The early sign-off on
the placed database passed, and ``equiv`` on it passed 6 of 6 items with
the spare flops in it.

=====================================  ===========  ===========
figure                                 e15          e15s
=====================================  ===========  ===========
setup after detailed placement (ps)    +27.4        +27.3
legalised wire length (um)             341,237      342,171
register spread after the tree, SS     31.1 ps      24.5 ps
setup after the tree repair (ps)       +0.8         +2.6
hold after the tree repair (ps)        +8.7         +7.0
=====================================  ===========  ===========

Every spare flop sits on a leaf net of the tree (67 flops on 60 leaf
nets), and the scan stitch left them out (9,815 flops in 8 chains, as in
e15).

Top, t29 and t30
================

The first run of the spare stage at the top stopped the detailed
placement stage: ``global_connect`` passes over ``dont_touch`` cells, so
1,920 supply pins of the spare cells were left open. The spare script now
connects the supplies when it makes the cells.

t29 placed 48 groups of 22 cells (1,056 cells, 108.5 um2, 1.49% of the
spine's 7,258.4 um2 of logic) in three regions of the band, each on three
lanes, the middle one on the band's middle row. t30 puts the same groups
on two lanes, at a quarter and three quarters of the band. At global
route t29 had 293 engine outputs over their 220 ps SS budget, where t26
had none::

  t29  port budget after SS output over its most: 293 outside, worst 236.5 ps at u_engine1/sector_data[226]
  t30  port budget after SS output over its most: 0 outside, worst 219.7 ps at u_engine2/sector_data[55]

=====================================  ===========  ===========  ===========
figure at the end of global route      t26          t29          t30
=====================================  ===========  ===========  ===========
setup (ps)                             -4.7         -8.8         -1.7
hold (ps)                              +0.3         +1.8         +0.1
SS outputs over budget                 0 of 66      293          0
pins held by their SS limit            0            427          576
=====================================  ===========  ===========  ===========

On ``u_engine1/sector_data[226]`` the capture register's clock came 18.7
ps later in t29 than in t26, because the east gate branch's first buffer
(``clkbuf_1_1_0_htree_spine_east_gates``) sat 14 um further west and the
wire to its next buffer took 20.5 ps against 8.5. The FF budget repair
then needed two delay cells of 175 ps on the path, against 138 ps, and
the SS figure went over. In t30 the same buffer also sits 14 um west of
t26's, so the move itself is not what the third lane did; the spare
flops, which the tree now clocks, shift each group's mean arrival and
with it the delay buffers that balance the groups. We did not isolate
the cause further. The two-lane placement is what the flow uses from
commit 503e27f on, and it rests on this one comparison.

Not done
========

* t29 and t30 were not routed for sign-off; t30 was routed on as the
  development base of the metal-only ECO stage.
* e15s stopped after the tree repair.
