====
Runs
====

Release 1.2 is commit 841398a, the first with spare cells, with runs e18c
and t33c of its single release run (record `Release 1.2 single run of
841398a, e18c and t33c <release_1_2_single_e18c_t33c.rst>`_), which gave
the databases of its first build, runs e18 and t33e, byte for byte (record
`Release 1.2 run, e18 and t33e <release_1_2_e18_t33e.rst>`_;
its attempts are in `Release 1.2 attempts, e17 and t31
<release_1_2_attempts_e17_t31.rst>`_ and `Release 1.2 attempt, e18, t32 and
t33 <release_1_2_attempt_e18_t33.rst>`_). A rebuild on a newly set-up machine,
runs e18d and t33d, gave the same sign-off figures and layout picture
(record `Release 1.2 rebuild on a new machine, e18d and t33d
<release_1_2_rebuild_e18d_t33d.rst>`_).
Release 1.1 is commit 1c2a4ce, with runs e16 and t27 of its release run
(record `Release 1.1 run, e16 and t27 <release_1_1_e16_t27.rst>`_).
Release 1.0 is commit 25e5547, with runs e9 and t13, not signed off
(record `Release 1.0 run, e9 and t13 <release_1_0_e9_t13.rst>`_).

Each row is a run that decided something. Figures are at SS with 5% OCV and
27 ps setup uncertainty, with ideal clocks before the clock tree. A dash is
a figure that the stage does not produce yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - e1
     - czc_engine
     - detailed placement
     - +0.9
     - 0
     - --
     - --
     - --
     - 8,075
     - `engine placement <engine_placement.rst>`_
   * - m1
     - both
     - mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `mutants on the RTL as Yosys reads it <mutants_baseline.rst>`_
   * - t1
     - chalet_zc
     - global route, band 21.6 to 40.2 um
     - --
     - --
     - --
     - 8,782 to 119
     - --
     - --
     - `spine band height <top_band.rst>`_
   * - t2
     - chalet_zc
     - detailed placement
     - -0.7 (estimate)
     - -1.3 (estimate)
     - +1.7 (estimate, FF)
     - 119
     - --
     - 5,872
     - `spine band height <top_band.rst>`_
   * - e2
     - czc_engine
     - detailed placement
     - +1.2
     - 0
     - --
     - --
     - --
     - 8,042
     - `engine placement <engine_placement.rst>`_
   * - e3
     - czc_engine
     - GDS and sign-off (FAIL)
     - -116.8
     - -24,380
     - -16.8 (FF)
     - 0
     - 0
     - 8,469
     - `engine to GDS <engine_route.rst>`_
   * - e4a
     - czc_engine
     - global route, committed RTL of e3 on the new flow (stopped, GRT-0229)
     - -175.6
     - -39,860
     - -46.7 (FF)
     - 0
     - --
     - --
     - `engine to GDS, second pass <engine_route_e4.rst>`_
   * - e4b
     - czc_engine
     - clock tree, new RTL (stopped, scan budgets)
     - -34.6
     - -887.7
     - +6.9 (FF)
     - --
     - --
     - --
     - `engine to GDS, second pass <engine_route_e4.rst>`_
   * - e4c
     - czc_engine
     - GDS, ECO and sign-off (FAIL: rtl; open: slack, clocks, electrical)
     - -28.1
     - -502.4
     - -4.9 (FF)
     - 0
     - 0
     - 8,328
     - `engine to GDS, second pass <engine_route_e4.rst>`_
   * - e5
     - czc_engine
     - global route, reworked clock tree (detailed route not finished)
     - -32.0
     - -821.7
     - -2.1 (FF)
     - --
     - --
     - --
     - see below
   * - e6
     - czc_engine
     - GDS and sign-off of the committed flow (OPEN: rtl, slack, electrical)
     - -27.4
     - -424
     - -5.1 (FF)
     - 0
     - 0
     - 8,200
     - `both levels to GDS, third pass <full_pass_e6_t10.rst>`_
   * - t3
     - chalet_zc
     - detailed placement, engine views of e3
     - -28.7
     - -149.3
     - -16.7 (FF, ideal clocks)
     - 119
     - --
     - 6,148
     - `spine band height <top_band.rst>`_
   * - t4
     - chalet_zc
     - detailed placement, spine with scan flops
     - -64.1
     - -352.8
     - -10.2 (FF, ideal clocks)
     - --
     - --
     - 7,472
     - `spine band height <top_band.rst>`_
   * - t5
     - chalet_zc
     - detailed placement, engine scan pins below the engines (rejected)
     - -166.1
     - -5,956.9
     - -10.2 (FF, ideal clocks)
     - --
     - --
     - 7,453
     - `spine band height <top_band.rst>`_
   * - t6
     - chalet_zc
     - GDS and sign-off with e4c's views (FAIL)
     - -223.4
     - -85,681 (flat)
     - -141.1 (FF)
     - 1,351
     - 7,046 router markers, 389 shorts
     - 8,010
     - `top to GDS, first pass <top_route.rst>`_
   * - t7
     - chalet_zc
     - global route, 50 um band, RTL 70e27f5 (stopped for t8)
     - -86.3
     - -1,428
     - -39.3 (before repair)
     - 0 placed, 7 routed
     - --
     - 7,699
     - `top to GDS, second pass <top_route_t8.rst>`_
   * - t8
     - chalet_zc
     - hold repair on the global route, RTL 60cc602 (not finished)
     - -176.2 (-7.7 placed)
     - -88,059
     - -108.3 (before repair)
     - 307
     - --
     - 7,888
     - `top to GDS, second pass <top_route_t8.rst>`_
   * - t9
     - chalet_zc
     - global route, 60 um band, early engine views (trial)
     - -136.2
     - -78,003
     - 0.0 (FF)
     - 0
     - --
     - --
     - `both levels to GDS, third pass <full_pass_e6_t10.rst>`_
   * - t10
     - chalet_zc
     - GDS and sign-off with e6's views (OPEN: ir, drc, slack, clocks, electrical, levels)
     - -160.6
     - -51,320
     - -13.2 (FF)
     - 0
     - 0 router violations, 1,550 M6.W.2 markers
     - 8,368
     - `both levels to GDS, third pass <full_pass_e6_t10.rst>`_
   * - e6c
     - czc_engine
     - trial: tree script of 5d561a8 on e6's placement, routed
     - -5.3
     - -20.6
     - +3.8 (FF)
     - --
     - 0 router violations
     - --
     - `fourth pass <full_pass_e7_t11.rst>`_
   * - e7
     - czc_engine
     - GDS and sign-off (FAIL: clocks, rtl pending row, record; OPEN: slack, electrical)
     - -15.8
     - -34.8
     - +1.8 (FF)
     - 0
     - 0 router violations, no judged marker
     - 8,260
     - `fourth pass <full_pass_e7_t11.rst>`_
   * - t11
     - chalet_zc
     - GDS and sign-off with e6's views (FAIL: rebuilt, and ir and drc only on their old pending rows; OPEN: slack, clocks, electrical, levels)
     - -153.0
     - -31,220
     - -13.4 (FF)
     - 0
     - 0 router violations, no judged marker
     - 8,409
     - `fourth pass <full_pass_e7_t11.rst>`_
   * - h5
     - chalet_zc
     - clock tree and its repair (4_cts) on t11's placement
     - -149.8
     - -106,975
     - -1.4 (FF)
     - --
     - --
     - 8,029
     - `spine taps per column <top_clock_taps.rst>`_
   * - grt1
     - chalet_zc
     - trial: leaf buffers, H-tree stage and tree stage on a copy of h5
     - --
     - --
     - --
     - --
     - --
     - --
     - `fifth pass <release_run_e8_t12.rst>`_
   * - e8
     - czc_engine
     - GDS and sign-off in ``make signoff`` (OPEN: slack, clocks)
     - -17.5
     - -45.1
     - -2.7 (FF)
     - 0
     - 0 router violations, no judged marker
     - 8,289
     - `fifth pass <release_run_e8_t12.rst>`_
   * - t12
     - chalet_zc
     - GDS and sign-off on e8's views (OPEN: slack, clocks, electrical, levels)
     - -53.3
     - --
     - -9.2 (FF)
     - 0
     - 0 router violations, no judged marker
     - 7,866
     - `fifth pass <release_run_e8_t12.rst>`_
   * - e9
     - czc_engine
     - release 1.0: GDS and sign-off in one ``make signoff`` (OPEN: slack, clocks)
     - -16.6
     - -39.7
     - -2.3 (FF)
     - 0
     - 0 router violations, no judged marker
     - 8,289
     - `release 1.0 <release_1_0_e9_t13.rst>`_
   * - t13
     - chalet_zc
     - release 1.0: GDS and sign-off on e9's views (OPEN: slack, clocks, electrical, levels)
     - -55.2
     - --
     - -29.8 (FF)
     - 0
     - 0 router violations, no judged marker
     - 7,831
     - `release 1.0 <release_1_0_e9_t13.rst>`_
   * - e10
     - czc_engine
     - e9's placement, new tree script, to GDS and sign-off (OPEN: slack)
     - +3.3
     - 0
     - -3.4 (FF)
     - 0
     - 0 router violations
     - --
     - `engine clock pin slew and ECO <engine_eco_e10.rst>`_
   * - t14
     - chalet_zc
     - east port block and gate roots, GDS and sign-off on e9's views (OPEN: slack, clocks, electrical, levels)
     - -38.4
     - --
     - -13.6 (FF)
     - 0
     - 0 router violations
     - 7,275
     - `east port block <east_block_t14.rst>`_
   * - e10e
     - czc_engine
     - ECO stage tries on e10's routed database (not to its end)
     - -2.3 (full route, rejected)
     - --
     - -1.8 (FF, full route, rejected)
     - 0
     - 0 (full route); 213 (stopped)
     - --
     - `ECO route tries <eco_tries_e10.rst>`_
   * - t14p
     - chalet_zc
     - t14's tree stage rerun with the port budget repair (placement parasitics)
     - -44.0
     - -455.1
     - -0.9
     - --
     - --
     - --
     - `engine port budgets at the top <port_budgets_t14.rst>`_
   * - t15
     - chalet_zc
     - read pointer branch, channel repeaters, budget repair; GDS and sign-off on e10's views (OPEN: slack, electrical, levels)
     - -23.5
     - --
     - -7.0 (FF)
     - 0
     - 0 router violations
     - 7,414
     - `top run t15 <top_t15.rst>`_
   * - e11 (first try)
     - czc_engine
     - 25 ps SI hold margin from the tree stage; stopped after global route
     - -16.5
     - -156.0
     - --
     - 0
     - --
     - --
     - `engine run e11 <engine_e11.rst>`_
   * - e11
     - czc_engine
     - 15 ps SI hold margin at global route, Vt swap stage, GDS and sign-off (PASS)
     - +6.2
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 8,341
     - `engine run e11 <engine_e11.rst>`_
   * - t16
     - chalet_zc
     - trial on e10's views: scan pins in the port blocks, reset copies; to the tree stage and global route
     - -86.1
     - -452.9
     - 10.0 (FF)
     - 0
     - --
     - --
     - `top runs t16 and t17 <top_t17.rst>`_
   * - t17
     - chalet_zc
     - scan pins in the port blocks, reset copies, stall registers, Vt swap stage; GDS and sign-off on e11's views (OPEN: slack, electrical)
     - -2.1
     - -2.1
     - +1.6 (FF)
     - 0
     - 0 router violations
     - 7,492
     - `top runs t16 and t17 <top_t17.rst>`_
   * - t18s
     - chalet_zc
     - Vt swap stage with the guard read after each swap, on t17's routed database; final stage only
     - +6.0
     - 0
     - +2.4 (FF)
     - 0
     - --
     - --
     - `top runs t18 and t19 <top_t18.rst>`_
   * - t18 (first try)
     - chalet_zc
     - sector output registers at their engine pins; stopped at the tree stage (gate groups up to 614 ps against 577)
     - -29.9
     - --
     - --
     - --
     - --
     - --
     - `top runs t18 and t19 <top_t18.rst>`_
   * - t18x
     - chalet_zc
     - the same move with gate parts, to global route on t17's placement (one engine output over budget, against 51)
     - -32.4 (before repair)
     - -165.9
     - -10.1 (before repair)
     - --
     - --
     - --
     - `top runs t18 and t19 <top_t18.rst>`_
   * - t18
     - chalet_zc
     - scan wires, 30% slew margin, new swap stage; GDS and sign-off on e11's views (slew met; OPEN on one hold path at SS)
     - +11.9
     - 0
     - -3.9 (SS)
     - 0
     - 0 router violations
     - 7,615
     - `top runs t18 and t19 <top_t18.rst>`_
   * - t19
     - chalet_zc
     - sector registers at their pins, gate parts; GDS and sign-off on e11's views (OPEN: slew on 3 gate SE pins, hold -3.9 ps at FF)
     - +7.9
     - 0
     - -3.9 (FF)
     - 0
     - 0 router violations
     - 7,755
     - `top runs t18 and t19 <top_t18.rst>`_
   * - e12
     - czc_engine
     - clean run of 9de5175 from an empty build folder; GDS and sign-off (PASS)
     - +6.9
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 8,341
     - `top runs t18 and t19 <top_t18.rst>`_
   * - t18r
     - chalet_zc
     - clean run of 9de5175 on e12's views; GDS and sign-off (OPEN: hold -0.7 ps at SS on one path)
     - +11.7
     - 0
     - -0.7 (SS)
     - 0
     - 0 router violations
     - 7,613
     - `top runs t18 and t19 <top_t18.rst>`_
   * - e13
     - czc_engine
     - clean run of f1b053f from an empty build folder; GDS and sign-off (PASS)
     - +6.2
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 8,341
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t20c
     - chalet_zc
     - clean run of f1b053f on e13's views; GDS and sign-off (FAIL: slew 0.3235 ns on one pin, stale pending row)
     - +6.6
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations
     - 7,615
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t20
     - chalet_zc
     - delay ahead of the sector gates of engines 0 and 2; stopped at the tree repair (EST-0104)
     - --
     - --
     - --
     - --
     - --
     - --
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t21
     - chalet_zc
     - delay ahead of sector leaves with FF room; stopped at global route
     - -27.2 (tree repair)
     - --
     - +0.1 (tree repair)
     - --
     - --
     - --
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t22
     - chalet_zc
     - sector registers at their pins with their clock gate; GDS and sign-off on e11's views (OPEN: hold -0.5 ps at FF on one path)
     - +7.0
     - 0
     - -0.5 (FF)
     - 0
     - 0 router violations
     - 7,723
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t23
     - chalet_zc
     - t22 with the inner hold margin on input port paths; stopped at global route
     - +0.5 (global route)
     - 0
     - -12.0 (FF, global route)
     - 0
     - --
     - --
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - t24
     - chalet_zc
     - t22 from global route with the hold margin on input port registers and the budget repair on global route parasitics; GDS and sign-off on e11's views (PASS after the stale pending rows were removed)
     - +4.8
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 7,710
     - `clean run of f1b053f and trials t20 to t24 <top_t22.rst>`_
   * - e14
     - czc_engine
     - clean run of cd57f22 from an empty build folder; GDS and sign-off (PASS)
     - +6.2
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 8,341
     - `clean run of cd57f22 and ECO trials <clean_e14_t25c.rst>`_
   * - t25c
     - chalet_zc
     - clean run of cd57f22 on e14's views; GDS and sign-off (PASS), every own check passes; final netlist the same as t24's
     - +4.8
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 7,710
     - `clean run of cd57f22 and ECO trials <clean_e14_t25c.rst>`_
   * - t20e
     - chalet_zc
     - ECO stage on t20c's routed database (second try routes clean), swap, GDS and sign-off on e13's views (PASS)
     - +6.3
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations
     - 7,637
     - `clean run of cd57f22 and ECO trials <clean_e14_t25c.rst>`_
   * - e14e
     - czc_engine
     - ECO stage on e14's routed database; tries 1 and 2 stopped (DRT-1231, 298 violations), tries 3 and 4 by hand, the fourth routes clean; no swap, GDS or sign-off
     - +0.2 (stage's own)
     - --
     - +8.6 (stage's own)
     - --
     - 0 router violations
     - --
     - `clean run of cd57f22 and ECO trials <clean_e14_t25c.rst>`_
   * - e15
     - czc_engine
     - clean run of 3255c8c (own mirroring pass) from an empty build folder; GDS and sign-off (PASS)
     - +9.3
     - 0
     - +3.2 (FF)
     - 0
     - 0 router violations
     - 8,331
     - `clean run of 3255c8c <clean_e15_t26.rst>`_
   * - t26
     - chalet_zc
     - clean run of 3255c8c on e15's views; GDS and sign-off (FAIL: slew 0.328 ns on two pins of one net); port budget 63 of 66
     - +6.7
     - 0
     - +2.4 (FF)
     - 0
     - 0 router violations
     - 7,717
     - `clean run of 3255c8c <clean_e15_t26.rst>`_
   * - e16
     - czc_engine
     - release run of release 1.1 (1c2a4ce) from an empty build folder; GDS and sign-off (PASS), --release PASS
     - +6.9
     - 0
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 8,341
     - `release 1.1 run <release_1_1_e16_t27.rst>`_
   * - t27
     - chalet_zc
     - release run of release 1.1 on e16's views; GDS and sign-off (PASS), --release PASS, every own check passes
     - +10.6
     - 0
     - +2.8 (FF)
     - 0
     - 0 router violations
     - 7,709
     - `release 1.1 run <release_1_1_e16_t27.rst>`_
   * - e15s
     - czc_engine
     - spare cells (67 groups) on e15's repaired placement, to the tree repair
     - +2.6
     - 0
     - +7.0
     - --
     - --
     - --
     - `spare cell trials <spare_trials_e15s_t29_t30.rst>`_
   * - t29
     - chalet_zc
     - spare cells (48 groups, three lanes) on t26's placement, e15's views, to global route; 293 engine outputs over their SS budget
     - -8.8
     - --
     - +1.8
     - 0
     - --
     - --
     - `spare cell trials <spare_trials_e15s_t29_t30.rst>`_
   * - t30
     - chalet_zc
     - as t29 with two lanes, to global route (budgets inside), then routed as the ECO stage's development base
     - -1.7
     - -3.0
     - +0.1
     - 0
     - --
     - --
     - `spare cell trials <spare_trials_e15s_t29_t30.rst>`_
   * - e17
     - czc_engine
     - clean run of 503e27f (spare cells, 67 groups) from an empty build folder; GDS and sign-off (PASS)
     - +10.1
     - 0
     - +4.3
     - 0
     - 0 router violations
     - 8,442
     - `release 1.2 attempts <release_1_2_attempts_e17_t31.rst>`_
   * - t31
     - chalet_zc
     - clean run of 503e27f on e17's views (48 spare groups); stopped at the end of global route, 22 engine outputs over their SS budget
     - -38.5
     - -132.8
     - +0.4
     - 0
     - --
     - --
     - `release 1.2 attempts <release_1_2_attempts_e17_t31.rst>`_
   * - e18
     - czc_engine
     - clean run of 4e0ef38 from an empty build folder; GDS and sign-off (PASS), e17's figures again; the engine of release 1.2, --release PASS
     - +10.1
     - 0
     - +4.3
     - 0
     - 0 router violations
     - 8,442
     - `release 1.2 run <release_1_2_e18_t33e.rst>`_
   * - t32
     - chalet_zc
     - top of the same run on e18's views; stopped by hand in the global route stage with t31's 22 engine outputs over their SS budget (split line at x 132.9 um); timing before the stage's repair
     - -89.5
     - -2336.6
     - -3.3
     - 0
     - --
     - --
     - `release 1.2 attempt <release_1_2_attempt_e18_t33.rst>`_
   * - t33
     - chalet_zc
     - t32 from the H-tree build stage on, with spare flops left out of the split search (x 189.2 um); budgets inside at global route, routed clean (-12.3 ps setup, -15.6 ps hold extracted); the ECO stage's result read -107.2 ps and was rejected, so the run stopped
     - -12.2
     - -33.3
     - +0.1
     - 0
     - 0 router violations
     - --
     - `release 1.2 attempt <release_1_2_attempt_e18_t33.rst>`_
   * - t33e
     - chalet_zc
     - t33's routed database through the ECO stage with the hold guard (-12.3 to -0.5 ps setup, -15.6 to +0.1 ps hold), swap, GDS and views; sign-off (PASS), --release PASS, every own check passes, htree_layers 6 of 6, top scan shift 36 of 36; the top of release 1.2
     - +4.6
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations
     - 7,924
     - `release 1.2 run <release_1_2_e18_t33e.rst>`_
   * - e18c
     - czc_engine
     - single clean run of 841398a (7a719c9's sources) from an empty build folder; every database the same byte for byte as e18's; sign-off (PASS), --release PASS; the engine of release 1.2
     - +10.1
     - 0
     - +4.3
     - 0
     - 0 router violations
     - 8,442
     - `release 1.2 single run <release_1_2_single_e18c_t33c.rst>`_
   * - t33c
     - chalet_zc
     - top of the same invocation on e18c's views, through the ECO stage (two route tries), swap, GDS and views; every database the same byte for byte as t33's and t33e's; sign-off (PASS), --release PASS, every own check passes; the top of release 1.2
     - +4.6
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations
     - 7,924
     - `release 1.2 single run <release_1_2_single_e18c_t33c.rst>`_
   * - e18d
     - czc_engine
     - clean run of cdd2f0a (7a719c9's sources) on a newly set-up machine from an empty build folder; the same sign-off figures as e18c (``runs/signoff.csv`` unchanged); sign-off (PASS), --release PASS
     - +10.1
     - 0
     - +4.3
     - 0
     - 0 router violations
     - 8,442
     - `release 1.2 rebuild <release_1_2_rebuild_e18d_t33d.rst>`_
   * - t33d
     - chalet_zc
     - top of the same invocation on e18d's views; the same sign-off figures as t33c and the same final layout picture byte for byte; sign-off (PASS), --release PASS, every own check passes
     - +4.6
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations
     - 7,924
     - `release 1.2 rebuild <release_1_2_rebuild_e18d_t33d.rst>`_
   * - e15e
     - czc_engine
     - ECO stage on e15's routed database with the incremental rule; the list grew in tries 1 to 4 (269 violations after try 3, 2 after try 4); in its fifth try at the stop
     - --
     - --
     - --
     - --
     - 2 router violations (after try 4)
     - --
     - `engine ECO rule <engine_eco_rule_e15e.rst>`_

The top's timing in t2 rests on an estimated engine view (fixed 40 ps setup,
20 ps hold and 120 ps clock to output). Run t3 repeats it with the engine's
own views from run e3.

Run e5 rebuilt the engine's clock tree from the placed e4c database in a
build of its own, to bring the register spread under the top's skew target.
At global route its registers read 309.6 to 367.6 ps at SS (mean 332.4,
spread 58.0 ps), against 389.3 to 516.8 ps (mean 425.6, spread 127.5 ps)
for e4c at the same stage, and its SRAMs lead the register mean by 57 to
66 ps, against 38 to 40 ps. Setup read -32.0 ps (e4c -27.4 ps) and hold
-2.1 ps (e4c +4.4 ps) before detailed routing. Its detailed route, ECO
(with delay buffers on early capture clocks and a wider slew margin), GDS
and views did not finish, so the engine's figures elsewhere are still
e4c's. Run e6 rebuilt the engine with e5's flow from an empty folder and
matched e5 at global route to the last digit, then went on to GDS and
sign-off.

