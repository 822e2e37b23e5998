================================================
Release 1.2 single run of 841398a, e18c and t33c
================================================

This is the release build of release 1.2: one ``make signoff`` of commit
841398a from an empty build folder, and then ``signoff run --release`` at
both levels. Commit 841398a has the design, constraints and flow of
7a719c9: ``git diff --stat 7a719c9 841398a`` lists ``README.md``,
``doc/design_review.rst``, ``doc/integration.rst``, ``runs/README.rst``,
``runs/signoff.csv``, the layout picture and the record *Release 1.2 run,
e18 and t33e*, and no source, script, constraint or setting. Run e18c is
its engine and run t33c its top.

How it was made
===============

* A fresh clone of ``main`` at 841398a, standing beside the lock, with
  ``build/`` a link to a new, empty folder under /var/cache. The lock was
  copied into the working checkout first and changed no file.
* One invocation, ``make signoff``, started at 02:48 UTC on 27 December
  and ended at 08:12 with exit status 0. It ran alone on the machine
  apart from a CI run of 841398a (``.ci/run`` in another clone, 03:00 to
  03:20) and the two ``--release`` runs below. Threads were pinned as in
  every build: 12 for detailed routing, 4 for every other stage. Nothing
  in the clone or its build folder was edited, rerun or copied by hand.
* ``signoff run --release`` at each level, each with its own ``--out``
  (``build/signoff/release_engine``, ``build/signoff/release_top``), on the
  results of that invocation:

  - the engine's with ``-j 4``, from 04:25 to 04:57, after the
    invocation's engine sign-off step (``--record``) had ended and while
    the top was being built;
  - the top's with ``-j 6``, from 07:20 to 08:19, started when the
    invocation's top views were written and its top sign-off step
    (``--record``) and own checks began, so the two top sign-off runs ran
    side by side. Its record check read ``runs/signoff.csv`` as committed
    at 841398a. The invocation's ``--record`` rewrote that file at both
    levels with the same content (``git status`` in the clone shows no
    change), so the file committed is the one that this run wrote.

Verdicts
========

``make signoff``::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chalet_zc: 30 passed; not applicable: frozen, antenna, faults, record

``signoff run --release``::

  SIGNOFF PASS czc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chalet_zc: 31 passed; not applicable: frozen, antenna, faults

Engine e18c: setup +10.1 ps at SS, hold +15.6, +11.8 and +4.3 ps at SS,
TT and FF. Top t33c: setup +4.6 ps at SS, hold +19.4, +8.6 and +3.0 ps at
SS, TT and FF. Each of the four reports (``make signoff`` and
``--release`` at each level) has the same verdict, figures, check results
and slack items as the first build's, apart from the bench's simulation
seconds.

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

* H-tree layers on the top's ``6_final.odb``: 6 of 6 items, 0 shapes of
  the tree below M6 away from a pin.
* Top scan shift: 36 of 36 chains from the top's pins with e18c's final
  netlist in each engine instance, 256 random bits each (3,067 cycles,
  1,186 s). Engine scan shift: 8 of 8 chains (1,483 cycles).
* Flat timing: 13 of 13 items; setup +4.6 ps at SS, hold +15.6 ps at SS
  and +3.0 ps at FF; insertion 530.4 ps (limit 590), skew 80.4 ps (limit
  100), tap spread over 8 taps 14.1 ps at SS and 10.0 ps at FF in both modes
  (limit 15).
* Port budget: 66 of 66.
* Cell mix: hold and budget cells 1,226.3 of 41,086.1 um2, 2.98% (limit
  under 10%); no SLVT cell among 281,554.
* IR drop: engine 0.227% plus top 1.705%, 1.931% (limit 3.0%).
* Four-state reset on the final netlists: 22 of 22. Floorplan checks: 24
  of 24 at the engine, 11 of 11 at the top.

The same databases as the first build
=====================================

The first build of release 1.2, e18 and t33e, took three invocations
(record *Release 1.2 run, e18 and t33e*). Every result of this run was
compared with that build's as it appeared: with ``cmp`` for databases,
netlists, Liberty, LEF, SDC and spare lists, with ``diff`` for SPEF, and
for GDS with a walk over its records that sets apart the library and
structure records (BGNLIB, BGNSTR), which hold the write dates.

* Engine: 41 files the same byte for byte, from ``1_synth.v`` through
  every stage's database to ``6_final.odb``, and the views' Liberty, LEF,
  netlist, SDC and spare list. The five SPEF files differ only in their
  ``*DATE`` line. The two GDS files have 9,574,765 records each, and the
  161 that differ are all BGNLIB and BGNSTR records.
* Top: 38 files the same byte for byte, from ``1_synth.v`` through every
  stage's database (the ECO, swap and final stages included) to
  ``6_final.odb``, both netlists, and the views' Liberty, LEF, netlist,
  SDC and spare list. The seven SPEF files differ only in their ``*DATE``
  line. The two GDS files have 18,132,716 records each, and the 198 that
  differ are all BGNLIB and BGNSTR records. The ECO stage's route took two
  tries again, the first with 16 violations and the same 32 named nets
  (``5_3_eco_stranded_nets.txt`` the same byte for byte), and the hold
  guard took out ``hold14388`` and ``hold14423`` in rounds 1 and 2 as
  before. The layout picture of the final stage is the same file as
  ``runs/chalet_zc_route_t33e.png``.
* The swap stage printed the same stale worst slack (-878.8 ps after its
  first setup pass) and the same closing figures, setup -0.5 to 5.4 ps
  and hold 0.1 to 3.0 ps.

The figures of the record *Release 1.2 run, e18 and t33e* are therefore
the figures of this run.

Stage times
===========

The flow's own stage times, in seconds (``logs/runtimes.txt``):

* Engine, 4,742 s in all: synthesis 52, floorplan and placement 486, tree and
  scan 769, tree repair 184, global route repair 427, global route 87, detailed
  route 2,103, swap 239, final and GDS 136, views 259.
* Top, 9,726 s in all: synthesis 14, floorplan to bumps 463, SDC 38,
  placement 1,294, scan, H-tree and tree 535, tree repair 683, global
  route 1,760, detailed route 2,419, ECO 1,942, swap 168, final, GDS and
  picture 161, views 249.

Not checked
===========

* Run time and memory were not measured with ``/usr/bin/time``; the stage
  times above are the flow's own.
* The top's ``signoff`` DRC ran on 315 of the die's 1,575 windows, as it
  draws them.
