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

Every figure in these notes comes from the first build of release 1.2,
made by three ``make signoff`` invocations in one clone (record *Release
1.2 run, e18 and t33e*). Its engine is run e18 and its top is run t33e,
and the hand-off views are those that it wrote with ``make views``. The
release build, one ``make signoff`` of commit 841398a from an empty build
folder (runs e18c and t33c, record *Release 1.2 single run of 841398a,
e18c and t33c*), gave the same databases and views byte for byte, GDS and
SPEF apart from their dates, so the figures are its figures too. Settings,
budgets and port delays are those of commit 841398a, which are 7a719c9's.
Both levels sign off (see Sign-off).

Outline and pins
================

The die of t33e is 444.000 x 341.010 um, with the engines in the four
corners and the 60.210 um spine band between them (Chalet-ZC specification,
Floorplan). Signals route on M2 to M7, and M8 and M9 carry power only. The
north edge has no pins. The table is read from ``chalet_zc.lef`` of the
views, and it agrees with the pin stage's report of t33e.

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

The engine abstract of e18 (``czc_engine.lef``) is 196.128 x 140.400 um.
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
figure (e18)                    SS, late (ps)    FF, early (ps)
==============================  ===============  ===============
register insertion, least       290.7            145.4
register insertion, mean        305.2            156.1
register insertion, most        333.9            179.6
SRAM clock lead over the mean   61.1 to 91.1     25.3 to 41.2
==============================  ===============  ===============

Top run t33e was built with ``TOP_ENGINE_INSERTION_SS`` = ``290.7 305.2
333.9`` and ``TOP_ENGINE_INSERTION_FF`` = ``145.4 156.1 179.6``. The stage
logs do not show the command lines, and the content stamps of the tree
and final stages match a hash of these values. The SDC views of e18
name the budgets' reference register, which is the one nearest the mean
arrival: ``u_window_pack/word_data[122]$_DFF_P_/CLK`` in mode func and
``u_plane_stats/predict/gy[1]$_DFFE_PP_/CLK`` in mode shift.

``make port-budget`` times every engine pin at the top with the engines'
Liberty views of e18 at SS and FF and the SPEF of t33e, counts each figure
from the engine's tap plus its mean insertion, and holds it to the
budgets above in both modes. All 66 of its items pass, 64 of them budget
figures. The table gives the worst pin of the four engines for each
budget, in ps.

===================================  =================  =================
budget                               mode func          mode shift
===================================  =================  =================
input, at most 180 at SS             166.4              166.4
input, at least 40 at FF             45.1               45.1
output, at most 220 at SS            215.1              207.7
output, at least 0 at FF             0.0                14.6
``scan_in``, at most 700 or 4000     657.8              3201.0
``scan_in``, at least 40 or 60       81.4               76.6
``scan_out``, at most 700 or 4000    683.1              3249.9
``scan_out``, at least 0             81.7               86.5
===================================  =================  =================

The closest is ``sector_data[175]`` of ``u_engine2`` at FF, only 0.01 ps
over its 0 ps. Next come ``sector_data[243]`` of ``u_engine2`` at SS,
4.9 ps inside its 220 ps, and ``tile_data[230]`` of ``u_engine2`` at FF,
5.1 ps over its 40 ps.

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
its own balanced tree behind its pin. The segments of t33e:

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
u_engine0           117.948   200.706   306.9      182.5    99.0     8.1
u_engine1           326.076   200.706   305.2      189.4    104.7    8.2
u_engine2           117.948   140.304   306.9      182.2    98.8     8.0
u_engine3           326.076   140.304   305.2      189.0    104.3    8.2
spine_west          118.136   171.585   277.6      181.1    97.3     9.4
spine_west_gates    118.026   171.855   277.9      188.0    101.2    13.3
spine_east          326.252   171.585   275.9      187.9    103.1    8.8
spine_east_gates    326.142   171.855   276.2      195.2    107.2    13.2
==================  ========  ========  =========  =======  =======  =========

The wire is counted along the tree from the ``clk`` pin, between pin
centres. The gate taps are the roots of each side's clock gate branch.

The same report sums each engine tap and e18's insertion for the engine
registers, and reads the spine registers directly:

==============================  ======================  ======================
figure (t33e)                   SS (ps)                 FF (ps)
==============================  ======================  ======================
tap spread (limit 15)           14.1                    10.0
spine registers, mean (range)   487.5 (450.0 to 530.4)  257.9 (237.4 to 294.1)
engine registers, mean (range)  491.0 (472.9 to 523.3)  257.8 (244.2 to 284.3)
spine mean less engine mean     -3.5                    0.1
skew, both levels (limit 100)   80.4                    56.7
largest insertion (limit 590)   530.4                   294.1
==============================  ======================  ======================

The tap spread at SS is 0.9 ps inside its limit. Three of the top's
11,367 clock pins have 40 ps of slew or more at SS, at most 42.7 ps
(``g_stream[2].u_ingress.skid_tail[282]``, 32.3 ps at FF). Sign-off's
clock slew limit is 60 ps at TT. The spine's hold and budget buffers are
6,052 cells of 487.8 um2, 6.16% of its 7,924.1 um2 of cells.

``make top-htree-layers`` reads the top's final database and fails if a
shape of the tree lies below M6 more than 2 um from a pin. On t33e it
found none. The bar has 206.7 um of wire on M6, the trunk 170.1 um on M7
and each column about 55 um on M7, and the leaf nets stay on M3 to M5
beside the engine ``clk`` pins.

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
pin of every delay. In the SDC views of t33e that register is
``g_stream[2].u_ingress.skid_head[35]$_DFF_P_/CLK`` in mode func and
``g_stream[1].u_ingress.stage_b[182]$_DFF_P_/CLK`` in mode shift.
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

Figures of e18 and t33e, in ps:

============================  ==========  ==========  ==========  ==========
figure                        func, SS    func, FF    shift, SS   shift, FF
============================  ==========  ==========  ==========  ==========
setup WNS                     +4.6        (+142.1)    +6488.8     (+6698.1)
hold WNS                      +15.6       +3.0        +15.6       +3.0
setup into the engines        +48.4       --          +6604.4     --
setup out of the engines      +72.9       --          +6628.9     --
hold into the engines         +76.6       +21.5       +76.6       +21.5
hold out of the engines       +115.3      +52.7       +115.3      +52.7
clock insertion (limit 590)   530.4       294.1       530.4       294.1
clock skew (limit 100)        80.4        56.7        80.4        56.7
tap spread (limit 15)         14.1        10.0        14.1        10.0
spine flops, mean             487.5       257.9       487.5       257.9
engine flops, mean            485.5       255.9       485.5       255.9
items passed                  16 of 16    13 of 13    16 of 16    13 of 13
============================  ==========  ==========  ==========  ==========

Setup at FF is printed but not judged. The worst setup path into the
engines runs from ``scan_in[7]`` to the first flop of engine 0's chain 7.
The worst hold path into them at FF runs from the spine's stream 2 stage
register to ``u_engine2/u_tile_in/port_data[171]``. The latest and the
earliest flop at SS are both in the spine (``u_egress.read_slot`` and
``g_stream[0].u_ingress.west_data[175]``).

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

The bump map of t33e (``bumps.csv`` in the top's build folder) has 130
bumps of 16 um on each rail, on a lattice of 34.15 x 34.10 um with VSS
offset by half a step in both axes. Every SRAM pair and every metadata
SRAM of the four engines has a bump of each rail over it, and no bump
was moved off the lattice to reach one. No point of the die is more than
36.2 um from a bump of either rail, the farthest being the north-east
corner for VDD and the south-west corner for VSS. The bump stage's log
gives 35.5 um for VDD, because its 2 um grid stops at y 340 um and misses
that corner. Sign-off feeds each net from 630 points on the M9 straps
under its pads.

The static drop limit of 3% of the supply is counted from the bumps to the
cells, so the package and the chip's network above the bumps are the
chip's own. It is shared between the levels, because their drops add.

The drops below are from each level's sign-off (``ir`` check) and from
the sign-off step that adds them (``scripts/ir_total.py``). They are
estimates (see Estimates).

================================  =====  ========================
level                             limit  worst drop
================================  =====  ========================
engine, from its M5 pins (e18)    0.5%   0.227% (1.59 mV, VDD)
top, from the bumps (t33e)        2.5%   1.705% (11.9 mV, VSS)
both levels                       3%     1.931%
================================  =====  ========================

The engine's worst drop is at its metadata SRAM on VDD. On VSS it is
0.221% (1.55 mV), at the clock buffer ``clk_feed_6``. The top's worst
drop is at a pin of ``u_engine2``, and it is counted to the engine pins
and the spine's cells.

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
each flop and a chain of odd length inverts its data end to end. The
spare flops are scan flops too, but they stay off the chains (67 in each
engine and 96 in the spine).

==========  ===========================  ======  ==========================
owner       ``scan_in``, ``scan_out``    chains  flops a chain
==========  ===========================  ======  ==========================
engine *e*  bits 8\ *e* + 7 to 8\ *e*    8       1,226 or 1,227 (e18)
spine       bits 35 to 32                4       2,810 or 2,811 (t33e)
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

The views of e18 and t33e are these files:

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
   * - spare cells
     - ``czc_engine_spares.txt``
     - ``chalet_zc_spares.txt``, the spine's spares only
     - any

The views target of t33e found four placements of the routed engine cell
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
* Each spare cell list gives every spare cell's instance, master,
  position and state, with a count by master, and the views target fails
  on a level without spares. e18 has 1,340 spare cells in 67 groups and
  t33e's spine 1,056 in 48 groups.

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

Every step of the release build's ``make signoff`` passed at both levels,
and ``signoff run --release`` passes on the same results at both levels
(29 checks at the engine, 31 at the top). The steps gave the same results
in the first build's last invocation and in the release build:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - engine sign-off
     - SIGNOFF PASS ``czc_engine`` (e18), 28 checks pass. Setup +10.1 ps
       at SS, hold +15.6, +11.8 and +4.3 ps at SS, TT and FF.
   * - engine scan shift
     - pass, 8 of 8 chains
   * - engine floorplan
     - pass, 24 of 24 items
   * - top sign-off
     - SIGNOFF PASS ``chalet_zc`` (t33e), 30 checks pass. Setup +4.6 ps
       at SS, hold +19.4, +8.6 and +3.0 ps at SS, TT and FF.
   * - top scan shift
     - pass, 36 of 36 chains from the top's pins
   * - H-tree layers
     - pass, 6 of 6 items, no shape of the tree below M6 away from a pin
       (see Clock)
   * - flat timing
     - pass, every item in all four sessions (see Flat timing)
   * - port budget
     - pass, 66 of 66 items (see Engine abstract and budgets)
   * - cell mix
     - pass, hold and budget buffers 2.98% of cell area (limit 10%), no
       SLVT cell among 281,554
   * - top floorplan
     - pass, 11 of 11 items
   * - four-state reset
     - pass, 22 of 22 items
   * - total IR drop
     - pass, 1.931% against 3% (see Power)
