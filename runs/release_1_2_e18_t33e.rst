=============================
Release 1.2 run, e18 and t33e
=============================

Release 1.2 is the first release with spare cells at both levels, and the
first whose sign-off includes the H-tree layer check on the final top
(step ``htree_layers``) and the scan shift of all 36 chains from the top's
pins through the engines' final netlists (step ``top_scan_shift``). Its
build was made in one clone standing beside the working checkout, with
``build/`` an empty link into /var/cache at the start, at the pinned
thread counts (12 for routing, 4 for every other stage). Run e18 is its
engine and run t33e its top.

How the build was made
======================

The build took three ``make signoff`` invocations in that clone. Each
reused every stage whose content stamp was unchanged. Nothing in the build
folder was edited by hand.

==========  ========  =====================================================
commit      started   what ran
==========  ========  =====================================================
4e0ef38     15:36     From the empty build folder. Engine e18 to GDS,
                      views and sign-off (SIGNOFF PASS). Its top (t32) was
                      stopped by hand in the global route stage, with 22
                      engine outputs over their SS budget (record *Release
                      1.2 attempt, e18, t32 and t33*).
cabcfb2     17:46     The split fix. Every engine stage was up to date; the
                      top ran from the H-tree build stage (t33) through
                      detailed routing. Commit 2e662da (the top scan shift
                      rule, no stage input) was pulled during the ECO
                      stage. The ECO stage rejected its result (FLW-0012)
                      and the invocation ended with exit status 2.
7a719c9     21:03     The ECO hold guard (below). Every engine stage and
                      every top stage through detailed routing were up to
                      date. The top ran from the ECO stage through the
                      swap, final, GDS, picture and views stages (t33e),
                      and every sign-off step and own check of both levels
                      ran. It ended at 23:06 with exit status 0.
==========  ========  =====================================================

The times are UTC on 26 December. So every sign-off step and own check
ran in the last invocation, on databases that the earlier two had made
where their inputs were the same. A single invocation of 7a719c9 from an
empty folder is the subject of the section *The single run*.

Verdicts
========

``make signoff`` (third invocation)::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chalet_zc: 30 passed; not applicable: frozen, antenna, faults, record

``signoff run --release`` on the same results, each level with its own
``--out`` (``build/signoff/release_engine``, ``build/signoff/release_top``),
started at 23:07::

  SIGNOFF PASS czc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chalet_zc: 31 passed; not applicable: frozen, antenna, faults

The record check passed against the figures that the third
invocation's ``--record`` had written into the clone's ``runs/signoff.csv``,
which is committed as it was written. The engine's run ended at 23:41 and
the top's at 00:16.

Engine e18: setup +10.1 ps at SS, hold +15.6, +11.8 and +4.3 ps at SS, TT
and FF. Top t33e: setup +4.6 ps at SS, hold +19.4, +8.6 and +3.0 ps at
SS, TT and FF, in both modes; no slew miss, 0 router violations, 0 DRC
violations in the judged rules.

The top's ECO stage
===================

t33's routed database read -12.3 ps setup and -15.6 ps hold on extracted
parasitics, as before. The hold repair of the ECO stage now takes out any
new hold cell that leaves setup slack below 0 at its output, holds the
net that drove it, and repairs again (commit 7a719c9, design review row
F15)::

  [INFO RSZ-0032] Inserted 37 hold buffers.
  eco hold round 1: hold14388 (HB4xp67_ASAP7_75t_R) taken out
  eco hold round 1: net net1229 held
  [INFO RSZ-0046] Found 2 endpoints with hold violations.      (u_egress.read_slot, -10.5 ps with the margin)
  eco hold round 2: hold14423 (HB4xp67_ASAP7_75t_R) taken out
  eco hold round 2: net _02504_ held
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  eco hold round 3: 0 new cells leave setup slack below 0

``net1229`` is the ``out_ready`` net after its port buffer, where t33's
ECO had put the cell that cost ``u_egress.slot_valid[6]`` 188 ps. The
route took two tries, as in t33 (16 violations and 32 named nets after
the first, clean after the second, 420 nets). The swap stage took the
last half picosecond::

  5_3_eco   setup -12.3 to -0.5 ps, hold -15.6 to 0.1 ps   (169 cells new or changed)
  5_4_swap  setup -0.5 to 5.4 ps, hold 0.1 to 3.0 ps       (25 cells to LVT, 18 to RVT)

The swap stage's first setup pass printed a worst slack of -878.8 ps
right after its 25 swaps. The stage was rerun by hand on the same
database: ``sta::worst_slack_cmd max`` read -878.8 ps there, and
``report_checks`` in the same state gave +5.4 ps (a clock gate enable
behind ``u_reset_pipe.stage0``). Swapping the same 25 cells with the
worst slack read after each swap gave +5.4 ps throughout. The query's
figure goes stale after a run of swaps read only for hold, and the
closing figure, read after the hold passes, is +5.4 ps. Sign-off reads
+4.6 ps.

Own steps
=========

::

  sign-off steps:
    cell_mix pass
    engine_floorplan pass
    engine_scan_shift pass
    engine_signoff pass
    flat_timing pass
    htree_layers pass
    ir_total pass
    port_budget pass
    reset_check pass
    top_floorplan pass
    top_scan_shift pass
    top_signoff pass

* H-tree layers on ``6_final.odb``: 6 of 6 items, no shape of the tree
  below M6 away from a pin. The trunk has 170.1 um on M7, the bar 206.7 um
  on M6, and each column about 56 um on M7.
* Top scan shift: 36 of 36 chains from the top's pins, with e18's final
  netlist in each engine instance, 256 random bits each (3,067 cycles,
  947 s). Engine scan shift: 8 of 8 chains.
* Flat timing: setup +4.6 ps at SS, hold +15.6 ps at SS and +3.0 ps at
  FF; insertion 530.4 ps (limit 590), skew 80.4 ps (limit 100), tap spread
  14.1 ps at SS and 10.0 ps at FF over 8 taps (limit 15).
* Port budget: 66 of 66 figures inside the engine's budgets.
* Cell mix: hold and budget cells 1,226.3 of 41,086.1 um2, 2.98% (limit
  10%); no SLVT cell among 281,554.
* IR drop: 0.227% in the engine plus 1.705% at the top, 1.931% (limit
  3.0%).
* Four-state reset: 22 of 22. Floorplan checks: 24 and 11 of their items.

Figures against release 1.1
===========================

==============================  ===========  ===========
figure                          e16, t27     e18, t33e
==============================  ===========  ===========
commit                          1c2a4ce      7a719c9
engine setup at SS (ps)         +6.9         +10.1
engine hold at FF (ps)          +3.1         +4.3
engine spread at SS (ps)        57.1         43.1
top setup at SS (ps)            +10.6        +4.6
top hold at TT (ps)             +7.0         +8.6
top hold at FF (ps)             +2.8         +3.0
port budget, inside of 66       66           66
flat insertion at SS (ps)       537.8        530.4
flat skew at SS (ps)            68.7         80.4
flat tap spread at SS (ps)      12.9         14.1
hold and budget cells           2.97%        2.98%
IR drop, engine plus top        1.970%       1.931%
cells, fill and taps left out   281,499      281,554
==============================  ===========  ===========

The skew and tap spread grew with the spare flops, which the tree clocks
and which move each spine group's mean arrival, and with the later split
line. Both stay inside their limits, the tap spread by 0.9 ps.

The single run
==============

A second clone was made from ``main`` at d755e26, with its own empty
build link, and ``make signoff`` was started there at 20:57. Commit
7a719c9, which changes only the top's ECO script, was pulled into it at
21:44, while its engine was in global routing and before its top began.
It ran at the same thread counts as the release build, beside it, in one
invocation. Its databases were compared with the release build's with
``cmp`` as they appeared:

* Engine: every database from synthesis to ``6_final.odb``, the final
  netlist, and the views' Liberty, LEF, netlist, SDC and spare list are
  the same byte for byte. The GDS differs only in the time stamps of its
  library and structure records (966 bytes), and the SPEF in its date
  line.
* Top: every database from synthesis to ``6_final.odb`` (21 files, the
  ECO, swap and final stages included) and both netlists are the
  same byte for byte. The ECO stage's two route tries named the same
  nets. The SPEFs differ only in their date lines, and the GDS only in
  its library and structure dates (198 records, read with a record
  walk).

The single run reached its sign-off steps at 01:53 and was stopped
before any of them finished, so it made no sign-off. The release build of
release 1.2 is a later single run, of 841398a, with its sign-off and
``--release`` runs (record *Release 1.2 single run of 841398a, e18c and
t33c*).

Not checked
===========

* Run time and memory were not measured with ``/usr/bin/time`` in any of
  the three invocations.
* The top's ``signoff`` DRC ran on 315 of the die's 1,575 windows, as it
  draws them.
