===========================================
Both levels to GDS, frozen RTL (third pass)
===========================================

Runs e6 (engine) and t10 (top) take the frozen RTL (60cc602) from a clean
build folder to GDS and sign-off with the flow at commit 9acda0f. A trial top, t9,
was run on early engine views to judge the band and the clock tree before
the engine was done. Every stage ran at a fixed thread count: the engine at
8 (``NUM_THREADS=8 ROUTE_THREADS=8``), the top at 6 and its routing at 8
(``NUM_THREADS=6 TOP_ROUTE_THREADS=8``).

Engine, run e6
==============

Run e6 is the engine flow of e5 (reworked clock tree) from synthesis to its
views. It matched e5 at global route to the last digit (setup -32.0 ps,
TNS -821.7 ps, hold -2.1 ps, registers 309.6 to 367.6 ps at SS), so e5's
figures are reproduced from committed files. Synthesis to views took 86
minutes, 32 of them in detailed routing, which ended with no violation.

==========================  ==========  ==========  ==========
database                    setup SS    TNS SS      hold FF
                            (ps)        (ps)        (ps)
==========================  ==========  ==========  ==========
global route                -32.0       -821.7      -2.1
detailed route              -27.4       -422.0      -5.1
after the ECO stage         -33.4       -400.7      -4.6
==========================  ==========  ==========  ==========

The ECO stage (29 clock delay buffers on early capture flops, 76 hold
buffers, then the whole block routed again) lost 6 ps of setup against the
routed database, so the final database is now taken from detailed routing
(``ENGINE_ECO=0``). The ECO figures come from a copy of the build
(``make engine-final ENGINE_OUT=build/engine_e6eco ENGINE_ECO=1``).

Two naming faults showed only at sign-off, whose Yosys read of the final
netlist stopped on them:

* The ECO named each clock delay buffer and its net alike. The prefixes
  now differ.
* The clock tree stage names its SRAM clock feeds and slew buffers after
  their nets, so eight instances carried their nets' names. The SPEF then
  missed those clock nets, and the first timing views gave ``clk`` 32 ps
  too little clock tree delay (162.1 against 194.4 ps for its earliest
  path at SS). The final stage now renames such an instance; the views were
  written again, and the top was started again from its floorplan on them.

Clock arrivals on the final database (``reports/6_final_clock.rpt``):

======================  =========================  ==========================
figure                  SS                         FF
======================  =========================  ==========================
registers               282.8 to 348.6 ps, mean    139.4 to 189.2 ps, mean
                        303.3, spread 65.8         155.7, spread 49.8
SRAM lead on the mean   56.7 to 83.3 ps            --
======================  =========================  ==========================

Against e4c (349 to 484 ps at SS) the registers arrive 100 to 135 ps
earlier, and the spread halves. Cells: 36.4% LVT, 63.6% RVT, no SLVT.

Sign-off of e6 (``signoff run signoff/czc_engine.toml --record``):
SIGNOFF OPEN: 24 checks pass and rtl, slack and electrical are open.
Among those that pass are DRC, LVS, routing, the grid, IR drop (0.227%),
parasitics, clocks (port register skew 43.2 ps against 44.45, clock pin
slew 29.7 ps), equivalence with the synthesized netlist, the gate-level
bench, power (77.4 mW) and mutants. Antenna is not applicable, since the
kit has no antenna rules. The open figures stand in the pending list.

.. image:: czc_engine_route.png

The picture is the routed engine of run e6 (``make engine-picture``): the
SRAMs in pale green at the sides and top, signal wires in red (M2, M4) and
green (M3, M5), the pins along the south edge.

Trial top, run t9
=================

The top's floorplan and placement need the engine's LEF and Liberty. Run
t9 took them early from the engine's database after its clock tree (LEF
from the power grid stage, which came out byte for byte equal to the final
LEF), so that the 60 um band and the clock tree could be judged while the
engine was routed. Its build folder and views are not the release's.

===============================  ==========  ==========  ==========  =========
stage                            setup SS    TNS SS      hold FF     overflow
                                 (ps)        (ps)        (ps)
===============================  ==========  ==========  ==========  =========
placement, ideal clocks          -65.9       -18,475     --          0
clock tree, east copies only     -164.6      -115,613    -1.6        --
global route, after repair       -151.3      -107,491    0.0         0
clock tree, port registers       -172.9      -119,269    -1.6        --
global route, after repair       -136.2      -78,003     0.0         0
===============================  ==========  ==========  ==========  =========

The 60 um band routed globally with no overflow, where t8's 50 um band
left 307 at its centre. The first tree delayed only the east register's
state copies to the east register's mean (43 buffers). In its paths the
ingress's ``in_ready`` registers were clocked at 491 ps against a mean of
607 ps, so ``rst_n`` (445 ps budget) missed into them by 138 ps. The
second tree delays every register on a port path until its leaf's latest
one arrives with the spine's mean (334 buffers on 330 leaves, 2,596
registers at 616 to 676 ps against 631 ps), which took ``rst_n`` out of
the worst paths and TNS from -107 to -78 ns at global route.

What remains at the top is the ``out_ready`` path: 355 ps of outside delay,
then 540 ps of buffers, an OA21 and an OA211 into the east register's
input selects, captured 90 ps before the mean by OCV on a 626 ps clock
path (the port has no common clock path to credit). The RTL forms the
east register's next state from ``out_ready`` within the cycle, so the
flow cannot remove it.

Top, run t10
============

Run t10 is the release's top: RTL 60cc602, engine views of e6, flow of
this pass, from an empty build folder (``make top-final``). Its placement
came out as t9's (the same LEF; 51,620 spine cells, 7,876 um2), and its
tree put the same 334 delay buffers on the port registers' 330 leaves.

===============================  ==========  ==========  ==========  =========
stage                            setup SS    TNS SS      hold FF     overflow
                                 (ps)        (ps)        (ps)
===============================  ==========  ==========  ==========  =========
placement, ideal clocks          -62.5       -16,522     +8.8        0
clock tree, after repair         -172.7      -119,582    -1.6        --
global route, before repair      -166.1      -87,894     -13.6       0
global route, after repair       -148.4      -88,994     0.0         0
===============================  ==========  ==========  ==========  =========

The tree's repair added 3,459 hold buffers (353.0 um2, 4.25% of the
spine's cell area) and the global route's 302 more. Estimated clock
arrivals (``reports/4_cts_taps.rpt`` and ``reports/5_1_grt_taps.rpt``):

===========================  =================  =================
figure                       clock tree         global route
===========================  =================  =================
tap spread SS / FF (ps)      7.0 / 5.9          21.4 / 19.5
spine registers SS (ps)      573.3 to 702.2     549.5 to 683.5
engine registers SS (ps)     519.4 to 592.1     490.5 to 575.9
spine mean less engine mean  84.0               86.6
===========================  =================  =================

The spine's groups all arrive after the target of the engines' mean
(543.7 ps at the tree), so the tree's balancing added no delay; the
spine's own tree below its tap, about 390 ps, is what keeps the spine
late and the largest insertion above 590 ps.

Detailed routing took 43 minutes and ended with no violation and no
antenna violation. The final database (``reports/6_final_timing.rpt``,
extracted parasitics, the engines by their views) read setup -211.7 ps
(TNS -118.6 ns) and hold -10.8 ps, with 3,761 hold buffers (4.59% of the
spine's cell area). Arrivals at SS: taps within 6.8 ps, spine registers
493.0 to 648.3 ps, engine registers 449.7 to 522.3 ps.

.. image:: chalet_zc_route.png

The picture is the routed top of run t10 (``make top-final``): the four
engines in grey under the bump map (VDD blue, VSS red), the 60 um band
with its routing across the middle, and the H-tree's nets in red.

The worst setup path at sign-off (``timing/func/SS/setup.rpt`` of the
sign-off folder, ns) starts from the port's reference register at 0.563 ns
and ends on a state copy of an east slice, clocked at 0.471 ns on its
early path behind one port delay buffer::

    0.3550    0.9176 ^ input external delay
    0.0052    0.9228 ^ out_ready (in)
    0.0242    0.9469 ^ input1229/Y (BUFx16f_ASAP7_75t_L)
    0.0880    1.0349 v _39259_/Y (INVx11_ASAP7_75t_L)
    ...
    0.0584    1.1901 v _40970_/Y (AND3x4_ASAP7_75t_L)
    ...
    0.0779    1.3193 v _44269_/Y (BUFx12f_ASAP7_75t_L)
    0.0372    1.3564 v wire2565/Y (BUFx12f_ASAP7_75t_L)
    0.0594    1.4158 v wire2564/Y (BUFx12f_ASAP7_75t_L)
    0.0579    1.4736 v _44482_/Y (AO21x1_ASAP7_75t_L)
              1.4737   data arrival time
              1.3131   data required time
             -0.1606   slack (VIOLATED)

The capture register's early arrival is 92 ps before the reference. The
tree's port step aligns each leaf's late arrival (on placement parasitics)
with the mean, while setup from a port meets the early arrival, so the
spread between the two stays in these paths; how much of the 92 ps that
is was not measured. The AND3 after ``out_ready`` still drives several
slices through wire buffers, as in t8.

Sign-off of t10 (``signoff run signoff/chalet_zc.toml --record``):
SIGNOFF OPEN: 24 checks pass and ir, drc, slack, clocks, electrical and
levels are open. Among those that pass are routing (no router violation),
LVS (metal traced to the cells' pins, the engines by their abstracts),
equivalence with the synthesized netlist, the compare against the RTL,
the gate-level bench, parasitics, power (364.7 mW), mutants and the grid.
A first run of the same command failed rtl, routing and lvs only on
pending rows left from run t6, which were removed before the recorded
run. Port register skew reads 80.2 ps at SS against 44.45 ps (133 of
2,603 registers), against 120.3 ps (1,894 of 2,482) in t6.

The own checks on e6 and t10 (``make signoff`` runs the same steps; here
each was run alone on the same databases):

==========================  ==================================================
check                       result
==========================  ==================================================
engine scan shift           8 of 8 chains shift, 1,224 flops each
top scan shift              4 of 4 spine chains shift (2,838 and 2,839 flops)
four-state reset            22 of 22 items pass on both final netlists
cell mix                    hold buffers 957.9 of 41,169.5 um2 (2.33%), no
                            SLVT; 9 of 9 pass
floorplan targets           engine 24 of 24, top 11 of 11
flat timing                 fails (figures in the pending list): setup
                            -146.7 ps at SS, hold -90.0 ps at SS and -86.0 ps
                            at FF, insertion 641.4 ps, skew 223.4 ps, tap
                            spread 39.1 ps
static drop, both levels    fails: engine 0.227% plus top 30.775% = 31.0% (limit 3%)
==========================  ==================================================

The flat run's own tap figures (spine 167.4 ps, engines 128.3 ps at SS)
spread 39.1 ps, while the top's final report reads its taps within 6.8 ps
at the tap buffers; the two measure at different pins, and the difference
is not analysed.

What failed or went unchecked
=============================

* The top misses setup by 160.6 ps at SS, almost all on ``out_ready``,
  whose path the frozen RTL forms within the cycle (see Trial top). No ECO
  stage exists at the top, so the last violations were not repaired on
  the routed database.
* The top's static drop (30.8%) comes from two supply rails at the band's
  edges that reach the M5 stripes only at the band's ends and in the
  middle channel, since the stripes stop at the engines' halo. Its DRC
  markers (M6.W.2, 1,550) come from the grid's M5 to M8 via stacks. Both
  are power grid faults of the top's flow; a fix needs the top run again
  from its grid, and was not made in this pass. The grid stage alone, run
  again on t10's database with the engines' halo at 0.3 um in a copy of
  its script outside the repository, gave both edge rails 83 vias, as on
  the other rails; its DRC and the rest of the flow were not run on it.
* The spine's tree below its tap (about 390 ps at SS) keeps the spine's
  registers 85 to 90 ps after the engines' and above the 590 ps insertion
  target at SS.
* The engine's ECO stage works but is not used, since it lost setup.
* The rtl check at the engine leaves 4,445 points to its random runs; why
  the count grew from e4c's 117 was not analysed.
* ``make signoff`` was not run in one go from a clean checkout; its steps
  were run one by one as listed above.
