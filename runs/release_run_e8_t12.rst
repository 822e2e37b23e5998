=====================================
Release run e8 and t12 (fifth pass)
=====================================

We started ``make signoff`` in a fresh clone of commit 56ce02f with an
empty build folder, with routing on 12 threads at both levels (the other
stages on 4). Run e8 is its engine and run t12 its top. The run did not go
through in one piece, and the clone moved forward three times while it
ran. Each move touched only files that the run had not yet read, or that
are identical in what they produce:

============  =======  ======================================================
time (UTC)    commit   what moved, and why
============  =======  ======================================================
19:03         56ce02f  start: engine synthesis to views, then the engine's
                       sign-off beside the top's build
19:50         92874ea  the H-tree's nets named apart from their buffers,
                       BUFx12f taps and the flat tap walk; top files only,
                       read after the engine was done
20:45         af7b272  the east path's checks armed by the first reset and
                       the engine's rtl and electrical rows removed; the
                       engine's sign-off was run again on it
21:20, 21:42  a8d3fe3, the top's global route stopped twice on the H-tree
              cad6b59  layer check (FLW-22); the top went on from its global
                       route, and the remaining steps ran one by one
============  =======  ======================================================

``rtl/czc_egress.sv`` stayed at 92874ea's text in the clone after 20:57,
because the top had been synthesized from it. The two texts differ only in
the arming flag of the assertions, which synthesis removes (the top's
netlist keeps the same cells and area, 4,608.0 um2).

So this is not the single ``make signoff`` from a clean checkout that a
release needs, and release 1.0 is not declared.

Engine, run e8
==============

e8 is the first engine with every flop kept in synthesis and every
synchronous reset placed as a kit gate at its flop's D pin, and the first
with the tree script of 5d561a8 on the packed buffer's new RTL. Its
sign-off ends in SIGNOFF OPEN (26 passed, slack and clocks open), and
``signoff run --release`` in SIGNOFF FAIL on the same two checks.

==========================  ==========  ==========  ==========
figure                      e7          e8          limit
==========================  ==========  ==========  ==========
setup SS (ps)               -15.8       -17.5       0
endpoints missing setup     4           11          0
hold FF (ps)                +1.8        -2.7        0
data slew over 0.32 ns      11 pins     none        0
clock pin slew TT (ps)      134.6       106.1       60
pins over 60 ps at TT       6           3           0
register spread SS (ps)     68.3        62.6        about 40
register spread FF (ps)     --          46.4        --
rtl points left to random   4           4           --
rtl check                   FAIL (row)  PASS        --
IR drop, VDD                0.316%      0.227%      0.5%
synthesized cells           54,211      54,469      --
detailed route (s)          2,687 (8)   1,771 (12)  --
==========================  ==========  ==========  ==========

From the sign-off::

  OPEN  slack   setup/func/SS: -0.01748 ns, u_tile_in/entry[3].stored_place[2]$_DFF_P_/QN
                to u_stage_buf/ram[0].sram/macro/addr_in[5]; 11 of 20775 endpoints miss
  OPEN  slack   hold/func/FF: -0.002686 ns, u_window_pack/tail_valid$_SDFF_PN0_/QN
                to u_packed_buf/entry_store[2].data[251]$_DFF_P_/SI; 9 of 20775 endpoints miss
  OPEN  clocks  slew/func/TT: 106.09 ps (at most 60), u_packed_buf/entry_store[2].data[247]$_DFF_P_/CLK;
                3 of 9815 pins over
  PASS  rtl     7 of 7 items passed; 4 of 31129 compare points rest on 20000 random cycles

* The setup miss moved from the write buffer's reader copy to the staging
  SRAM's address (``stored_place`` of the tile reader's entries). The
  reset gates add a cell at the end of every reset flop's D path.
* The hold misses are scan hops into ``SI`` pins, the largest 2.7 ps.
  No ECO stage ran.
* The clock slew comes from one slew buffer, ``clk_slew_016393``
  (BUFx12), which stands at (159.8, 67.2) um and drives three flops of
  ``entry_store[2]`` at y 122 um, on a net 20 x 83 um across. The tree
  script places a slew buffer at its old driver, not among its loads.
* The first sign-off of e8, inside ``make signoff`` at 56ce02f, failed the
  gate-level runs 0 of 22 at time 0: the east path's assertions were
  disabled only while ``spine_reset`` was high, and every flop powers up
  at random. With the checks armed by the first reset (af7b272) they pass
  22 of 22 on the same netlists.

The leaf-buffer trial
=====================

The H-tree's columns reached the engine pins directly, and the global
router holds only clock nets that drive no register clock to the clock
layers, so the columns routed on M2 to M5. We placed a leaf buffer at each
engine pin and routed the H-tree's nets alone on a copy of run h5 (grt1).
The tree stage of the same copy gave the figures below, on the placement
estimate.

==============================  ==================  ==================
figure                          before              after
==============================  ==================  ==================
htree_column_west, guides       M2 19, M3 34,       M6 4, M7 58 um
                                M5 30 um
engine tap at SS (BUFx24 leaf)  242.3 ps            272.2 ps
engine tap at SS (BUFx12f)      --                  263.7 ps
tree stage skew at SS           74.1 ps             73.1 ps
tree stage tap spread at SS     3.7 ps              13.7 ps (gate roots
                                                    counted)
==============================  ==================  ==================

Top, run t12
============

t12 is the first top with the east port's two sector slots and registered
pointers, the spine taps at both columns, the leaf buffers and the reset
gates, and the first on the views of the engine that it is signed off
with (e8). Global route ends without overflow and detailed route with no
violation (1,969 s on 12 threads).

==============================  ==============  ==============  ==========
figure                          t11             t12             limit
==============================  ==============  ==============  ==========
setup SS, register paths (ps)   -153.0          -35.0           0
endpoints missing setup         1,104           10              0
output setup SS (ps)            -12.9 (2)       -53.3 (559)     0
hold FF (ps)                    -13.4 (600)     -9.2 (320)      0
hold TT (ps)                    -7.3            -3.5 (15)       0
data slew over 0.32 ns at SS    7 pins          9 pins          0
spine mean less engine mean     94 ps           14.7 ps         --
skew over both levels SS        184.8 ps        89.5 ps         100 ps
largest insertion SS            694.8 ps        599.8 ps        590 ps
tap spread SS (gate roots in)   3.6 ps          24.5 ps         15 ps
largest clock pin slew SS       82.8 ps (TT)    135.5 ps        60 (TT)
hold buffers                    4,138           1,248 (1.62%)   --
==============================  ==============  ==============  ==========

The t12 clock figures in this table are the top's own tap report at the
final stage (``6_final_taps.rpt``), on the extracted parasitics.

* ``out_ready`` has left the setup list. The register paths that miss
  start at ``scan_in`` bits into the engines' scan inputs in mode func
  (-35.0 ps, ``scan_in[10]`` into ``u_engine1``) and at ``in_data`` into
  the ingress's west registers.
* The output misses start at the east slots' read pointer copies
  (``g_east[*].g_slice[*].read_copy``) and reach ``out_data`` through
  about 240 ps of wire buffers, because the slots and their selects sit
  in the middle of the band. Placing them in the east port block (design
  review, T3) was not built.
* Hold misses by 9.2 ps at FF on 320 endpoints, the worst from the
  ingress's west register into its skid (``west_data`` into
  ``skid_tail``). No ECO stage exists at the top.
* The bar of the H-tree routes 139 um on M4 and 58 um on M6 at global
  route; the layer check reports it (FAIL, 49 guides) and lets the stage
  go on.
* The gate branch root of the east side stands at x 286 um, 40 um from the
  tap, and reads 240.9 ps at SS against 217.6 ps at engine 0, which sets
  the tap spread. The engine's latest flop, 357.9 ps behind its pin, sets
  the largest insertion through the tap of engine 3.
* The clock pin slew comes from the spine sector register's leaf
  (``u_egress.spine_sector[788]``), 8 pins at 40 ps or more at SS.

From the top's sign-off::

  OPEN  slack       output_setup/func/SS: -0.053257 ns, u_egress.g_east[0].g_slice[1].read_copy$_DFF_P_/QN
                    to out_data[46]; 559 of 1276 endpoints miss
  OPEN  slack       setup/func/SS: -0.034964 ns, scan_in[10] to u_engine1/scan_in[2]; 10 of 23775 endpoints miss
  OPEN  slack       hold/func/FF: -0.009171 ns, g_stream[0].u_ingress.west_data[74]$_DFF_P_/QN
                    to g_stream[0].u_ingress.skid_tail[74]$_DFF_P_/D; 320 of 23775 endpoints miss
  OPEN  clocks      slew/func/TT: 129.14 ps (at most 60), u_egress.spine_sector[788]$_DFF_P_/CLK; 1 of 11237 pins over
  OPEN  electrical  slew/func/SS: 9 pins over; worst wire6116/A 0.3471 ns (at most 0.32)
  OPEN  levels      czc_engine: build/signoff/czc_engine/report.json says OPEN
  PASS  drc         3 of 3 items passed
  PASS  ir          2 of 2 items passed
  SIGNOFF OPEN chalet_zc (not signed off): 26 passed; open: slack, clocks, electrical, levels

Port register skew passes at SS, TT and FF for the first time. The two
spine taps and the balancing at each group's root hold the spine's mean
within 15 ps of the engines' after routing.

Sign-off steps
==============

==================  ========================================================
step                result
==================  ========================================================
engine scan shift   pass, all eight chains
engine sign-off     SIGNOFF FAIL inside ``make signoff`` at 56ce02f (gate-
                    level runs, and the rtl and electrical rows that no
                    longer fail); SIGNOFF OPEN when run again at af7b272
engine --release    SIGNOFF FAIL (slack, clocks), at af7b272
engine floorplan    pass, 24 of 24
top scan shift      pass, all four chains
top sign-off        SIGNOFF OPEN (slack, clocks, electrical, levels)
top --release       SIGNOFF FAIL (slack, clocks, electrical, levels)
flat timing         fail (*Flat timing of runs e8 and t12*)
port budget         fail, 40 of 66 figures inside the budgets
cell mix            pass, hold buffers 1.84% of cell area, no SLVT
top floorplan       pass, 11 of 11
four-state reset    pass, 22 of 22 on the final netlists
total IR drop       pass, 0.227% plus 1.711% = 1.937% against 3%
==================  ========================================================

Not done
========

* No ECO stage ran at either level, so the last hold and slew misses
  stand as routed.
* The east slots were not placed in the east port block (T3).
* The H-tree's bar is not held on M6 under congestion.
* ``make signoff`` has not run from a clean checkout to its end in one
  go, and release 1.0 is not declared.
