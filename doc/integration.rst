=====================
Chalet-ZC integration
=====================

Chalet-ZC is hardened as one block, ``chalet_zc``, that chip integration
places once in each of the GPU's eight memory partitions. It holds four
hardened engines (``czc_engine``) above and below a spine band, one clock
domain on ``clk`` at 889 ps, and a synchronous reset. Tiles enter on the
west edge and sectors leave on the east edge. The clock, reset and scan
enable pins sit at the middle of the south edge, and the scan chain pins
at its two ends. The ports and their behaviour are given in the interface
document (Chalet-ZC interface, Top-level ports).

Every figure in these notes comes from the release run of release 1.1,
one ``make signoff`` in a clone of commit 1c2a4ce that built both levels
from synthesis (record *Release 1.1 run, e16 and t27*). Its engine is run
e16 and its top is run t27, and the hand-off views are those that it
wrote with ``make views``. Settings, budgets and port delays are those of
commit 1c2a4ce. Both levels sign off (see Sign-off).

Outline and pins
================

The die of t27 is 444.000 x 341.010 um, with the engines in the four
corners and the 60.210 um spine band between them (Chalet-ZC specification,
Floorplan). Signals route on M2 to M7, and M8 and M9 carry power only. The
north edge has no pins. The table is read from ``chalet_zc.lef`` of the
views, and it agrees with the pin stage's report of t27.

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
     - y 91.664 to 249.360
     - streams 0, 1, 3, 2 from north to south, each stream's 308 pins
       together
   * - east
     - M6
     - ``out_valid`` (4), ``out_data`` (1024), ``out_addr`` (192),
       ``out_sector``, ``out_size`` (8 each)
     - y 91.408 to 249.616
     - lanes 0, 1, 3, 2 from north to south, each lane's 309 pins
       together
   * - east
     - M6
     - ``out_ready``
     - y 170.512
     - on the band's centre line
   * - south
     - M7
     - ``clk``
     - x 221.968
     - at the foot of the H-tree's trunk
   * - south
     - M5
     - ``rst_n``, ``scan_en``
     - x 221.868, 222.156
     - beside ``clk``
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits 0 to 7, 16 to 23, 32, 33
     - x 0.540 to 19.308
     - each ``scan_in`` bit followed by its ``scan_out`` bit, in bit order
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits 8 to 15, 24 to 31, 34, 35
     - x 424.668 to 443.436
     - as at the west end

West and east pins are on a 0.128 um pitch, centred on the band's centre
line (y 170.512 um), so streams 0 and 1 and lanes 0 and 1 are north of it.
The scan pins are on a 0.528 um pitch.

``VDD`` and ``VSS`` are pins on M9 at the bump sites, 210 shapes each (see
Power).

Engine abstract and budgets
===========================

The engine abstract of e16 (``czc_engine.lef``) is 196.128 x 140.400 um.
Every signal pin is on its south edge, which faces the spine, and the
supply pins are its M5 straps. The north engines are placed
R0 and the south ones MX, so the pins of all four face the band.

Positions are the pin centres from the engine's west edge, as placed in
the engine's own frame. Mirroring the south engines keeps their x.

=========================  =====  =====  ======================
pins                       count  layer  x (um)
=========================  =====  =====  ======================
``tile_*``                 312    M5     0.156 to 95.244
``scan_in``                8      M5     95.772 to 97.500
``scan_en``, ``rst_n``     2      M5     97.692, 97.884
``clk``                    1      M5     98.076
``scan_out``               8      M5     98.268 to 99.996
``sector_*``               310    M5     100.476 to 195.996
``VDD``, ``VSS``           90     M5     straps across the block, each
=========================  =====  =====  ======================

The ``tile_*`` and ``sector_*`` pins are on a pitch of at least 0.240 um
and the scan, reset and clock pins on 0.192 um.

Each engine port has a budget counted from the engine's mean register
clock arrival, in ps, with the maximum judged at SS and the minimum at FF
(Chalet-ZC specification, Engine port budgets). These are the budgets of
the engine's sign-off configuration and its SDC.

==================================================  ==========  ==========
ports and mode                                      input       output
==================================================  ==========  ==========
``tile_*``, ``sector_*``, ``rst_n``, both modes     40 to 180   0 to 220
``scan_in``, ``scan_out`` in mode func              40 to 700   0 to 700
``scan_in``, ``scan_out`` in mode shift             60 to 4000  0 to 4000
==================================================  ==========  ==========

The budgets assume the engine's own register insertion behind its ``clk``
pin, which the engine's final stage writes to its clock report
(``reports/6_final_clock.rpt``). The top's settings
``TOP_ENGINE_INSERTION_SS`` and ``TOP_ENGINE_INSERTION_FF`` are read from
that report as least, mean and most, and the top's tree and tap report
take the mean as the engine's latency behind each tap.

==============================  ===============  ===============
figure (e16)                    SS, late (ps)    FF, early (ps)
==============================  ===============  ===============
register insertion, least       292.8            145.7
register insertion, mean        313.2            161.2
register insertion, most        350.0            190.6
SRAM clock lead over the mean   63.0 to 85.0     26.9 to 41.0
==============================  ===============  ===============

Top run t27 was built with ``TOP_ENGINE_INSERTION_SS`` = ``292.8 313.2
350.0`` and ``TOP_ENGINE_INSERTION_FF`` = ``145.7 161.2 190.6``, as its
command lines show. The SDC views of e16 name the budgets' reference
register, which is the one nearest the mean arrival:
``u_window_pack/place_bits[304]$_DFF_P_/CLK`` in mode func and
``u_residual/plane_head[1]$_SDFFE_PN0P_/CLK`` in mode shift.

``make port-budget`` times every engine pin at the top with the engines'
Liberty views of e16 at SS and FF and the SPEF of t27, counts each figure
from the engine's tap plus its mean insertion, and holds it to the
budgets above in both modes. All 66 of its figures are inside. The table
gives the worst pin of the four engines for each budget, in ps.

===================================  =================  =================
budget                               mode func          mode shift
===================================  =================  =================
input, at most 180 at SS             163.1              163.1
input, at least 40 at FF             41.6               41.6
output, at most 220 at SS            218.7              202.8
output, at least 0 at FF             12.4               22.6
``scan_in``, at most 700 or 4000     651.9              3205.3
``scan_in``, at least 40 or 60       77.6               76.9
``scan_out``, at most 700 or 4000    679.3              3235.9
``scan_out``, at least 0             85.2               86.0
===================================  =================  =================

The closest are ``sector_data[207]`` of ``u_engine2`` at SS, 1.3 ps
inside its 220 ps, and ``tile_data[210]`` of ``u_engine2`` at FF, 1.6 ps
over its 40 ps.

Clock
=====

``clk`` enters on M7 at the middle of the south edge. The H-tree runs on
M7 north through the channel between the two south engines to the band's
centre line, then on M6 along the band in both directions to the x of
each engine's ``clk`` pin, with M7 stubs north and south to those pins
(Chalet-ZC specification, Clocking). Two scripts build it:

* ``flow/chalet_zc/htree.py`` at the floorplan finds the engine ``clk``
  pins, lays the segments on tracks, reserves a 0.64 um corridor along
  them and writes the segments and taps for the later stage, with the
  report ``htree.txt``.
* ``flow/chalet_zc/htree_build.tcl`` after scan stitching places the root
  buffer where the trunk meets the bar, a column buffer at each end of the
  bar with the spine tap buffer beside it, and a leaf buffer in the band
  at each engine ``clk`` pin. It splits the spine's sinks between the two
  spine taps.

Each spine tap's tree reaches the spine registers on its side of the band,
with the side's clock gates on a branch of their own, and each engine has
its own balanced tree behind its pin. The segments of t27:

================  =====  ================  ================  ===========
segment           layer  from (um)         to (um)           length (um)
================  =====  ================  ================  ===========
trunk             M7     221.968, 0.400    221.968, 170.512  170.112
bar, west         M6     117.968, 170.512  221.968, 170.512  104.000
bar, east         M6     221.968, 170.512  326.096, 170.512  104.128
stub, u_engine0   M7     117.968, 170.512  117.968, 200.706  30.194
stub, u_engine2   M7     117.968, 140.304  117.968, 170.512  30.208
stub, u_engine1   M7     326.096, 170.512  326.096, 200.706  30.194
stub, u_engine3   M7     326.096, 140.304  326.096, 170.512  30.208
================  =====  ================  ================  ===========

The tap report of the final stage (``reports/6_final_taps.rpt``) gives
the late arrival at SS and the early one at FF, from extracted
parasitics. An engine's tap is its ``clk`` pin, and a spine tap is the
output of a buffer on a column net.

==================  ========  ========  =========  =======  =======  =========
tap                 x (um)    y (um)    wire (um)  SS (ps)  FF (ps)  slew, SS
==================  ========  ========  =========  =======  =======  =========
u_engine0           117.948   200.706   306.9      182.1    98.8     8.1
u_engine1           326.076   200.706   305.2      187.9    103.6    8.2
u_engine2           117.948   140.304   306.9      181.8    98.5     8.0
u_engine3           326.076   140.304   305.2      187.8    103.6    8.1
spine_west          118.136   171.585   277.6      181.0    97.2     10.1
spine_west_gates    118.026   171.855   277.9      187.6    101.0    13.3
spine_east          326.252   171.585   275.9      186.1    102.0    7.8
spine_east_gates    326.142   171.855   276.2      193.9    106.3    13.2
==================  ========  ========  =========  =======  =======  =========

The wire is counted along the tree from the ``clk`` pin, between pin
centres. The gate taps are the roots of each side's clock gate branch.

The same report sums each engine tap and e16's insertion for the engine
registers, and reads the spine registers directly:

==============================  ======================  ======================
figure (t27)                    SS (ps)                 FF (ps)
==============================  ======================  ======================
tap spread (limit 15)           12.9                    9.2
spine registers, mean (range)   495.8 (472.6 to 537.8)  261.9 (246.2 to 295.8)
engine registers, mean (range)  498.1 (474.6 to 537.9)  262.4 (244.2 to 294.2)
spine mean less engine mean     -2.3                    -0.5
skew, both levels (limit 100)   65.3                    51.6
largest insertion (limit 590)   537.9                   295.8
==============================  ======================  ======================

Three of the top's 11,271 clock pins have 40 ps of slew or more at SS,
at most 43.8 ps (``g_stream[2].u_ingress.skid_tail[282]``, 34.3 ps at
FF); sign-off's clock slew limit is 60 ps at TT. The spine's hold and
budget buffers are 4,845 cells of 391.2 um2, 5.07% of its 7,709.5 um2 of
cells.

The chip sees one clock sink with a long insertion behind it. The Liberty
views give it as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``, and the flat run below gives the register arrivals behind the
pin. The chip's tree must be balanced so that its registers on the west
and east interfaces are clocked at the mean arrival of the block's own
registers, because the port delays below count from that mean. A chip that
clocks its registers at the ``clk`` pin instead loses the whole insertion
from those budgets.

Port delays at the die edge
===========================

Every functional port is registered beside its edge, and the scan ports
run to the first and last flops of their chains. The top's SDC of each
mode sets its input and output delays against the block's mean register
clock arrival, with the register nearest that mean named as the reference
pin of every delay. In the SDC views of t27 that register is
``g_stream[1].u_ingress.stage_a[178]$_DFF_P_/CLK`` in mode func and
``g_stream[1].u_ingress.west_data[203]$_DFF_P_/CLK`` in mode shift.
Maximum delays are judged at SS and minimum delays at FF, each with 5% OCV
and the clock uncertainty of 27 ps (setup) and 8 ps (hold).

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

``scan_en`` is held constant in both modes (case analysis), so it is not
timed and has no budget. Mode func runs ``clk`` at 889 ps and mode shift at
10 ns. The west and east figures are the customer's targets (the L2
crossbar is far, the write queue is adjacent), and the south pins take the
west figure. A minimum of 0 means that the chip must hold each input until
the block's mean arrival, and that each output may change from that mean
on.

Flat timing
===========

``make flat-timing`` reads both final netlists with the top's SPEF and
each engine's SPEF under its instance, in one session for each mode and
corner, and writes ``build/checks/flat_timing/MODE_CORNER.log``. Setup is
judged at SS and hold at SS and FF. The clock figures are taken at every
flop of both levels, late at SS and early at FF, and the tap spread is
taken over the engine ``clk`` pins and the spine taps.

Figures of e16 and t27, in ps:

============================  ==========  ==========  ==========  ==========
figure                        func, SS    func, FF    shift, SS   shift, FF
============================  ==========  ==========  ==========  ==========
setup WNS                     +6.9        (+148.6)    +6489.3     (+6704.6)
hold WNS                      +9.0        +2.8        +9.0        +2.8
setup into the engines        +26.2       --          +6582.2     --
setup out of the engines      +74.8       --          +6630.8     --
hold into the engines         +90.7       +26.3       +90.7       +26.3
hold out of the engines       +118.2      +57.0       +118.2      +57.0
clock insertion (limit 590)   537.8       295.8       537.8       295.8
clock skew (limit 100)        68.7        53.5        68.7        53.5
tap spread (limit 15)         12.9        9.2         12.9        9.2
spine flops, mean             495.8       261.9       495.8       261.9
engine flops, mean            492.6       260.5       492.6       260.5
items passed                  16 of 16    13 of 13    16 of 16    13 of 13
============================  ==========  ==========  ==========  ==========

Setup at FF is printed but not judged. The worst setup path into the
engines runs from ``scan_in[0]`` to the first flop of an engine 0 chain.
The worst hold path into them at FF runs from the spine's stream 2 stage
register to ``u_engine2/u_tile_in/port_data[252]``. The latest flop at SS
is in the spine (``u_egress.read_slot``) and the earliest in
``u_engine2``.

Power
=====

The supplies are ``VDD`` and ``VSS``. Each engine has M1 and M2 rails and
M5 straps, and its M5 straps are its supply pins. The SRAMs' M4 supply
bars are joined to the M5 straps above them. The top has M1 and M2 rails
and M5 straps outside the engines, and M8 and M9 straps over the whole
die, with via stacks from M8 down to its own M5 straps and to the
engines' M5 pins.

======  =====  =====================================  ==========  ==========
level   layer  use                                    width (um)  pitch (um)
======  =====  =====================================  ==========  ==========
engine  M1/M2  rails on every row                     0.018       row
engine  M5     straps across the block, supply pins   0.12        2.16
top     M1/M2  rails on every row                     0.018       row
top     M5     straps outside the engines             0.12        5.4
top     M8     straps, via stacks to M5 (6 cut rows)  1.6         5.4
top     M9     straps, bump pins                      1.6         10.8
======  =====  =====================================  ==========  ==========

The pitch is that of a VDD and VSS pair.

The bump map of t27 (``bumps.csv`` in the top's build folder) has 130
bumps of 16 um on each rail, on a lattice of 34.15 x 34.10 um with VSS
offset by half a step in both axes. Every SRAM pair and every metadata
SRAM of the four engines has a bump of each rail over it, and no bump
was moved off the lattice to reach one. No point of the die is more than
35.5 um from a VDD bump or 36.2 um from a VSS bump. Sign-off feeds each
net from 630 points on the M9 straps under its pads.

The static drop limit of 3% of the supply is counted from the bumps to the
cells, so the package and the chip's network above the bumps are the
chip's own. It is shared between the levels, because their drops add.

The drops below are from each level's sign-off (``ir`` check) and from
the sign-off step that adds them (``scripts/ir_total.py``). They are
estimates (see Estimates).

================================  =====  ========================
level                             limit  worst drop
================================  =====  ========================
engine, from its M5 pins (e16)    0.5%   0.256% (1.79 mV, VSS)
top, from the bumps (t27)         2.5%   1.714% (12.0 mV, VSS)
both levels                       3%     1.970%
================================  =====  ========================

The engine's worst drop is at a clock buffer (``clk_feed_25``, VSS; on
VDD 0.227% at its metadata SRAM), and the top's at a pin of
``u_engine2``. The top's drop is counted to the engine pins and the
spine's cells.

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
       (Chalet-ZC interface, Configuration registers), so from release
       1.3 a stream sends its tiles raw until its first configuration
       packet (Chalet-ZC specification, Configuration). To have tiles
       compressed, the sender must send that packet after every reset.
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

==========  ===========================  ======  ==========================
owner       ``scan_in``, ``scan_out``    chains  flops a chain
==========  ===========================  ======  ==========================
engine *e*  bits 8\ *e* + 7 to 8\ *e*    8       1,226 or 1,227 (e16)
spine       bits 35 to 32                4       2,810 or 2,811 (t27)
==========  ===========================  ======  ==========================

Chain 0 of each engine has 1,226 flops and spine chain 34 has 2,811, so
engine chains 1 to 7 and spine chain 34 invert their data end to end.

All 36 chains shift together with ``scan_en`` at 1, at up to 100 MHz
(mode shift, 10 ns). A load of the longest chain takes 2,811 cycles,
which is 28.1 us at 100 MHz. ``make engine-scan-shift`` shifts a pattern
through the engine's 8 chains on its final netlist. ``make top-scan-shift``
shifts all 36 chains from the top's pins, through the top's final netlist
with the engine's final netlist in each engine instance, and holds each
chain to the length and inversion of the two levels' chain reports.

Hand-off views
==============

``make views`` builds every view from the final databases, with no step
by hand, and fails if any view is missing or empty. It runs
``make engine-views`` (folder ``build/czc_engine/views/``), then
``make top-final`` and ``make top-views`` (folder
``build/chalet_zc/views/``), and ``make signoff`` runs the same targets.

The views of e16 and t27 are these files:

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - View
     - ``build/czc_engine/views/``
     - ``build/chalet_zc/views/``
     - Corner and mode
   * - LEF abstract
     - ``czc_engine.lef``
     - ``chalet_zc.lef``
     - any
   * - Liberty
     - ``czc_engine_SS.lib``, ``czc_engine_TT.lib``,
       ``czc_engine_FF.lib``
     - ``chalet_zc_SS.lib``, ``chalet_zc_TT.lib``, ``chalet_zc_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), each
       of mode func
   * - netlist
     - ``czc_engine.v``
     - ``chalet_zc.v``, with the engines as cells
     - any
   * - SPEF
     - ``czc_engine_SS.spef``, ``czc_engine_TT.spef``,
       ``czc_engine_FF.spef``
     - ``chalet_zc_SS.spef``, ``chalet_zc_TT.spef``,
       ``chalet_zc_FF.spef``, the top's nets only
     - one extraction under three names
   * - SDC
     - ``czc_engine_func.sdc``, ``czc_engine_shift.sdc``
     - ``chalet_zc_func.sdc``, ``chalet_zc_shift.sdc``
     - one file a mode, for SS and FF
   * - GDS
     - ``czc_engine.gds``
     - ``chalet_zc.gds``, with the engines merged
     - any

The views target of t27 found four placements of the routed engine cell
in the top's GDS.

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
  levels.
* ASAP7 has one set of extraction rules, so the flow extracts one RC
  corner. The same SPEF serves SS, TT and FF under three names. The top's
  SPEF holds the top's nets only, and for flat timing each engine's SPEF
  is read under its instance (``read_spef -path u_engine0``) after it.
* The SDC views are written by ``write_sdc`` from the committed SDC of
  each mode, at SS with the final SPEF, so the reference register of the
  port delays is named. Both levels' SDC views keep the driving cell on
  ``clk``.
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

Sign-off
========

The release run ended after 3 h 14 min with exit status 0, and
``signoff run --release`` passed at both levels on its results. The steps
of ``make signoff`` gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - engine sign-off
     - SIGNOFF PASS ``czc_engine`` (e16), 28 checks pass. Setup +6.9 ps
       at SS, hold +9.0, +5.9 and +3.1 ps at SS, TT and FF.
   * - engine scan shift
     - pass, 8 of 8 chains
   * - engine floorplan
     - pass, 24 of 24 items
   * - top sign-off
     - SIGNOFF PASS ``chalet_zc`` (t27), 30 checks pass. Setup +10.6 ps
       at SS, hold +13.4, +7.0 and +2.8 ps at SS, TT and FF.
   * - top scan shift
     - pass, 4 of 4 chains
   * - flat timing
     - pass, every item in all four sessions (see Flat timing)
   * - port budget
     - pass, 66 of 66 figures inside (see Engine abstract and budgets)
   * - cell mix
     - pass, hold buffers 2.97% of cell area (limit 10%), no SLVT cell
   * - top floorplan
     - pass, 11 of 11 items
   * - four-state reset
     - pass, 22 of 22 items
   * - total IR drop
     - pass, 1.970% against 3% (see Power)
