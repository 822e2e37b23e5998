==========================
Top to GDS, first pass
==========================

Run t6 took the top from synthesis through placement, scan stitching, the
H-tree, the spine's tree, hold repair, global and detailed routing to a
merged GDS, and ran the sign-off command on it. No routed engine with
views existed during the run, so the top was closed against a stand-in
(see below). Once run e4c had finished, its GDS was merged in place of the
stand-in's and the sign-off command was run again with e4c's views. The
verdict was SIGNOFF FAIL both times (22 checks passed the second time).

.. image:: chalet_zc_route.png

The picture is the routed top (``make top-final``): engines in grey, M6
and M7 wires in violet and teal, and the H-tree's nets in red.

Engine views
============

Both engine builds that were to feed the top stopped early (global route
with GRT-0229, then the hold ECO with RSZ-3009). We therefore made two
stand-ins from the engine run of the same RTL, outside the repository:

* for placement and the clock tree, views written from the engine's clock
  tree database with placement parasitics;
* for the GDS merge, final timing and sign-off, views, an abstract and a
  GDS written from its routed database (before the hold ECO), with
  extracted parasitics. That engine alone reads -245.9 ps setup at SS and
  -23.8 ps hold at FF.

Both abstracts have the same outline and pins, so the top's layout holds
for either. The engine's register insertion grew from 362.6 ps (mean, SS)
at the clock tree to 392.0 ps once routed.

Clock tree
==========

The first tree put a buffer at each engine column on the bar, and the
spine's clock gates on a branch of their own. It read::

    ss tap spread 57.2 ps
    hold buffers: 8450, 862.4 um2, 10.39% of 8302.0 um2 of cells

Three causes were found in the paths:

* The column buffers added 74 ps to every engine tap, and the root drives
  the bar, the stubs and the spine's tap alone, so they went.
* With the spine's tap a quarter of the way out, the engine taps were
  35 ps later than the spine's at SS. The tap buffer now stands at the
  west end of the bar, where the west stubs leave it.
* The scan chains hopped between flops behind different clock gates,
  whose trees share nothing below the tap. At the 10 ps margin applied to
  every path, 11,897 endpoints failed hold, most of them scan inputs. The
  chains now take the flops of one gate after another, and the margin goes
  only on the 1,252 clock pins of paths across the engine edge.

The clock gates were also changed to their LVT twin, for 17 ps less
enable setup at SS.

Estimates at the clock tree stage (placement parasitics, stand-in views of
the engine's clock tree database):

=================================  =============  =============
figure                             first tree     final tree
=================================  =============  =============
engine taps at SS (ps)             229 to 232     218 to 225
tap spread SS / FF (ps)            57.2 / 35.0    6.9 / 5.9
hold endpoints before repair       11,897         5,514
hold buffers                       8,450          5,176
hold buffer area                   10.39%         6.60%
setup WNS at SS after repair (ps)  -148.6         -66.9
=================================  =============  =============

Timing and routing
==================

=========================  ==========  ==========  ==========  ======================
stage                      setup WNS   setup TNS   hold WNS    notes
                           SS (ps)     SS (ps)     (ps)
=========================  ==========  ==========  ==========  ======================
placement, ideal clocks    +4.0        0           -56.7       7,457 um2 of cells
clock tree, repair         -66.9       -553        -5.7        5,176 hold buffers
global route               -198.5      -45,890     -134.3      overflow 1,351
detailed route             --          --          --          7,663 violations
final, extracted           -234.7      -95,933     -141.1      routed engine views
=========================  ==========  ==========  ==========  ======================

Hold is the worse of SS and FF. Final tap arrivals are 209.0 to 224.6 ps
at SS (spread 15.6 ps) and 137.9 to 152.1 ps at FF (14.2 ps).

Timing fell apart at global route, and the cause is in the spine's clock
tree once routed. Global routing left an overflow of 1,351 (M6 810, M4
297, M2 230), almost all of it at the band's centre, where the channel,
the clock root and both engine columns' pins meet. The clock nets were
routed through it on M2 to M5 with detours. The H-tree's bar alone took
M2 to M6 (126 um of M6, the rest lower). In the extracted top the spine's
registers arrive between 546 and 849 ps at SS, against 572 to 714 ps at
the tree stage, and single clock wires take over 100 ps at FF::

    41.8  273.8 ^ clkbuf_1_1_0_htree_spine_gates/Y (BUFx12_ASAP7_75t_L)
   128.8  402.6 ^ u_egress.g_packed[0].u_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
    40.3  461.8 ^ clkbuf_1_0_0_u_egress.g_packed[0].packed_clk/Y (BUFx12_ASAP7_75t_L)
   101.6  563.4 ^ clkbuf_leaf_3_u_egress.g_packed[0].packed_clk/Y (BUFx12_ASAP7_75t_L)

So the packed sector registers are clocked about 245 ps after the spine
sector registers that feed them (hold -141.1 ps at FF), and the east
registers late enough to miss their 355 ps output budget by 234.7 ps.
None of it was repaired after global route.

The global router first spent 25 minutes without ending, because it gives
up the wide rule of one clock net at a time in an overflowed region and
then repeats all its rounds. All 56 wide rules were removed and eight
rounds were run. The detailed router was stopped after three rounds
(47 minutes, 34,066 markers after the first and 7,663 after the third) to
reach sign-off.

The worst setup path at every stage is ``out_ready`` into the enables of
the east and skid gates, within the cycle after its 355 ps budget (-66.9
ps after the tree). Moving those gates and their enable logic beside the
pin took that path off the top of the list but put the reset's path to the
same enables at -187.5 ps, so the placer's position stands. The fix is in
the RTL: the enable needs a registered copy of ``out_ready``, or a gate
that does not depend on it. The stall register's net to the engines missed
by 18.6 ps after the tree, because one register serves two engine columns
200 um apart. A copy for each column would fix it.

Global routing gave the horizontal layers, which overflowed at the band's
centre at placement, more of their tracks (M4 and M5 at 0.15, M6 and M7 at
0.05, against 0.25 below).

What failed or went unchecked
=============================

Sign-off with the views and GDS of run e4c (``signoff run
signoff/chalet_zc.toml --record``, 23 minutes) failed these checks:

=============  ==============================================================
check          figure
=============  ==============================================================
slack          setup -223.4 ps at SS (1,367 of 23,686 endpoints), east
               outputs -120.7 ps (99), hold -141.1 ps at FF (3,008
               endpoints), both in both modes
clocks         port skew 120.3 ps against 44.5 ps, clock pin slew 260.7 ps
               at TT against 60 ps (26 pins)
electrical     slew over 320 ps on 91 pins at SS (worst 453 ps)
routing        router markers, mainly M2 to M4 end of line and cut spacing
               at the band's centre
drc            17 rules (M6 width 1,414, M4 bends 1,108, M4 spacing 876)
lvs            389 shorts, VDD to VSS among them
ir             43.9% on VDD and 45.8% on VSS, read on the shorted layout
levels         the engine's own sign-off ends in FAIL
=============  ==============================================================

Lines from the report::

    fail setup/func/SS: -0.2234 ns (at least 0), u_egress.spine_valid[1]$_DFF_P_/QN
      to u_egress.packed_sector[527]$_DFF_P_/D; 1367 of 23686 endpoints miss
    fail hold/func/FF: -0.14108 ns (at least 0), u_egress.spine_sector[18]$_DFF_P_/QN
      to u_egress.packed_sector[18]$_DFF_P_/D; 3008 of 23686 endpoints miss

Equivalence, the RTL compare, gate simulation, the testbench, coverage,
mutants, crossings, placement, grid, the power sources and the constraint
checks passed. The scan shift simulation passed on all four spine chains,
and the floorplan check passed on the final database.

Our own scripts on the two final layouts:

=========================  =================================================
script                     result
=========================  =================================================
flat timing, func          setup -223.4 ps at SS, hold -141.1 ps at FF; into
                           the engines -26.1 ps (``scan_in[19]``, SS) and
                           +13.0 ps hold (FF); out of them +48.1 ps setup and
                           -137.4 ps hold (FF)
flat timing, shift         hold -15.7 ps at SS and -21.9 ps at FF
clock targets (SS / FF)    insertion 842.0 / 509.0 ps (limit 590), skew
                           316.2 / 219.2 ps (limit 100), tap spread 35.2 /
                           30.2 ps (limit 15)
cell mix                   hold buffers 3.85% of cell area, no SLVT
total IR drop              0.227% + 45.753%, against 3%
four-state reset           22 items pass on the final netlists
=========================  =================================================

The flat run's tap spread differs from the flow's own tap report (15.6 ps),
which reads the taps at the tap buffers' inputs. Neither was looked into
further in this pass.

The next pass needs the band's centre relieved before anything else
(global route without overflow, with the clock routed on M4 and up), then
repair on routed parasitics, and the RTL changes for ``out_ready`` and
the stall register.
