=====================================================================
The clean run of cd57f22 (e14 and t25c), and ECO trials t20e and e14e
=====================================================================

This round ran one ``make signoff`` from a fresh clone of commit cd57f22,
the commit that trial t24 had built in a working folder, and made the ECO
stage route only the nets that it changes to its end at the top.

Clean run of cd57f22
====================

One ``make signoff`` in a fresh clone with an empty build folder, started
at 08:44 and ended at 12:12 (3 h 28 min) with exit status 0, with nothing
done by hand. Other trials ran beside it on the same machine, so its time
is longer than the 2 h 58 min of the clean run of f1b053f.

* Engine e14: **SIGNOFF PASS czc_engine** (27 checks pass; setup +6.2 ps,
  hold +3.1 ps at FF). Its threshold swap stage read the same figures as
  e11 and e13::

    cells made LVT for setup and slew 29
    cells made RVT for hold 13
    setup -16.3 to 6.2 ps, hold -4.3 to 3.1 ps

* Top t25c: **SIGNOFF PASS chalet_zc** (29 checks pass; not applicable:
  lock, frozen, antenna, faults, record)::

    figures: ... cell_area_um2=7710.4 wire_length_um=6.955e+05 power_mw=356.34 period_ns=0.889
             setup_slack_ns=0.004834 hold_slack_ns=0.003059 timed_endpoints=50120 exceptions=2
    SIGNOFF PASS chalet_zc: 29 passed; not applicable: lock, frozen, antenna, faults, record

  Setup +4.8 ps at SS, hold +3.1 ps at FF, +13.1 ps at SS and +7.1 ps at
  TT. Its swap stage read setup -12.7 to +5.0 ps, hold -3.0 to +3.1 ps and
  slew misses 2 to 0. Its final netlist is the same as trial t24's byte
  for byte, and so is the layout picture (``chalet_zc_route_t24.png``).
  The lock check is not applicable because the clone stands in a folder
  with no lock beside it; the lock was compared in the working checkout.

* Every own step passes::

    sign-off steps:
      cell_mix pass
      engine_floorplan pass
      engine_scan_shift pass
      engine_signoff pass
      flat_timing pass
      ir_total pass
      port_budget pass
      reset_check pass
      top_floorplan pass
      top_scan_shift pass
      top_signoff pass

  Flat run, 16 of 16 items in each mode and corner: setup +4.8 ps at SS,
  hold +9.0 ps at SS and +3.1 ps at FF, insertion 532.5 ps (limit 590),
  skew 62.7 ps (limit 100) and tap spread 12.9 ps over 8 taps (limit 15).
  Port budget 66 of 66. Cell mix: hold and budget cells 2.97% of cell area
  (limit 10%), no SLVT cell. IR drop 0.256% in the engine plus 1.714% at
  the top, 1.970% (limit 3.0%). Scan shift 8 of 8 engine chains and 4 of 4
  spine chains, reset check 22 of 22, floorplan checks 24 and 11 of their
  items.

Release runs
============

``signoff run --release`` ran on the clean run's results at both levels,
each with its own ``--out``, after the clean run had ended. Both pass
with the release bars::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chalet_zc: 30 passed; not applicable: lock, frozen, antenna, faults

The record check, not applicable in the clean run, passed at the top
against the figures that the clean run's ``--record`` had written. Those
figures left ``runs/signoff.csv`` as it was committed (from t24 and e13),
so the file now stands for runs e14 and t25c.

Head commits after cd57f22
==========================

The commits after cd57f22 change the ECO stage, which both levels leave
out by default (``ENGINE_ECO`` and ``TOP_ECO`` are 0), the top's swap
stage, which now renames the channel repeaters apart from their nets
before extraction (below), and the port budget procedures, which gained an
option for the ECO stage that the other stages do not pass. They were not
built by a ``make signoff`` from a clean checkout. On the clean run's
databases the head's scripts gave:

* swap and final stages from t25c's routed database: the same final
  database byte for byte (``6_final.odb`` and ``6_final.v``);
* tree repair and global route from t25c's tree database: the same
  ``4_cts.odb`` and ``5_1_grt.odb`` byte for byte.

The detailed route stage's script and settings did not change, and its
input is the same database, so it was not run again; t24 and t25c show
that it repeats at 12 router threads. The engine's stages did not change
either (its ECO stage is left out).

Top swap stage without parasitics on 222 nets
=============================================

The top's swap stage read its SPEF with 1,001 warnings (the tool stops
printing at 1,000)::

  [WARNING STA-1652] build/chalet_zc/5_3_eco_input.spef line 645618, pin channel_scan_out_16_1:16 not found.

The channel repeaters carry the names of the nets that they drive, so a
SPEF node of such a net reads as a pin of the repeater, and 222 nets lost
their parasitics in the swap stage and in the ECO stage. The final stage
has renamed such cells since run t15, so sign-off and the flat run were
not affected. Both stages now rename them before extraction. On the clean
run of f1b053f the swap stage made the same 14 and 37 swaps with and
without the names, and on t25c it gave the same final database.

ECO trial t20e
==============

The ECO stage ran on the routed database of t20c (the clean run of
f1b053f on e13's views), whose sign-off had failed on slew at one pin.
The stage reads the SPEF of a session of its own, repairs, legalises the
new and resized cells with the others locked, and routes only the nets
whose pins or cells changed.

First try (repair as written before this round):

* 509 cells new or changed and 998 nets to route again, 392 of them delay
  cells of the inner hold margin.
* The route reached 23 shorts on M2 at its eighth pass and kept them,
  while its memory rose from 16 GB to 38 GB in the stubborn passes; it
  was stopped there, since the clean run beside it needed the memory.

What changed (commits b7fb41f and cbe45bb):

* The route is held to six passes. The nets of any violation left then
  go to the list that the next try routes again, as the nets named by
  DRT-1231 already did.
* Repair as at global route: the boundary hold margin on the engine pins
  and on registers that input ports reach, no inner margin, and the SS
  budget sizing and FF budget repair, whose new nets alone are estimated
  again on top of the SPEF.
* The SS budget sizing takes back sizes that left a pin no better. Run
  without that, it took engine 2's ``sector_addr[32]`` from 265.2 ps to
  276.9 ps, with or without estimating the resized cells' nets; with it,
  106 of 113 sizes were taken back and the figures stayed as they were.
  The cause of the rise was not traced. The global route stage keeps the
  sizing without take-back, as in the clean runs (design review S20).
* The SDC is read again once the SPEF is in, so that the port reference
  register is picked on extracted parasitics.

Second run (the make rule's two tries, with the sizing as it was before
the take-back)::

  eco: 286 cells new or changed, 520 nets to route again
  [ERROR FLW-0014] eco: detailed route stopped (13 violations left after 6 passes); 26 nets to route again
  eco: 286 cells new or changed, 532 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  nets routed again 532
  cells added 160
  setup 0.1 to 0.1 ps, hold -3.1 to 0.8 ps
  slew violations 4 to 0

Of the 26 nets of the first try's shorts, 13 were nets that the repair had
changed and 13 were untouched nets, two of them clock leaf nets. The
second try routed to no violation in its sixth pass, 25 min, with a peak
of 25 GB at 12 router threads. The swap and final stages followed, and
sign-off in a folder of its own gave::

  SIGNOFF PASS chalet_zc: 30 passed; not applicable: lock, frozen, antenna, faults

=========================================  ==============  ==============
figure                                     t20c            t20e
=========================================  ==============  ==============
setup at sign-off (ps)                     +6.6            +6.3
hold at sign-off, FF (ps)                  +3.0            +3.0
hold at sign-off, SS and TT (ps)           +16.4, +7.8     +15.0, +6.3
slew pins over at sign-off                 1               0
placed cells                               42,614          42,774
cell area (um2)                            7,614.5         7,636.9
clock skew, port register skew (ps)        59.7, 34.3      55.8, 30.6
=========================================  ==============  ==============

The ECO stage thus repairs the last slew miss on a routed database and
routes only what it changed. Both levels still default to
``TOP_ECO=0`` and ``ENGINE_ECO=0``, since the clean run met every target
without it. The port budget check was not run on t20e; t20c's 62 of 66
came from the sector register placement that commit fa56fc7 changed, and
the ECO does not move those registers.

ECO trial e14e
==============

The engine's ECO stage ran on e14's routed database in a build folder of
its own, as the make rule runs it, at 12 router threads. Its repair
added 159 slew buffers, 116 hold buffers and resized a few cells: 587
cells new or changed and 1,132 nets to route again.

* First try: the route stopped ten minutes into its first pass on
  ``DRT-1231`` at ``u_packed_buf/forward_data[244]$_DFF_P_/SE``, a pin of
  an untouched net (the scan enable branch ``net16256``).
* Second try, with that net routed again too: 4,491 violations after the
  first pass, then 406, 360, 302, 299, 298 and 298, and the stage stopped
  with FLW-14 on 298 violations (112 M1 and 147 M2 spacing, 37 M2 and 2 M3
  shorts) naming 369 nets, 330 of them untouched. The route's peak was
  26 GB.

The make rule would now route every net again on its guides. Instead, to
see whether the list converges, the repair session was run by hand again
with the nets of both lists (1,263 nets to route again):

* Third try: 5,066 violations after the first pass, then 126, 98, 30,
  26 and 2 after the sixth, and FLW-14 on 2 violations naming 4 untouched
  nets.
* Fourth try, with the 4 nets added (1,265 nets): 5,118, 134, 96, 30, 26,
  26 and 0 violations after its sixth pass, 25 min::

    nets routed again 1265
    cells added 578
    cells new or changed 587
    setup -16.3 to 0.2 ps, hold -4.3 to 8.6 ps
    slew violations 0 to 0

  These are the stage's own figures, with SS and FF in one session, on
  the routed database before the swap stage. The swap, GDS and sign-off
  were not run on it, so e14e is not signed off, and the figures are not
  comparable with e14's sign-off (+6.2 ps, +3.1 ps after the swap).

Each try takes about 25 min and peaks at 26 GB. The make rule keeps two
incremental tries before the full route; more tries were not put into it,
since only this one case was run.

Not done and weaknesses
=======================

* The head commits were not built by one ``make signoff`` from a clean
  checkout (see above for what was compared instead).
* Design review S12 to S15, S22 and R13 stay open.
* The ECO stage's SS budget sizing was run on t20e before its take-back
  was added; the take-back was seen only in a session that stopped before
  routing.
* The clean run's lock check is not applicable in the clone's folder.
