===================================================
Release 1.2 rebuild on a new machine, e18d and t33d
===================================================

The build folders of release 1.2's two builds (record *Release 1.2 run,
e18 and t33e*, and record *Release 1.2 single run of 841398a, e18c and
t33c*) were lost with the machine that made them. This run builds release
1.2 once more, on a newly set-up machine of the same kind, from committed
files alone: one ``make signoff`` of commit cdd2f0a from an empty build
folder, and then ``signoff run --release`` at both levels. Commit cdd2f0a
adds a record and README text to 841398a, and its design, constraints and
flow are those of 7a719c9, as 841398a's are. Run e18d is its engine and
run t33d its top.

How it was made
===============

* A fresh clone of ``main`` at cdd2f0a, standing beside the lock, with
  ``build/`` a link to a new, empty folder under /var/cache. The lock was
  copied into the clone first and changed no file.
* One invocation, ``/usr/bin/time -v make signoff``, started at 09:00 UTC
  on 27 December and ended at 14:17 with exit status 0. Threads were
  pinned as in every build: 12 for detailed routing, 4 for every other
  stage. A CI run (``.ci/run`` in another clone, empty ``HOME``) ran beside
  it from 09:01 to about 09:20. Nothing in the clone or its build folder
  was edited, rerun or copied by hand.
* ``signoff run --release`` at each level, each with its own ``--out``
  (``build/signoff/release_engine``, ``build/signoff/release_top``), on the
  results of that invocation: the engine's with ``-j 4`` from 10:33 to
  11:13, after the invocation's engine sign-off step had ended and while
  the top was being built; the top's with ``-j 6`` from 13:44 to 14:40,
  started when the invocation's top views were written, beside its top
  sign-off step and own checks.

Verdicts
========

``make signoff``::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chalet_zc: 30 passed; not applicable: frozen, antenna, faults, record

``signoff run --release``::

  SIGNOFF PASS czc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chalet_zc: 31 passed; not applicable: frozen, antenna, faults

Engine e18d: setup +10.1 ps at SS, hold +15.6, +11.8 and +4.3 ps at SS,
TT and FF. Top t33d: setup +4.6 ps at SS, hold +19.4, +8.6 and +3.0 ps at
SS, TT and FF. These are e18c's and t33c's figures, read from the four
reports.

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
* Top scan shift: 36 of 36 chains from the top's pins with e18d's final
  netlist in each engine instance, 256 random bits each (3,067 cycles).
  Engine scan shift: 8 of 8 chains (1,483 cycles).
* Flat timing: four runs of 16, 13, 16 and 13 items, all passing; setup
  +4.6 ps at SS, hold +15.6 ps at SS and +3.0 ps at FF; insertion 530.4 ps
  (limit 590), skew 80.4 ps (limit 100), tap spread over 8 taps 14.1 ps at
  SS and 10.0 ps at FF (limit 15).
* Port budget: 66 of 66.
* Cell mix: hold and budget cells 1,226.3 of 41,086.1 um2, 2.98% (limit
  under 10%); no SLVT cell among 281,554.
* IR drop: engine 0.227% plus top 1.705%, 1.931% (limit 3.0%).
* Four-state reset on the final netlists: 22 of 22. Floorplan checks: 24
  of 24 at the engine, 11 of 11 at the top.

The same results as the earlier builds
======================================

The earlier builds' databases are gone, so this run was compared with what
they committed:

* ``runs/signoff.csv``, which each level's ``--record`` rewrites with that
  level's figures (synthesized cells, areas, wire length, power, slack,
  timed endpoints and more): after the invocation, ``git status`` in the
  clone shows no change, so both levels gave the committed figures to the
  last digit.
* The top's layout picture of the final stage, ``6_final.png``, is the
  same file byte for byte as ``runs/chalet_zc_route_t33e.png``.
* The top's global route stage ended at -12.2 ps setup (TNS -33.3 ps) and
  +0.1 ps hold, the figures of t33's row in the runs table.
* The top's ECO stage took two route tries again, the first stopping with
  16 violations and 32 nets to route again, and its hold guard took out
  ``hold14388`` and ``hold14423`` in rounds 1 and 2. The swap stage printed
  the same stale worst slack (-878.8 ps after its first setup pass).

So the figures of the record *Release 1.2 run, e18 and t33e* are this
run's too. For a later rebuild to compare against, these are the SHA-256
sums of its main results (``sha256sum``, read in the build folder):

::

  3ff9c8a1be5005033abe466f1778e392ea065126de283c9bdcde57e3997e284e czc_engine/1_synth.v
  0f26eb7cb23f70830168fb33f926dbc13ddbb76b8d104ce1ca7b26eea83e5c0b czc_engine/6_final.odb
  6a776d0fc8b578d688319927c29634857c696a89169240fc669a4cf0649610f9 czc_engine/6_final.v
  18cdf03da5e4ce8bfa94656063880508eea8df8afbd0726f29a3bc6f67745b55 czc_engine/views/czc_engine.lef
  c506cc3d652aeed0647ba093cdf4ae4bd829aace16e671100e399537bafe0841 czc_engine/views/czc_engine_SS.lib
  3253c63a5a99728fb1279e0bd7cf07b5b5b152709b5ca457d23064e35d1418bf czc_engine/views/czc_engine_FF.lib
  a0aef34e37ab14a84815d151c96a2a1829b4462233c93f893039dba5015dfbec chalet_zc/1_synth.v
  95897bb5c0a33460474ba8c2bc731d045e2f71556e12c5acbccb7430f7d0e4f0 chalet_zc/6_final.odb
  22fa71168c48ec89cb705d93acd7b8e9e62ad99cef672372111a41472aa9be47 chalet_zc/6_final.v
  686b4030ae60e659b5deada5269a5ca809b31ea0ff31674565d6a6bc47082d30 chalet_zc/6_final.png

Time and memory
===============

``/usr/bin/time -v`` over the invocation: 5 h 17 min 9 s of wall time and 27 h 18 min
of user time (546% of one core on average); the largest single process
peaked at 25.0 GB resident (24,991,776 kB). The two
``--release`` runs are not in these figures.

The flow's own stage times, in seconds (``logs/runtimes.txt``):

* Engine, 4,358 s in all: synthesis 40, floorplan and placement 482, tree
  and scan 659, tree repair 147, global route repair 384, global route 82,
  detailed route 1,939, swap 214, final and GDS 136, views 275.
* Top, 10,627 s in all: synthesis 15, floorplan to bumps 432, SDC 25,
  placement 1,319, scan, H-tree and tree 648, tree repair 870, global route
  2,333, detailed route 2,780, ECO 1,750 (its first route try, which
  stopped, is not in the file), swap 127, final, GDS and picture 122, views
  206.

The top's tree repair, global route and detailed route took 27, 33 and 15%
longer than in the earlier single run, and the engine's detailed route 8%
less. Their results are the same; the cause of the difference in time was
not looked into.

Not checked
===========

* The earlier builds' databases, GDS and SPEF could not be compared byte
  for byte, since they were lost with their machine; the comparison above
  rests on the committed figures, the committed layout picture and the
  logs' messages.
* The top's ``signoff`` DRC ran on 315 of the die's 1,575 windows, as it
  draws them.
