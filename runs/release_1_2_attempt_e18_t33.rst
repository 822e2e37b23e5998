=======================================
Release 1.2 attempt, e18, t32 and t33
=======================================

Release 1.2 is to be the first release with spare cells at both levels
and with the two own checks added since release 1.1: the H-tree's layers on the
routed top (step ``htree_layers``) and the scan shift of all 36 chains
from the top's pins through the engines' final netlists (step
``top_scan_shift``). We ran ``make signoff`` in a fresh clone beside the
working checkout, with ``build/`` an empty link into /var/cache, at the
pinned thread counts (12 for routing, 4 for every other stage).

How the run went
================

==========  ========  =====================================================
commit      started   what ran
==========  ========  =====================================================
4e0ef38     15:36     ``make signoff`` from the empty build folder. Engine
                      e18 to GDS, views and sign-off (SIGNOFF PASS). Its top
                      (t32) was stopped by hand in the global route stage,
                      which gave t31's figures again (22 engine outputs over
                      their SS budget, worst 230.7 ps at
                      ``u_engine2/sector_data[48]``).
cabcfb2     17:46     the split fix pulled into the clone and ``make
                      signoff`` started again. Every engine stage was up to
                      date by its content stamps; the top reran from the
                      H-tree build stage on (t33).
2e662da     19:55     pulled into the clone while t33 was in its ECO stage,
                      before the sign-off steps. It changes the top's scan
                      shift rule and script and documents only; no stage
                      input of either level changed, so the layout stages
                      went on untouched. The run stopped in the top's ECO
                      stage before any sign-off step of the top.
==========  ========  =====================================================

The times are UTC on 26 December.

Cause of t31's budget misses
============================

The H-tree build stage splits the spine's registers between the west and
east spine taps at the centre of the widest stretch between the taps that
holds no register. The spare flops are registers on ``clk`` and stand in
those stretches, so the split fell at x 132.9 um (a gap of 24.3 um)
instead of x 189.2 um. The clock gates of the engine 0 and engine 2
sector registers go by the mean position of their registers, which lies
between the two, so both gates were hung on the east tap, reached through
three wire buffers across the band. Wire delay does not scale with the
corner as the cells do, so those registers were clocked about 45 ps after
the engines' mean register arrival at FF while on time at SS. The FF
budget repair then put two delay cells on each of their engine outputs,
and at SS those cells left 22 outputs over 220 ps::

  t32 (split 132.9 um)  port budget before SS output over its most: 22 outside, worst 230.7 ps at u_engine2/sector_data[48]
  t33 (split 189.2 um)  port budget after SS output over its most: 0 outside, worst 211.6 ps at u_engine2/sector_data[183]

A trial of the same commit without spare flops (``TOP_SPARE_FLOPS=0``,
to the tree stage) put the split at x 189.2 um and both gates on the west
tap, and one with a single spare group at x 141.2 um. Commit cabcfb2
leaves the spare flops out of the split search.

t33 reached its detailed route with the budgets inside::

  5_1_grt: port budget after SS output over its most: 0 outside, worst 211.6 ps at u_engine2/sector_data[183]
  5_1_grt: worst slack max -12.2, worst slack min 0.1
  5_2_route: 0 violations, 2,821 s

Engine e18
==========

e18 gave e17's figures to the tenth of a picosecond, as the engine's
inputs are the same: SIGNOFF PASS (28 passed), setup +10.1 ps at SS, hold
+4.3 ps, register spread 43.1 ps at SS (290.7 to 333.9 ps behind its
``clk`` pin), scan shift 8 of 8 chains and the floorplan check passed.
Its engine run took 67 minutes.

The top's ECO stage
===================

On t33's routed database the ECO stage read -12.3 ps setup at SS
(``u_egress.g_engine[0].u_gate.gate/ENA``) and -15.6 ps hold (a scan
input in ``u_egress.g_east[0]``) on extracted parasitics. Its repair put
161 cells in and changed 7, and its incremental route needed two tries
(15 violations and 30 named nets after the first, clean after the second,
418 nets). The new route then read -107.2 ps, and the stage rejected its
result as it must::

  setup -12.3 to -107.2 ps, hold -15.6 to 0.1 ps
  [ERROR FLW-0012] the ECO left timing worse than the routed database; kept as build/chalet_zc/5_3_eco_rejected.odb

The worst path after the ECO runs from ``out_ready`` through its port
buffer and ``hold14388`` (HB4xp67, 187.1 ps at SS with a 122 ps output
slew on 6.3 fF) to ``u_egress.slot_valid[6]``. The same path read +80.5 ps
on the routed database with the stage's input parasitics, and
``hold14388`` is not in that database: the ECO's hold repair, which gives
the input port registers the boundary hold margin, put it on the
``out_ready`` net that every east slot valid bit shares, and cost those
registers 188 ps of setup. The inner hold repair already leaves input
ports out for that reason (trial t16); the boundary repair with port
registers does not. ``make signoff`` ended there with
exit status 2 after 2 h 39 min (the second invocation; largest process
24.9 GB), so there is no top GDS, no top sign-off and no release 1.2.

The new own checks on this run
==============================

* ``htree_layers`` on t33's detailed-routed database (``5_route.odb``,
  before the ECO stage), run by hand: 6 of 6 items passed, no shape of the
  tree below M6 away from a pin. The bar has 206.7 um on M6, the trunk
  170.1 um on M7 and each column about 55 um on M7; the leaf nets are
  under 3 um long and lie within reach of their pins. The global route
  stage listed no guide below M6.
* The new top scan shift, run by hand on netlists written from t33's
  H-tree, global route and detailed route databases with e18's final
  netlist in each engine instance: 36 of 36 chains pass on each. On the
  routed netlist with the nets into ``u_engine0/scan_in[3]`` and
  ``scan_in[4]`` crossed it fails on chains 3 and 4 and no other
  (``make top-scan-shift-crossed``). It has not run on a final netlist.

A finding on the critical paths
===============================

The spine reset leaves ``u_reset_pipe`` at x 163 um through a chain of
buffers from synthesis, which the placer put beside each buffer's own
loads: the chain runs to the east port block (x 419 um) and back to
stream 0's ingress (x 77 um), about 800 ps of buffers and wire, and it
carried the worst setup paths after the tree (-34.5 ps into the engine 0
sector gate's enable, -31.1 ps into stream 0's ingress). The engine
removes its synthesis buffers before placement; the top does not. A
trial that removes the top's 1,237 synthesis buffers before global
placement was started and stopped after its global placement, so it
gave no result, and the change is not on ``main``.

Not done
========

* The top did not reach GDS or sign-off, so no own step of the top ran in
  the run, and ``signoff run --release`` was not run at either level.
  Release 1.1 stays the signed-off release.
* The ECO stage's boundary hold repair was not changed or rerun. The
  route after the ECO was not examined for other changes.
