====
Runs
====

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

The top's timing in t2 rests on an estimated engine view (fixed 40 ps setup,
20 ps hold and 120 ps clock to output). Run t3 repeats it with the engine's
own views from run e3.
