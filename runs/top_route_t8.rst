=======================
Top to GDS, second pass
=======================

Run t6 failed at the band centre. Global routing overflowed there (1,351),
the spine's clock was routed through it with detours, and the detailed
router was stopped after three rounds. The same run asked for two RTL
changes in ``czc_egress``. Runs t7 and t8 took the top through both.

Band height
===========

The band carried the 1,240 nets that cross the middle plus the spine's
11,200 scan flops and their logic at a height of 40.2 um. We raised the
routing floor to 50 um (``TOP_BAND_MIN_UM``), which makes the die 444 x 331
um. Placement and global routing then read:

===========================  ===========  ============  ==============
figure                       t6 (40.2 um)  t7 (50 um)    t8 (50 um)
===========================  ===========  ============  ==============
overflow at placement        676          0             --
overflow at global route     1,351        7             307
===========================  ===========  ============  ==============

Run t8's congestion stage at placement was stopped to save its time, since
its floorplan and cell count match t7's.

East port
=========

``out_ready`` reached the east and skid clock gate enables within the cycle
after its 355 ps input budget, and one stall register drove engines 200 um
apart. Three versions of the east port were placed:

=================================================  ===========  ==========
version (commit)                                   WNS at SS    TNS (ps)
                                                   placed (ps)
=================================================  ===========  ==========
two-entry queue with a select at the pins          -112.2       -25,747
(99269a6)
out_ready selects the east register's inputs       -67.5        -45,155
(9bdde48)
per-slice copies of the empty state (70e27f5, t7)  -70.9        -10,695
per-slice next state (60cc602, t8)                 -7.7         -13.5
=================================================  ===========  ==========

The queue put a select and its fan-out between the east flops and the pins.
With the east register back at the pins, ``out_ready`` had to reach 1,232
selects, and repair built that fan-out from weak buffers (two BUFx2 took
197 ps). Copies of the empty state for each 32-bit slice cut the fan-out to
40 gates, but one shared gate still formed their next state and drove all
80 copies through 185 ps of wire buffers along the 158 um of east pins::

    32.1  713.2 ^ _43734_/Y (NOR2x2_ASAP7_75t_L)
    32.4  745.6 ^ wire2547/Y (BUFx12f_ASAP7_75t_L)
    45.8  791.5 ^ wire2544/Y (BUFx12f_ASAP7_75t_L)
    ...
    33.4  898.4 ^ load_slew2540/Y (BUFx12f_ASAP7_75t_L)

In t8 each slice keeps its own copies of the stall, the compacted lane 0
valid bit and the east and skid full states, and forms their next states
itself, so ``out_ready`` meets only gates inside a slice. The worst placed
path is now ``rst_n`` into ``in_ready`` (-7.7 ps).

Run t7 reached global route with the shared gate (setup -86.3 ps at SS on
the spine reset's fan-out into the ingress, hold -39.3 ps before repair)
and was stopped there for t8.

Timing and routing of t8
========================

Run t8 (RTL 60cc602, engine views of e4c, flow 9c8caae) placed the top
with the per-slice east register and went on through the clock tree to
global routing:

.. image:: chalet_zc_place_t8.png

The picture is the placed top of run t8 (``make top-place``): engines in
grey, VDD and VSS bumps as blue and red squares, the H-tree's corridor in
red, and the spine's cells in the 50 um band.

==========================  ==========  ==========  ==========  ==============
stage                       setup WNS   setup TNS   hold WNS    notes
                            SS (ps)     SS (ps)     (ps)
==========================  ==========  ==========  ==========  ==============
placement, ideal clocks     -7.7        -13.5       -46.7       7,888 um2 of
                                                                spine cells
clock tree, repair          -83.2       -25,172     -1.5        2,675 hold
                                                                buffers (3.32%)
global route, before        -176.2      -88,059     -108.3      overflow 307
repair
==========================  ==========  ==========  ==========  ==============

Estimated insertion at SS (placement parasitics at the tree, global route
parasitics after it):

===========================  =================  =================
figure                       clock tree         global route
===========================  =================  =================
tap spread SS / FF (ps)      6.9 / 5.9          18.4 / 16.7
spine registers (ps)         622.5 to 737.4     588.6 to 836.3
engine registers (ps)        575.9 to 717.3     544.9 to 696.6
spine mean less engine mean  33.2               92.6
===========================  =================  =================

Three causes stand out in the paths:

* The engine's own insertion (392 ps mean at SS) on top of the H-tree's
  taps (227 to 234 ps) puts every engine register above the clock
  target of 590 ps before the spine is counted.
* The slices' state copies run on the free clock and were clocked at
  562 ps against the mean of 678 ps to which the port budgets refer, while
  the east register behind its clock gate arrives late. ``out_ready`` into
  the copies missed by 83.2 ps after the tree, and hold from the copies
  into the east register by 106.7 ps at global route. In the worst path an
  AND3 after ``out_ready`` still drives several slices through five wire
  buffers, so synthesis shares part of the slices' next-state logic.
* Global routing overflowed again at the band centre (307, M6 180, M4 96,
  all horizontal, x 220 to 290 um), where the channel, the clock root and
  both engine columns' pins meet. 173 entries of the congestion report
  list clock nets, and the spine's latest register moved from 737 to
  836 ps. Run t7, with 160 flops fewer, had left an overflow of 7 there.

What failed or went unchecked
=============================

* Run t8 did not finish. Hold repair on the global route (TNS -132.6 ns
  at its start) was still running when the run was stopped, so t8 has no
  detailed route, GDS or sign-off. The top's last sign-off remains run t6,
  of the RTL before the freeze.
* Run t7 was stopped in the same stage for t8, and its congestion figure
  at placement stands for t8.
* The clock target of 590 ps cannot be met by the top alone: the engine's
  register insertion has to come down, or the H-tree's taps have to be
  earlier.
* Not run on t7 or t8: detailed routing, DRC, LVS, IR drop, flat timing,
  the scan shift of the spine's chains and the sign-off command.
