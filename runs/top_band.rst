=================
Spine band height
=================

The plan sized the spine band from its cell area at 53% (about 30 um) and
left the first global route to confirm it. At the engine outline of
196 x 140 um the band's area rule gives 21.6 um, and global routing of the
placed spine (M2 to M7, clock left out) overflowed there. The 1,024-bit
buses each way and the four engines' tile and sector ports all enter the
band, so its height is set by routing and not by cell area.

==========================  ============  ========  ===========
engine                      band (um)     overflow  wirelength
==========================  ============  ========  ===========
163 x 117 (planned)         25.9 (53%)    8,782     866 mm
163 x 117 (planned)         34.0          2,002     800 mm
163 x 117 (planned)         41.3          258       736 mm
196 x 140                   21.6 (53%)    crash     --
196 x 140                   28.5          6,209     908 mm
196 x 140                   40.2          119       805 mm
==========================  ============  ========  ===========

The 21.6 um band stopped global routing with GRT-0229. We keep a routing
floor of 40.2 um (``TOP_BAND_MIN_UM``), which makes the die 444 x 321 um.
The remaining overflow (M2 28, M4 48, M6 43) is for the detailed router.

.. image:: chalet_zc_place.png

The picture is from run t3 (``make top-place``): engines in grey, VDD and
VSS bumps as blue and red squares, the H-tree's reserved corridor in red,
and the spine's cells in the band and the port blocks.

Run t2 placed the spine with WNS -0.7 ps and TNS -1.3 ps at SS and hold
+1.7 ps at FF, all against an estimated engine view. The worst setup path
is the spine reset fanning out from the south pin to the west ``in_ready``
registers. Not run: the clock tree, detailed routing, DRC and IR drop.

Run t3 placed the spine again against the engine's own views from run e3.
The worst setup paths were then the engine scan outputs to the top's
``scan_out`` pins in mode func, whose 445 ps output budget leaves about
210 ps after the engine's own clock to output. The south pins stand at the
foot of the plain channel between the south engines, so their output
buffers sat in the band and drove 140 um of wire with a BUFx2. Output port
buffers of BUFx12f took the slack from -64.0 ps to -28.7 ps.

=====================  ===========  ===========
figure                 before       after (t3)
=====================  ===========  ===========
setup WNS at SS (ps)   -64.0        -28.7
setup TNS at SS (ps)   -248.2       -149.3
hold WNS at FF (ps)    -16.7        -16.7
overflow               119          119
=====================  ===========  ===========

Hold is judged only once the tree is built. The engine scan outputs still
miss in mode func, and the engine's own budget for them (220 ps as for its
spine-facing ports) does not reflect that they go straight to top pins. A
tighter ``scan_out`` budget in the engine's func constraints is the fix for
the next engine pass.

One attempt in between modelled the engine taps as early by the engine's
insertion delay (a negative latency of 327 ps on the engine clk pins). It
read -319.8 ps, on ``u_egress.stall`` into ``u_engine3/sector_stall``,
because OpenSTA already applies the engine's clock tree delay from its
Liberty ("macro clock tree delay -223.6"), so the model counted it twice.
We removed it.

Run t4 swapped the spine's 11,193 flops to scan flops (SDFHx1 with a tie
on each scan input until the spine's chains are stitched) before
placement, as the engine does. The band's cell area rose from 5,872 to
7,472 um2 and the worst setup path, again an engine scan output to a
south pin, went back to -64.1 ps (TNS -352.8 ps). This is the figure that
stands for the placed top: it misses the 5% bound (-44 ps) on these
func-mode scan paths only.

Run t5 tried the engine chains' pins on M7 at the south edge directly
below each engine's clk pin, to route over the south engine instead of
through the channel. The input pins then lay under a macro, so their port
buffers stood in the band and the wire from the pin could not be
repeated. ``scan_in[8]`` into ``u_engine1`` read -166.1 ps (a BUFx2 of
167 ps into 210 ps of wire), so we returned to the channel pins of t4.
The fix belongs in the engine: its func budget for ``scan_in`` and
``scan_out`` must leave the top the wire from the channel, so that the
engine ends each chain beside its pin.
