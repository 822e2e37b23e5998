=====================================
The clean run of 3255c8c, e15 and t26
=====================================

We ran ``make signoff`` once in a fresh clone of commit 3255c8c, standing
beside the working checkout so that ``signoff lock`` reads the lock, with
``build/`` an empty link into /var/cache. It ran from 19:14 to 22:32 UTC
(3 h 18 min) and ended with exit status 2, with nothing done by hand and
nothing else changed in the clone. Routing used 12 threads at both levels
and every other stage 4. Run e15 is its engine and run t26 its top. It
was meant as the release run of release 1.1. The engine signs off, but
the top fails sign-off on two slew figures and the port budget step on
three of 66, so it is not the release. The release run of 1c2a4ce, started
as a fall-back while this run was at the top's global route, signed off
both levels (record *Release 1.1 run, e16 and t27*), and release 1.1 is
that commit.

A release run of 1c2a4ce had been started earlier and was cut off when
its machine was shut down, after the engine's detailed placement. Its
build folder was lost with the machine, and it has no run name. The release run
moved to 3255c8c, which differs from 1c2a4ce only in the cell mirroring
pass (below) and in documents.

Verdicts
========

::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL chalet_zc (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record

The top's electrical check fails on slew at SS in both modes::

  fail slew/func/SS: 2 pins over; worst _24886_/A 0.328 ns (at most 0.32), u_egress.packed_sector[888]$_DFF_P_/SI 0.32 ns (at most 0.32)

Both pins hang on one net, ``_05477_``, driven by the QN of the scan flop
``u_egress.packed_sector[702]`` (``SDFHx1``, already LVT). The net carries
23.8 fF of wire, to an inverter about 86 um away and the next flop's scan
input. The top's swap stage brought the slew misses from 8 to 2 by
threshold swaps, and this driver had no faster flavour left. No default
stage after detailed routing can buffer or resize a driver, which is the
weakness that the README lists since t20c (a single LVT flop's QN, 3.5 ps
over). The ECO stage, off by default, repaired that case in t20e.

Timing itself passes at both levels: engine setup +9.3 ps at SS, hold
+8.8, +6.4 and +3.2 ps at SS, TT and FF; top setup +6.7 ps at SS, hold
+14.9, +6.4 and +2.4 ps at SS, TT and FF, in both modes.

Own steps
=========

::

  sign-off steps:
    cell_mix pass
    engine_floorplan pass
    engine_scan_shift pass
    engine_signoff pass
    flat_timing pass
    ir_total pass
    port_budget fail
    reset_check pass
    top_floorplan pass
    top_scan_shift pass
    top_signoff fail

The port budget step holds 63 of 66 figures inside the engine's budgets::

  FAIL func SS u_engine1 output (*): at most 220 ps, worst 220.2 ps at sector_valid; 1 of 312 pins outside (sector_valid 1)
  FAIL func FF u_engine0 input (*): at least 40 ps, worst 39.0 ps at tile_data[227]; 1 of 311 pins outside (tile_data 1)

and the same FF input miss in mode shift. The top's global route stage
had left every figure inside (worst 219.7 ps at SS out, 44.3 ps at FF
in), so the misses came with detailed routing, which the budget repair
does not see.

The other steps: flat timing 16 of 16 items at SS and 13 of 13 at FF in
both modes (setup +6.7 ps, hold +8.8 ps at SS and +2.4 ps at FF,
insertion 533.2 ps, skew 68.3 ps, tap spread 14.8 ps at SS and 10.6 ps
at FF); hold and budget cells 2.91% of cell area, no SLVT cell among
281,112; IR drop 0.227% plus 1.713% = 1.940%; scan shift 8 of 8 engine
chains and 4 of 4 spine chains; four-state reset 22 of 22; floorplan
checks 24 and 11 of their items.

Run time and memory
===================

3 h 17 min 43 s of wall time and 65,422 s of user time; the largest
process held 25.1 GB (``/usr/bin/time -v``). From 19:15 a second build of
the engine ran beside it at a lower priority (below), and from 21:14 the
release run of 1c2a4ce.

Figures against the clean run of cd57f22
========================================

==============================  ===========  ===========
figure                          e14, t25c    e15, t26
==============================  ===========  ===========
engine setup at SS (ps)         +6.2         +9.3
engine hold at FF (ps)          +3.1         +3.2
engine wire (um)                458,520      458,632
top setup at SS (ps)            +4.8         +6.7
top hold at FF (ps)             +3.1         +2.4
top slew pins over 0.32 ns      0            2
port budget, inside of 66       66           63
flat insertion at SS (ps)       532.5        533.2
flat skew at SS (ps)            62.7         68.3
flat tap spread at SS (ps)      12.9         14.8
hold and budget cells           2.97%        2.91%
IR drop, engine plus top        1.970%       1.940%
==============================  ===========  ===========

The mirroring pass flips fewer cells than the tool (12,196 against
15,151 or 15,152 at the engine's detailed placement), so the two runs
part at the first mirroring stage. Whether the slew and budget
misses follow from the pass or are one more sample of the spread that the
clean runs show cannot be told from one run.

Repeatability
=============

The clean run of 1c2a4ce did not repeat the clean run of cd57f22 (e14
and t25c), though no stage that it runs had changed. We compared the
databases of the clean runs of 9de5175 (e12), f1b053f (e13) and cd57f22
(e14) stage by stage at the pinned thread counts. Every database up to the
engine's timing repair (``4_2_repair``) was the same byte for byte, and
the first to differ was ``4_place.odb``, written by the engine's detailed
placement. The logs of both runs were the same up to the mirroring
message (DPL-0020), which counted 15,152 mirrored cells in e12 and 15,151
in e13.

``detailed_placement`` gave the same legal placement in both, and
``optimize_mirroring`` then flipped one cell more or less. e13 and e14
were the same in every engine database. The cut-off release run of
1c2a4ce mirrored 15,152 cells, as e12 did. We reran the
stage on one input database in one folder, changing only an unused
environment variable's length: 5 characters gave one result and 5,000
the other, and a longer working folder or one extra ``write_db`` in the
script moved it too. Address space randomization is on, yet runs in one
setup repeat exactly, so the order in which the command visits cells
follows the relative layout of the session's heap. It is none of the
flow's inputs: no thread count that follows the machine, no unordered
input, no absolute path and no time stamp.

The same test, one stage at a time on one set of inputs:

=================================  ======================================
stage                              result with a longer environment
=================================  ======================================
engine global placement            same database
engine timing repair               same database
engine detailed placement          differs (15,152 or 15,151 mirrored)
engine clock tree                  same database
engine scan stitching              same database
engine tree repair                 differs (14,984 or 14,985 mirrored)
engine global reroute              same database
engine final                       same database
top detailed placement             differs (9,698 or 9,699 mirrored)
=================================  ======================================

Detailed routing, the swap stages, the engine's route repair stage (which
also mirrored) and the other top stages were not tested one by one.

Between the clean runs made with ``optimize_mirroring``, the figures
spread as follows:

===========================  ==================  ==================
figure                       e11, e13, e14       e12, clean 1c2a4ce
===========================  ==================  ==================
engine setup at SS           +6.2 ps             +6.9 ps
engine hold at FF            +3.1 ps             +3.1 ps
engine wire                  458,520 um          458,506 um
top setup at SS              +4.8 ps (t25c)      +8.9 ps
top hold at FF               +3.1 ps (t25c)      +2.7 ps
flat insertion at SS         532.5 ps            537.1 ps
flat skew at SS              62.7 ps             67.8 ps
flat tap spread at SS        12.9 ps             12.9 ps
===========================  ==================  ==================

The fix is the flow's, since it chose the command. From 3255c8c the flow
mirrors cells with its own pass (``flow/common/mirror.tcl``) at every site
where it called ``optimize_mirroring``: engine detailed placement, tree
repair and route repair, and top detailed placement, tree repair and
global route. The pass visits cells in name order and flips a cell about
its vertical axis when that shortens the x span of its nets with 2 to 100
pins. On the clean run's engine placement it gave the same database with
environments of 5 and 9,000 characters, and 339,221 um of HPWL against
the tool's 339,202 um, with the same slack (27.4 against 27.3 ps before
the tree).

Beside the release run we built the engine of 3255c8c a second time, in
a clone with another path and an environment 7,000 characters longer,
at a lower priority and the same thread counts, up to global route
(``make build/czc_engine/6_1_grt.odb``). All 15 of its databases, from
``2_1_load.odb`` to ``6_1_grt.odb``, and its synthesized netlist are the
same as e15's byte for byte, the three stages that mirror cells among
them. Each mirroring stage printed the same line in both builds::

  mirror: 12196 of 64554 cells flipped, net x span 142691.9 to 140673.8 um   (detailed placement)
  mirror: 11756 of 58704 cells flipped, net x span 177569.4 to 175117.4 um   (tree repair)
  mirror: 12297 of 59527 cells flipped, net x span 178108.0 to 175576.2 um   (route repair)

At the top we reran single stages of t26 in the same second clone, each
from t26's own input database and with the longer environment:
detailed placement (``3_3_detail_place.odb``), tree repair
(``4_cts.odb``) and global route (``5_1_grt.odb``, 12 threads) gave
t26's databases byte for byte, with the same mirroring lines::

  mirror: 9254 of 46345 cells flipped, net x span 514614.0 to 513079.9 um   (detailed placement)
  mirror: 8394 of 41086 cells flipped, net x span 481410.7 to 479364.4 um   (tree repair)
  mirror: 8914 of 42992 cells flipped, net x span 483070.2 to 480505.1 um   (global route)

So every stage that mirrors cells repeats at both levels. Detailed
routing at 12 threads, the swap and final stages and the views of the
second clone were not built, so the repeat of t26's routed and final
databases rests on the earlier finding that those stages repeat at their
thread counts (t24 and t25c had the same final netlist byte for byte).
