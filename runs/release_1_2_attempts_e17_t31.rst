====================================
Release 1.2 attempts, e17 and t31
====================================

Release 1.2 is to be the first release with spare cells at both levels
(Chalet-ZC specification, Spare cells). Each attempt is one ``make
signoff`` in a fresh clone of its commit beside the working checkout,
with ``build/`` an empty link into /var/cache, at the pinned thread
counts. None has finished, so release 1.1 stays the signed-off release.

Attempts
========

======  ========  =========================================================
commit  started   end
======  ========  =========================================================
2fbeef6 02:07     stopped by hand in the engine's tree stage: the top trial
                  beside it stopped on 1,920 open supply pins of the spare
                  cells (``global_connect`` passes over ``dont_touch``)
ae73d54 02:25     stopped by hand in the engine's detailed route: trial t29
                  beside it left 293 engine outputs over their SS budget
                  with a spare lane on the band's middle row
503e27f 03:29     e17 signed off; stopped by hand at the end of t31's global
                  route (setup -38.5 ps, 22 engine outputs over budget)
======  ========  =========================================================

The times are UTC on 26 December. The record *Spare cell trials, e15s,
t29 and t30* gives both findings.

Engine e17
==========

The spare stage put 67 groups (1,340 cells, 124.1 um2, 1.51% of the
logic placed at that stage) into the engine. Its sign-off, run by
``make signoff`` with ``--record``::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===========  ===========
figure                             e16 (1.1)    e17
=================================  ===========  ===========
setup at SS (ps)                   +6.9         +10.1
hold, worst corner (ps)            +3.1         +4.3
register spread at SS (ps)         57.1         43.1
cell area (um2)                    8,341        8,441.7
wire (um)                          458,506      459,558
=================================  ===========  ===========

The engine's own steps passed: scan shift through 8 of 8 chains (9,815
flops, the 67 spare flops outside them) and the floorplan check (24 of
24 items, 9,882 scan flops with the spares). e17's cell area holds the
spare cells.

Top t31
=======

t31 placed 48 spare groups (1,056 cells, 108.5 um2, 1.49% of the spine's
logic) on two lanes of the band. Its global route ended far from t26's
and t30's at the same stage, and the attempt was stopped there, since it
could no longer finish before the session's stop::

  port budget after SS output over its most: 22 outside, worst 230.7 ps at u_engine2/sector_data[48]
  worst slack max -38.5
  worst slack min 0.4

=====================================  ========  ========  ========
figure at the end of global route      t26       t30       t31
=====================================  ========  ========  ========
engine views                           e15       e15       e17
setup (ps)                             -4.7      -1.7      -38.5
hold (ps)                              +0.3      +0.1      +0.4
SS outputs over budget                 0         0         22
=====================================  ========  ========  ========

t30 and t31 differ in their engine views (e17 has spares and a mean
insertion of 305.2 ps at SS against e15's 310.6 ps) and not in the top's
flow, so the two-lane placement alone does not keep the budgets. Which of
the engine views, the spare flops on the spine's tree or the spare groups
in the band costs t31 its setup and budgets was not found. t31 did not
reach detailed routing, the ECO stage, GDS or sign-off.

Not done
========

* No attempt finished, so there is no release 1.2 and no ``--release``
  run.
* The top's ECO stage, on by default from 2fbeef6, has not run in a
  clean run.
