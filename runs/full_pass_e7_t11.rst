==========================================
Packed buffer, names and grid (fourth pass)
==========================================

Run e7 takes the engine with the packed buffer's re-timed selects
(a2d41b5) from an empty build folder to its views at commit badedf0, and
run t11 takes the top from its floorplan to its views at commit 0ab365b
with the new power grid. The top ran against the engine views of run e6,
so that both could run side by side, and t11 is therefore a run of the
grid and not a release pairing. Thread counts were as in the third pass
(engine ``NUM_THREADS=8 ROUTE_THREADS=8``, top ``NUM_THREADS=6
TOP_ROUTE_THREADS=8``).

Engine, run e7
==============

The packed buffer now forms its next state for no read and for a read of
each RAM, and each slice picks with its own copy of the reader's RAM. The
path that bound e6 (``read_tile`` into ``slice[*].first``) has left the
worst list. The engine outline is frozen at 196.128 x 140.4 um, so the
0.7% growth of the synthesized area shows as utilization (53.0% at the
floorplan, 54.7% routed). Synthesis ran with every flop kept and no flop
merged into a memory read port (55e7f92), and with that netlist the rtl
check proves every compare point but four (below).

==========================  ==========  ==========  ==========
figure                      e6          e7          limit
==========================  ==========  ==========  ==========
setup SS (ps)               -27.4       -15.8       0
endpoints missing setup     32          4           0
hold FF (ps)                -5.1        +1.8        0
data slew over 0.32 ns      5 pins      11 pins     0
clock pin slew TT (ps)      under 60    134.6       60
register spread SS (ps)     65.8        68.3        about 40
rtl points left to random   4,445       4           --
IR drop                     0.227%      0.316%      0.5%
router violations           0           0           0
==========================  ==========  ==========  ==========

Sign-off ends in SIGNOFF FAIL: 24 checks pass, DRC, LVS, equivalence, the
gate-level bench and IR drop among them.

* slack: ``u_tile_in/write_slice[1].reading_ram`` into the staging SRAM's
  write data, -15.8 ps on 4 endpoints.
* electrical: the packed buffer's ``read_slice[*].delivered_ram`` inputs
  see 0.371 ns of slew at SS on 11 pins.
* clocks: 6 clock pins of the packed buffer's ``entry_store[2]`` see
  134.6 ps of slew at TT. The tree script of e6 ran here. The script at
  5d561a8, which tries slew buffers on every net above their flops, was
  not run on this RTL.
* rtl: every item passes. The check fails only because ``signoff/pending``
  still lists the e6 miss. It is kept, because the synthesis that gave the
  pass was reverted (c267e6b): with every flop kept, the four-state reset
  simulation of the synthesized netlists shows ``tile_credit``,
  ``sector_valid`` and ``out_valid`` unknown after reset. The kept flops
  carry unknowns from registers that the RTL leaves without reset, among
  them the reader's RAM copies (``reading_ram``, ``delivered_ram``) and
  ``current_addr``. A replay of bench and random inputs into e6's final
  netlist matched every output over 36,422 cycles, so the e6 points were
  the check's pairing, not a difference.
* record: the wire length moved by more than the recorded tolerance from
  e6's figure (458 mm against 449 mm), and ``runs/signoff.csv`` was
  written again from e7 with ``--record``.

Top, run t11
============

The grid of t11 holds the engines' halo at 0.81 um (was 1.08), caps the
stacks from M5 to M8 at six rows of cuts and puts an M8 strap every 5.4 um.
Placement, the tree and routing are as in t10. Global routing ended with
no overflow and detailed routing with no violation.

=============================  ==========  ==========
figure                         t10         t11
=============================  ==========  ==========
setup SS (ps)                  -160.6      -153.0
hold FF (ps)                   -13.2       -13.4
hold endpoints missing at FF   294         600
IR drop, worst rail            30.8%       1.71%
DRC markers (M6.W.2)           1,550       0
tap spread SS (ps)             6.8         3.6
largest insertion SS (ps)      702.5       694.8
port register skew SS (ps)     80.2        85.3
hold buffers                   3,761       4,138
=============================  ==========  ==========

Sign-off ends in SIGNOFF FAIL: 24 checks pass, the grid, routing, LVS,
equivalence, the compare against the RTL and the gate-level bench among
them. The IR drop (1.71%, 11.98 mV) and DRC (no judged marker) pass, and
fail only because ``signoff/pending`` still listed them, and those rows are
gone. The check of rebuilt files failed because the bump points moved with
the M8 straps, and ``signoff/chalet_zc.power.toml`` was refreshed from t11
with ``make top-power-sources-update``. The IR check run again on the
refreshed points (``--only ir,rebuilt``) read the same 1.71%, and rebuilt
passed. Open: setup -153.0 ps on ``out_ready``, hold -13.4 ps at FF
on 600 endpoints, port register skew 85.3 ps at SS, clock pin slew 82.8 ps
at TT, slew on 7 pins and levels.

Own checks
==========

==========================  =====================================================
script                      result
==========================  =====================================================
scan shift                  engine 8 of 8 chains (e7), spine 4 of 4 (t11) pass
four-state reset            22 of 22 on t11 with e6's engine; 17 of 22 on t11
                            with e7's engine, whose flops were all kept
floorplan targets           engine 24 of 24 (e7), top 11 of 11 (t11)
cell mix                    hold buffers 2.42% of cell area, no SLVT (e6, t11)
flat timing                 fails (e6, t11): lines below
port budget                 fails: 23 of 66 figures outside (e6, t11)
total IR drop               passes: 0.316% (e7) plus 1.711% (t11) = 2.03%
==========================  =====================================================

The flat run, with the script of 7ac5fe6, at SS in func (``make
flat-timing``)::

    FAIL func_ss setup WNS -154.4 ps TNS -41417.3 ps
    FAIL func_ss hold WNS -5.1 ps TNS -36.4 ps
    FAIL func_ss setup into the engines: -113.9 ps from u_egress.stall_west$_DFF_P_/QN
         to u_engine0/u_packed_buf/slice[2].first[6]$_DFF_P_/D
    NOTE func_ss spine flops: mean 603.3 ps, 531.4 to 694.8 ps
    NOTE func_ss engines flops: mean 533.0 ps, 509.9 to 580.6 ps
    FAIL func_ss clock insertion 694.8 ps at u_egress.spine_valid[3]$_DFF_P_/CLK (limit 590)
    FAIL func_ss clock skew 184.8 ps (limit 100)
    NOTE func_ss tap u_engine0 207.7 ps at u_engine0/clk (read at u_engine0/clk_root/A)
    PASS func_ss tap arrival spread 3.6 ps over 5 taps (limit 15)

At FF the hold misses by 13.4 ps (out of the engines by 5.3 ps), the
insertion is 410.3 ps and the skew 125.2 ps. Shift reads the same clock
figures as func.

The top's tap report (``reports/6_final_taps.rpt`` of t11)::

    tap         SS (ps)  FF (ps)
    u_engine0     207.6    137.4
    u_engine1     204.0    134.2
    u_engine2     207.4    137.2
    u_engine3     204.6    134.7
    spine         206.0    135.9
    ss spine mean less engine mean 94.1 ps, skew over both levels 207.9 ps,
       largest insertion 694.8 ps

.. image:: chalet_zc_route_t11.png
   :width: 100%

The routed top of run t11.

What was not run
================

* t11 was not run against e7's views, so no top has yet been built on the
  packed buffer's new RTL. The top's views, port budget and flat timing
  of t11 use e6.
* The engine ECO stage (443f903) has not run to its end, and no top ECO
  stage exists.
* The re-timed east path and the two spine taps were built on branches
  and judged in simulation and at the clock stage only (design review,
  third review). They are not in main.
