==============================================
Engine run e11: scan hold margin and Vt swaps
==============================================

Run e10 signed off OPEN on hold alone: five SI pins at FF missed by up to
3.4 ps, although the global route repair had left every SI pin at least
10 ps of hold. Run e11 rebuilds the engine from the same RTL with a larger
hold margin for SI pins and a new stage after detailed routing that
swaps cells between their LVT and RVT twins.

Cause
=====

Each failing SI is a scan hop between neighbouring flops on different
clock branches. e10's worst hop launched at 153.3 ps and captured at
185.4 ps at FF, so the hop depends on the difference between two routed
clock branches, which global route estimates only roughly. Between the
repair at global route and sign-off such hops lost up to 13.4 ps.

Tries
=====

The first try repaired every SI pin to 25 ps of hold from the tree stage
on. At the tree stage 9,084 SI pins took 10,130 delay cells (e10:
1,077), and setup at global route fell from -9.7 ps to -16.5 ps, so the
try was stopped there. The second try keeps the plain 10 ps at the tree
stage and repairs SI pins to 15 ps at global route only (540 cells).
That try was routed to the end. It still missed hold on three SI pins
(-4.3 ps, a hop with 48.7 ps between launch and capture) and now missed
setup by 16.3 ps into a staging SRAM's ``ce_in``, against e10's +3.3 ps.
The changed repair moved the placement enough to cost the SRAM path.

Vt swap stage
=============

An ASAP7 cell and its twin of the other threshold have the same layout
apart from the implant layers (the LEFs differ only there), so a swap
changes no pin and no wire, and the routed database needs no new route.
The stage extracts the routed database in a session of its own, reads
that SPEF at SS and FF, and then:

* takes the LVT twin of every RVT cell on each path that misses 5 ps of
  setup in mode func, where the cell keeps 15 ps of hold at its output;
* takes the LVT twin of the RVT driver of each pin over the slew limit;
* takes the RVT twin of one LVT cell on each path that misses 3 ps of
  hold with ``scan_en`` free, where the cell keeps 15 ps of setup;
* fails if setup, hold or the slew count ends worse than before.

On e11 it swapped 29 cells to LVT and 13 to RVT in one pass each::

  setup -16.3 to 6.2 ps, hold -4.3 to 3.1 ps
  slew violations 0 to 0

The SRAM path held 12 RVT cells, whose LVT twins gave the 22.5 ps. The
same stage run by hand on the top's routed database of run t15 took setup
from -21.3 to +2.5 ps, hold from -7.0 to -0.1 ps (481 cells to RVT, two
passes) and the slew misses from 19 to 4.

=====================  ===========  ===========
figure                 e10          e11
=====================  ===========  ===========
setup at SS            +3.3 ps      +6.2 ps
hold at FF             -3.4 ps      +3.1 ps
SI delay cells         1,305        1,617
register spread, SS    64.6 ps      56.6 ps
LVT share of cells     36.0%        36.4%
=====================  ===========  ===========

Figures are from each run's final stage.

Sign-off
========

The first sign-off of e11 (step ``engine_signoff`` of ``make signoff``)
passed every timing item and failed only on the pending row for the
engine's slack, which nothing failed any more. With the row removed, the
second sign-off reads::

  setup_slack_ns=0.006173 hold_slack_ns=0.003073 timed_endpoints=42190
  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's setup and hold equal the final stage's to 0.1 ps. Its figures
are recorded in ``runs/signoff.csv``.
