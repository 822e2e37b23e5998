=====================
Chalet-ZC integration
=====================

Chalet-ZC is hardened as one block, ``chalet_zc``, that chip integration
places once in each of the GPU's eight memory partitions. It holds four
hardened engines (``czc_engine``) above and below a spine band, one clock
domain on ``clk`` at 889 ps, and a synchronous reset. Tiles enter on the
west edge, sectors leave on the east edge, and the clock, reset and scan
pins sit at the middle of the south edge. The ports and their behaviour
are given in the interface document (Chalet-ZC interface, Top-level
ports).

The block is not signed off. The figures that decide how far each open
item is from its limit are kept in one table at the end (Figures and open
items), and the sections below refer to it rather than repeat them.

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
     - ``rst_n``, ``scan_en``, ``scan_in`` (36), ``scan_out`` (36)
     - x 216.68 to 227.34
     - ``scan_in`` west of ``clk``, ``scan_out`` east of it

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
tap beside them, and each spine tap's tree reaches the spine registers on
its side of the band. Each engine has its own balanced
tree behind its pin (Chalet-ZC specification, Clocking).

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
engine *e*  bits 8\ *e* + 7 to 8\ *e*    8       1,224 (run e6)
spine       bits 35 to 32                4       2,838 or 2,839 (t10)
==========  ===========================  ======  ==================

All 36 chains shift together with ``scan_en`` at 1, at up to 100 MHz
(mode shift, 10 ns). A load of the longest chain takes 2,839 cycles, which
is 28.4 us at 100 MHz. ``make engine-scan-shift`` and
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

Figures and open items
======================

The figures come from runs e6 (engine) and t10 (top). The views were
built on copies of those runs (``make engine-views`` and
``make top-views``), and the budget check ran on them
(``make port-budget``). The insertion figures from an ideal ``clk`` pin
were read on t10 in an STA session of its own with the views'
constraints. ``make signoff`` has not been run in one go, and no chip
level tool has read the views yet.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 8 8

   * - Figure
     - Limit
     - Measured
     - Run
     - Status
   * - Insertion from an ideal ``clk`` pin at SS, late (engine taps;
       spine registers least, mean, most)
     - 590 ps at any flop
     - 129.5 to 136.4 ps; 455.5, 524.8, 610.9 ps
     - t10
     - open
   * - Insertion from an ideal ``clk`` pin at FF, early (same order)
     -
     - 96.0 to 101.9 ps; 278.5, 317.0, 368.4 ps
     - t10
     -
   * - Engine register insertion behind its ``clk`` pin (SS late, FF
       early)
     -
     - 282.8 to 348.6 ps, mean 303.3; 139.4 to 189.2 ps, mean 155.7
     - e6
     -
   * - ``chalet_zc`` Liberty, ``clk`` min and max clock tree path (rise,
       no derate)
     -
     - SS 121.4 and 581.8 ps, TT 108.8 and 467.7 ps, FF 101.1 and
       403.3 ps
     - t10
     -
   * - Flat timing over both levels: insertion, skew, tap spread at SS
     - 590, 100, 15 ps
     - 641.4, 223.4, 39.1 ps
     - e6, t10
     - open
   * - Flat timing: setup at SS, hold at SS and FF
     - 0
     - -146.7 ps (``stall_west``); -90.0 and -86.0 ps (``in_data``)
     - e6, t10
     - open
   * - Top setup at SS, hold at FF
     - 0
     - -160.6 ps (1,253 endpoints, ``out_ready``); -13.2 ps (294)
     - t10
     - open
   * - Top port register skew at SS; clock pin slew at TT
     - 44.45 ps; 60 ps
     - 80.2 ps (133 of 2,603 registers); 83.6 ps (11 pins)
     - t10
     - open
   * - Top slew at SS
     - 0.32 ns
     - 0.357 ns, 10 pins
     - t10
     - open
   * - Top DRC
     - none
     - 1,550 M6.W.2 markers at the grid's M5 to M8 via stacks
     - t10
     - open
   * - Static drop, engine
     - 0.5%
     - 0.227% (estimate)
     - e6
     - met
   * - Static drop, top (VDD, VSS); both levels
     - 2.5%; 3%
     - 30.8%, 28.9% (estimate, two rails at the band's edges); 31.0%
     - t10
     - open
   * - Engine setup at SS, hold at FF, slew at SS
     - 0; 0; 0.32 ns
     - -27.4 ps (32 endpoints); -5.1 ps (1); 0.367 ns (5 pins)
     - e6
     - open
   * - Engine compare against the RTL
     - all points proved
     - 4,445 points left to random runs
     - e6
     - open
   * - Engine sign-off, which the top's levels check needs
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - e6
     - open
   * - Engine inputs at SS, arrival after the engine's mean (functional
       ports; ``scan_in`` in mode func)
     - 180 ps; 700 ps
     - 282.4 ps (``u_engine0/rst_n``), 46 of 1,244 pins over; 802.8 ps,
       27 of 32 over
     - e6, t10
     - open
   * - Engine outputs at SS, time left to the spine register
       (functional ports; ``scan_out`` in mode func)
     - 220 ps; 700 ps
     - 308.1 ps (``u_engine2/sector_data[134]``), 142 of 1,248 pins
       over; 663.7 ps
     - e6, t10
     - open
   * - Engine outputs at FF, spine hold requirement before the engine's
       mean (mode func; ``tile_credit`` in mode shift)
     - at least 0
     - -104.7 ps (``u_engine3/sector_data[249]``), 1,187 of 1,248 pins
       under; -74.7 ps, 12 of 12 under
     - e6, t10
     - open
   * - Engine inputs at FF, arrival after the engine's mean (functional;
       ``scan_in`` in mode shift)
     - at least 40 ps; at least 60 ps
     - 60.1 ps; 109.2 ps
     - e6, t10
     - met
   * - Engine scan ports in mode shift (``scan_in``, ``scan_out``)
     - 4000 ps
     - 3331.9 ps, 3244.6 ps
     - e6, t10
     - met

Notes on the rows above:

* The port budget rows are misses against the engines' budgets, not
  negative slack. Timed against the engines' Liberty views, the path out
  of ``u_engine2/sector_data[134]`` has 404.7 ps of setup slack at SS,
  and the one out of ``u_engine0/sector_size[0]`` (budget figure
  -81.8 ps) has 37.7 ps of hold slack at FF, because each engine does
  better than its budget. The budgets bind once an engine is rebuilt to
  them alone.
* The input misses at SS and the output misses at FF come from the
  spine's registers clocking after the engines' mean. The spine's tree
  below its tap takes about 390 ps at SS, the cause of the insertion and
  skew rows too. ``rst_n`` also crosses to all four engines from one
  register. The output misses at SS are delay cells from hold repair on
  the sector paths (one ``HB4xp67`` of 248.8 ps on the worst).
* In mode shift the engine's sector outputs reach no spine register,
  because ``scan_en`` selects the chain input of every scan flop, and
  ``scan_en`` is held constant in both modes. The check notes both and
  judges neither.
* The top's static drop comes from the supply rails at the band's edges,
  which reach the M5 stripes by 9 vias against 83 on the next rail. The
  grid stage alone, run again on t10 with the engines' halo at 0.3 um,
  gave those rails 83 vias, and its DRC and the rest of the flow were not
  run.
* The top's ``out_ready`` path is formed within the cycle by the frozen
  RTL, so the flow cannot remove it, and the top has no ECO stage.
* Flat timing's hold and tap spread differ from the top's own reports for
  reasons not analysed.
