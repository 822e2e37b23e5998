============================
Release 1.1 run, e16 and t27
============================

We ran ``make signoff`` once in a fresh clone of commit 1c2a4ce, standing
beside the working checkout so that ``signoff lock`` reads the lock, with
``build/`` an empty link into /var/cache. It ran from 21:14 to 00:29 UTC
(3 h 14 min) and ended with exit status 0, with nothing done by hand
and nothing else changed in the clone. Routing used 12 threads at both
levels and every other stage 4. Run e16 is its engine and run t27 its
top. This is the run that release 1.1 names.

It was started as a fall-back when the clean run of 3255c8c (e15 and
t26, record *The clean run of 3255c8c, e15 and t26*) had reached the
top's global route and its result was still open. That run's top then
failed sign-off on slew, so release 1.1 is 1c2a4ce, the commit before the
repeatable mirroring pass. The two runs overlapped from 21:14 to 22:32,
and the release run's engine --release run and the probes below ran
beside it, so its time is longer than it would be alone.

Verdicts
========

::

  SIGNOFF PASS czc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chalet_zc: 30 passed; not applicable: frozen, antenna, faults, record

Engine e16: setup +6.9 ps at SS, hold +9.0, +5.9 and +3.1 ps at SS, TT
and FF, in both modes. Top t27: setup +10.6 ps at SS, hold +13.4, +7.0
and +2.8 ps at SS, TT and FF, in both modes; no slew miss. The top's swap
stage read::

  cells made LVT for setup and slew 4
  cells made RVT for hold 54
  setup 4.1 to 8.8 ps, hold -6.0 to 2.8 ps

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
    port_budget pass
    reset_check pass
    top_floorplan pass
    top_scan_shift pass
    top_signoff pass

* Flat run: 16 of 16 items at SS and 13 of 13 at FF in both modes. Setup
  +6.9 ps at SS, hold +9.0 ps at SS and +2.8 ps at FF; insertion 537.8 ps
  (limit 590), skew 68.7 ps (limit 100), tap spread 12.9 ps at SS and
  9.2 ps at FF over 8 taps (limit 15).
* Port budget: 66 of 66 figures inside the engine's budgets (worst
  163.1 ps against 180 into an engine at SS, 218.7 ps against 220 out of
  one, 41.6 ps against 40 into one at FF).
* Cell mix: hold and budget cells 1,220.4 of 41,072.4 um2, 2.97% (limit
  10%); no SLVT cell among 281,499.
* IR drop: 0.256% in the engine plus 1.714% at the top, 1.970% (limit
  3.0%).
* Scan shift: 8 of 8 engine chains and 4 of 4 spine chains. Four-state
  reset: 22 of 22. Floorplan checks: 24 and 11 of their items.

Release runs
============

``signoff run --release`` ran on the release run's results at both
levels, each with its own ``--out`` (``build/signoff/release_engine`` and
``build/signoff/release_top``), the engine's while the top was still
being built::

  SIGNOFF PASS czc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS chalet_zc: 31 passed; not applicable: frozen, antenna, faults

The record check passed against the figures that the run's ``--record``
had written into the clone's ``runs/signoff.csv``, which is committed as
it was written.

Run time and memory
===================

3 h 14 min 0 s of wall time and 61,220 s of user time; the largest
process held 25.0 GB (``/usr/bin/time -v``).

Figures against the clean runs of cd57f22 and 3255c8c
=====================================================

==============================  ===========  ===========  ===========
figure                          e14, t25c    e15, t26     e16, t27
==============================  ===========  ===========  ===========
commit                          cd57f22      3255c8c      1c2a4ce
engine setup at SS (ps)         +6.2         +9.3         +6.9
engine hold at FF (ps)          +3.1         +3.2         +3.1
engine wire (um)                458,520      458,632      458,506
top setup at SS (ps)            +4.8         +6.7         +10.6
top hold at FF (ps)             +3.1         +2.4         +2.8
top slew pins over 0.32 ns      0            2            0
port budget, inside of 66       66           63           66
flat setup at SS (ps)           +4.8         +6.7         +6.9
flat insertion at SS (ps)       532.5        533.2        537.8
flat skew at SS (ps)            62.7         68.3         68.7
flat tap spread at SS (ps)      12.9         14.8         12.9
hold and budget cells           2.97%        2.91%        2.97%
IR drop, engine plus top        1.970%       1.940%       1.970%
==============================  ===========  ===========  ===========

e16 gave the figures of the earlier clean run of 1c2a4ce's engine (+6.9
ps, 458,506 um, as e12 did). Its top differs from that run's (+8.9 ps
setup, +2.7 ps hold, 537.1 ps insertion, 67.8 ps skew). The mirroring
stages are where two runs of one commit part, but that run's logs were
lost with its machine, so the stage at which the two tops part was not
found.

Repeatability
=============

Release 1.1 mirrors cells with OpenROAD's ``optimize_mirroring``, whose
result follows the session's memory layout (record *The clean run of
3255c8c, e15 and t26*, Repeatability). The mirroring messages of this
run::

  [INFO DPL-0020] Mirrored 15152 instances     engine detailed placement
  [INFO DPL-0020] Mirrored 14984 instances     engine tree repair
  [INFO DPL-0020] Mirrored 15570 instances     engine route repair
  [INFO DPL-0020] Mirrored 9699 instances      top detailed placement
  [INFO DPL-0020] Mirrored 9506 instances      top tree repair
  [INFO DPL-0020] Mirrored 10051 instances     top global route

The engine took the 15,152 branch at its first placement, as
e12 did, and the top took 9,699 at its detailed placement, where the
stage test had shown 9,698 or 9,699. The head replaces the command by the
flow's own pass, whose clean run (e15, t26) repeats but failed the top's
slew and port budget checks; see that record.
