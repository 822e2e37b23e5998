=====================
Chalet-ZC integration
=====================

Chalet-ZC is hardened as one block, ``chalet_zc``, that chip integration
places once in each of the GPU's eight memory partitions. It holds four
hardened engines (``czc_engine``) above and below a spine band, one clock
domain on ``clk`` at 889 ps, and a synchronous reset. Tiles enter on the
west edge, sectors leave on the east edge, the clock and reset pins sit
at the middle of the south edge, and the scan pins at its two ends. The ports and their behaviour
are given in the interface document (Chalet-ZC interface, Top-level
ports).

The block is signed off at commit cd57f22: one ``make signoff`` from a
fresh clone with an empty build folder gave SIGNOFF PASS at ``czc_engine``
(run e14) and at ``chalet_zc`` (run t25c), and every own check passed
(record *The clean run of cd57f22 (e14 and t25c), and ECO trials t20e and
e14e*). The hand-off views are those that run wrote with ``make views``.
The first table at the end (Signed-off figures) gives that run's figures;
the table after it keeps release 1.0's figures and open items as they were
recorded, and the sections below still quote some of them.

Outline and pins
================

The die is 444.000 x 341.010 um, with the engines in the four corners
and the 60.2 um spine band between them (Chalet-ZC specification,
Floorplan). Signals route on M2 to M7, and M8 and M9 carry power only.
The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 20 24

   * - Side
     - Layer
     - Ports
     - Span (um)
     - Order
   * - west
     - M6
     - ``in_valid``, ``in_ready``, ``in_cfg``, ``in_last`` (4 each),
       ``in_data`` (1024), ``in_addr`` (192)
     - y 91.66 to 249.36
     - streams 0, 1, 3, 2 from north to south, each stream's 308 pins
       together
   * - east
     - M6
     - ``out_valid`` (4), ``out_data`` (1024), ``out_addr`` (192),
       ``out_sector``, ``out_size`` (8 each), ``out_ready``
     - y 91.41 to 249.62
     - lanes 0, 1, 3, 2 from north to south, each lane's 309 pins
       together, ``out_ready`` at y 170.51
   * - south
     - M7
     - ``clk``
     - x 221.97
     - on the die's centre line
   * - south
     - M5
     - ``rst_n``, ``scan_en``
     - x 221.87, 222.16
     - beside ``clk``
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits 0 to 7, 16 to 23, 32, 33
     - x 0.54 to 19.31
     - each ``scan_in`` bit followed by its ``scan_out`` bit, in bit order
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits 8 to 15, 24 to 31, 34, 35
     - x 424.67 to 443.44
     - as at the west end

West and east pins are on a 0.128 um pitch, centred on the band's centre
line (y 170.51 um), so streams 0 and 1 and lanes 0 and 1 are north of it.
``VDD`` and ``VSS`` are pins on M9 at the bump sites (see Power). The
figures are those of run t10, and ``chalet_zc.lef`` of the views is the
reference.

Clock
=====

``clk`` enters on M7 at the middle of the south edge. The H-tree runs on
M7 north through the channel between the two south engines to the band's
centre line, then on M6 along the band in both directions to the x of
each engine's ``clk`` pin, with M7 stubs north and south to those pins.
A buffer at each end of the bar drives that column's stubs and a spine
tap beside them. Each stub ends in a leaf buffer in the band at its
engine's ``clk`` pin, and each spine tap's tree reaches the spine
registers on its side of the band, with the side's clock gates on a branch
of their own. Each engine has its own balanced tree behind its pin
(Chalet-ZC specification, Clocking).

================  =====  ========  ========  ========  ===========
segment           layer  x (um)    y from    y to      length (um)
================  =====  ========  ========  ========  ===========
trunk             M7     221.968   0.400     170.512   170.1
bar, west         M6     117.968   170.512   170.512   104.0
bar, east         M6     326.096   170.512   170.512   104.1
stubs, west       M7     117.968   140.304   200.706   30.2 each
stubs, east       M7     326.096   140.304   200.706   30.2 each
================  =====  ========  ========  ========  ===========

The chip sees one clock sink with a long insertion behind it. The Liberty
views give it as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``, and the figures table gives the register arrivals behind the
pin. The chip's tree must be balanced so that its registers on the west
and east interfaces are clocked at the mean arrival of the block's own
registers, because the port budgets below count from that mean. A chip
that clocks its registers at the ``clk`` pin instead loses the whole
insertion from those budgets.

Port budgets at the die edge
============================

Every functional port is registered beside its edge, and the scan ports
run to the first and last flops of their chains. The budgets are set as input and output delays against the block's mean
register clock arrival. In the SDC of each mode the register nearest that
mean is named as the reference pin of every delay. Maximum delays are
judged at SS and minimum delays at FF, each with 5% OCV and the clock
uncertainty of 27 ps (setup) and 8 ps (hold).

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Ports
     - Edge
     - Mode func, max / min (ps)
     - Mode shift, max / min (ps)
   * - ``in_valid``, ``in_cfg``, ``in_last``, ``in_data``, ``in_addr``
       (inputs)
     - west
     - 445 / 0
     - 3000 / 0
   * - ``in_ready`` (output)
     - west
     - 445 / 0
     - 3000 / 0
   * - ``out_ready`` (input)
     - east
     - 355 / 0
     - 3000 / 0
   * - ``out_valid``, ``out_data``, ``out_addr``, ``out_sector``,
       ``out_size`` (outputs)
     - east
     - 355 / 0
     - 3000 / 0
   * - ``rst_n`` (input)
     - south
     - 445 / 0
     - 3000 / 0
   * - ``scan_in`` (input), ``scan_out`` (output)
     - south
     - 445 / 0
     - 3000 / 0
   * - ``scan_en`` (input)
     - south
     - held at 0
     - held at 1

The west and east figures are the customer's targets (the L2 crossbar is
far, the write queue is adjacent). The south pins take the west figure.
In mode shift every port has 3 ns outside the block. A minimum of 0
means that the chip must hold each input until the block's mean arrival,
and that each output may change from that mean on.

Inside the block, each engine's ports have budgets of their own, counted
from the engine's mean register arrival (Chalet-ZC specification, Engine
port budgets). ``make port-budget`` times every engine pin at the top with
the engines' Liberty views at SS and FF and the top's SPEF, and holds it
to the engine's budgets in both modes. Its result is in the figures table.

Power
=====

The supplies are ``VDD`` and ``VSS``, reached from 130 bumps each. The
bumps are 16 um across on a lattice of 34.2 x 34.1 um per rail, with
``VSS`` offset by half a step in both axes, and every SRAM pair and every
metadata SRAM has a bump of each rail over it (Chalet-ZC specification,
Power). The bump map of a run is ``bumps.csv`` in the top's build folder.
The top's grid has M8 and M9 straps, and sign-off feeds it from 630
points a net on the M9 straps under the bump pads.

The static drop limit of 3% of the supply is counted from the bumps to
the cells, so the package and the chip's network above the bumps are the
chip's own. It is shared between the levels, because their drops add:

=================================  =========
level                              share
=================================  =========
engine, from its M5 supply pins    0.5%
top, from the bumps to the engine  2.5%
pins and the spine's cells
=================================  =========

Reset
=====

``rst_n`` is synchronous and active low, so ``clk`` must run during
reset. A low level sampled at one rising edge is a full reset of the whole
block, and it drops every tile and sector in flight. ``rst_n`` is
registered at the pin, the engines get it two stages later, and the spine
stays in reset one cycle after the engines leave it (Chalet-ZC
specification, Reset). In the table, edge *a* is the first rising edge
that samples ``rst_n`` low and edge *b* the first that samples it high
again.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During reset
     - Right after reset
   * - ``in_ready``
     - low from edge *a*
     - high from edge *b* + 3, so the first beat can be taken at edge
       *b* + 4
   * - ``in_valid``, ``in_cfg``, ``in_last``, ``in_data``, ``in_addr``
     - ignored, since ``in_ready`` is low. A beat taken at edge *a* is
       dropped with everything else in flight.
     - Framing starts from zero, and a fragment that ends in ``in_last``
       is dropped as a short frame (Chalet-ZC specification, Tile
       framing). The configuration registers hold their reset values
       (``cfg_enable`` 1, ``cfg_max_sectors`` 3).
   * - ``out_valid``
     - may still be high until edge *a* + 1, and is low from then on,
       with ``out_ready`` low too
     - low until a tile accepted after the reset has its first sector
       ready
   * - ``out_data``, ``out_addr``, ``out_sector``, ``out_size``
     - undefined
     - undefined while ``out_valid`` is low
   * - ``out_ready``
     - ignored
     - sampled as usual
   * - ``scan_out`` in mode func
     - the last flop of each chain, with no meaning
     - the same

A sector shown in the cycle after edge *a* can still be transferred at
edge *a* + 1, so the memory controller can receive part of a tile that
the reset then cuts short. It tells the tiles apart by ``out_addr``.

Scan
====

Every flop of both levels is an ``SDFHx1`` scan flop (or a larger size).
The chains are stitched by location after the clock tree, and no chain
crosses between the levels, so there is no lockup latch. Each chain runs
from its own ``scan_in`` bit to its own ``scan_out`` bit. Clock gates take
``scan_en`` on their test enable, so every register is clocked in mode
shift. ``SDFHx1`` has only an inverted output, so a chain inverts once for
each flop and a chain of odd length inverts its data end to end.

==========  ===========================  ======  ==================
owner       ``scan_in``, ``scan_out``    chains  flops a chain
==========  ===========================  ======  ==================
engine *e*  bits 8\ *e* + 7 to 8\ *e*    8       1,226 or 1,227 (run e9)
spine       bits 35 to 32                4       2,809 or 2,810 (t13)
==========  ===========================  ======  ==================

All 36 chains shift together with ``scan_en`` at 1, at up to 100 MHz
(mode shift, 10 ns). A load of the longest chain takes 2,810 cycles, which
is 28.1 us at 100 MHz. ``make engine-scan-shift`` and
``make top-scan-shift`` shift a pattern through every chain of the final
netlists.

Hand-off views
==============

``make views`` builds every view from the final databases, with no step
by hand, and fails if any view is missing or empty. It runs
``make engine-views`` (folder ``build/czc_engine/views/``) and
``make top-views`` (folder ``build/chalet_zc/views/``), and ``make signoff``
runs it first.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - View
     - czc_engine
     - chalet_zc
     - Corners
   * - LEF abstract
     - ``czc_engine.lef``
     - ``chalet_zc.lef``
     - any
   * - Liberty
     - ``czc_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``chalet_zc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - ``czc_engine.v``
     - ``chalet_zc.v``, with the engines as cells
     - any
   * - SPEF
     - ``czc_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``chalet_zc_SS.spef``, ``_TT.spef``, ``_FF.spef``, the top's nets
       only
     - one extraction for all three
   * - SDC
     - ``czc_engine_func.sdc``, ``czc_engine_shift.sdc``
     - ``chalet_zc_func.sdc``, ``chalet_zc_shift.sdc``
     - SS and FF
   * - GDS
     - ``czc_engine.gds``
     - ``chalet_zc.gds``, with the engines merged
     - any

* Each Liberty view is written by ``write_timing_model`` in an OpenROAD
  session that loads only its own corner. With several corners loaded,
  the fast view would get the slow clock-to-output and hide hold misses
  at the next level.
* The Liberty views are of mode func, from its SDC with no driving cell on
  ``clk``, because the model would otherwise count that cell's delay into
  every arc. The engine's SDC leaves the driver out when ``CZC_VIEW_SDC``
  is set, and the top's session reads a copy of its SDC with the driver
  on the data inputs only.
* The top's Liberty times the engines by their own Liberty views of the
  same corner, as the top's sign-off does. It therefore holds nothing of
  the difference between the top's sign-off and flat timing over both
  levels (figures table).
* ASAP7 has one set of extraction rules, so the flow extracts one RC
  corner. The same SPEF serves SS, TT and FF under three names. For flat
  timing, each engine's SPEF is read under its instance
  (``read_spef -path u_engine0``) beside the top's.
* The SDC views are written by ``write_sdc`` from the committed SDC of
  each mode, as signed off, with the reference register of the port
  budgets named and ``clk`` keeping its driver.
* ``chalet_zc.gds`` is the top's ``6_final.gds``. The target checks that
  it places the routed engine cell four times. The fakeram SRAMs stay
  empty cells, since the kit has no layout for them.

Estimates
=========

The fakeram SRAMs have only a typical view, which serves every corner
with a 10% derate on its delays and checks. The following figures rest on
it and are estimates:

* every slack on a path into or out of an SRAM, and the engine's SRAM
  clock lead, which is set against the SRAMs' 50 ps input hold;
* the engine's and the top's power, in which each SRAM counts at the
  customer's estimate (6 mW a 64x256, 3 mW a 128x64);
* both levels' static drop, which follows from that power.

The Liberty views hold no SRAM arc, because every engine port is
registered.

Signed-off figures
==================

From runs e14 and t25c of commit cd57f22 (the clean run above), by
``signoff`` and by ``make flat-timing``, which reads both final netlists
with each engine's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 34 16

   * - Figure
     - Limit
     - Measured
     - Run
   * - Top setup at SS; hold at SS, TT and FF
     - 0
     - +4.8 ps; +13.1, +7.1, +3.1 ps
     - t25c
   * - Engine setup at SS; hold at FF
     - 0
     - +6.2 ps; +3.1 ps
     - e14
   * - Flat timing: setup at SS; hold at SS and FF (func and shift)
     - 0
     - +4.8 ps; +9.0 and +3.1 ps
     - e14, t25c
   * - Flat timing: insertion, skew, tap spread at SS
     - 590, 100, 15 ps
     - 532.5, 62.7, 12.9 ps
     - e14, t25c
   * - Taps at SS (spine taps and engine ``clk`` pins)
     -
     - 181.3 to 194.2 ps; at FF 97.4 to 106.5 ps
     - t25c
   * - Engine register insertion behind its ``clk`` pin, SS and FF
     -
     - 293.1 to 349.6 ps, mean 313.2; 145.8 to 190.3 ps, mean 161.2
     - e14
   * - Engine pin budgets at the top (``make port-budget``)
     - inside every budget
     - 66 of 66 figures inside
     - e14, t25c
   * - Static IR drop, engine plus top
     - 3%
     - 0.256% plus 1.714% = 1.970%
     - e14, t25c

Figures and open items of release 1.0
=====================================

The figures come from runs e9 (engine) and t13 (top) of release 1.0, whose
views were built by ``make views`` inside the release run (record
*Release 1.0 run, e9 and t13*). The port budget and flat timing figures
come from ``make port-budget`` and ``make flat-timing`` in the same run.
No chip level tool has read the views yet.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 8 8

   * - Figure
     - Limit
     - Measured
     - Run
     - Status
   * - Flat timing over both levels: insertion, skew, tap spread at SS
     - 590, 100, 15 ps
     - 611.4, 118.7, 45.6 ps (FF 346.8, 87.4, 33.2 ps)
     - e9, t13
     - open
   * - Engine taps at SS and FF (from the ``clk`` pin)
     -
     - 202.8 to 234.2 ps; 111.6 to 134.9 ps (the east engines later)
     - t13
     -
   * - Engine register insertion behind its ``clk`` pin, SS and FF
     -
     - 295.4 to 356.6 ps, mean 316.0; 149.7 to 195.0 ps, mean 163.1
     - e9
     -
   * - Flat timing: setup at SS, hold at SS and FF
     - 0
     - -55.2 ps (``out_data``), -50.8 ps into an engine's first scan
       flop in mode func; -35.9 and -29.8 ps (engine sector outputs into
       the spine, the spine sector register into the packed sector
       register)
     - e9, t13
     - open
   * - Top setup at SS, output setup at SS, hold at FF
     - 0
     - -17.4 ps (5 endpoints, ``scan_in`` in mode func); -55.2 ps (647,
       ``out_data``); -29.8 ps (403)
     - t13
     - open
   * - Top port register skew at SS; clock pin slew at TT
     - 44.45 ps; 60 ps
     - 58.9 ps (140 registers); 164.8 ps on 6 pins
     - t13
     - open
   * - Top slew at SS
     - 0.32 ns
     - 0.417 ns, 21 pins
     - t13
     - open
   * - Top DRC, LVS
     - none
     - no judged marker; LVS passes
     - t13
     - met
   * - Static drop, engine; top; both levels
     - 0.5%; 2.5%; 3%
     - 0.227%; 1.711%; 1.937% (estimates)
     - e9, t13
     - met
   * - Engine setup at SS, hold at FF, clock pin slew at TT
     - 0; 0; 60 ps
     - -16.6 ps (11 endpoints); -2.3 ps (7); 105.8 ps (3 pins)
     - e9
     - open
   * - Engine compare against the RTL
     - every item
     - passes
     - e9
     - met
   * - Engine sign-off, which the top's levels check needs
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - e9
     - open
   * - Engine pin budgets at the top (``make port-budget``)
     - inside every budget
     - 25 of 66 figures outside: ``sector_stall`` up to 285.2 ps against
       180 at SS; scan pins up to 742.3 ps against 700 in mode func;
       inputs down to 25.6 ps against 40 at FF; outputs down to -80.4 ps
       against 0 at FF
     - e9, t13
     - open

Notes on the rows above:

* The port budget rows are misses against the engines' budgets, not
  negative slack by themselves. The hold side at FF shows up as slack in
  flat timing (-29.8 ps on the sector paths).
* The top's east outputs miss because the east slots and their selects
  sit in the middle of the band in t13. Run t14 fences them into the east
  port block (record *East port block and east clock branch*).
* The east engines' taps arrive 31 ps after the west ones in t13, because
  the east column also drives the east gate branch's root, 44 um from its
  tap. Run t14 holds the root beside its tap.
* The release run has no ECO stage at either level, so the last hold
  misses stand as routed. The signed-off build (cd57f22) has none either;
  its swap stage took the last misses without a new route.
