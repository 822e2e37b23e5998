=====================================
East port block and east clock branch
=====================================

Run t14 is the top of commit 5721b83 on the engine
views of the release run at 25e5547, whose top is run t13. t13 repeats
t12 and serves as the reference at every stage. Both were built from the
same engine views with the same settings. t14 was run through global
route. Its detailed route was killed by the kernel for lack of memory, so
no sign-off was run on it.

East port block
===============

The east slots, their clock gates, the read pointer copies, the slot valid
bits and the output selects sat in the middle of the band (x 169 to
400 um), so every east output crossed about 240 ps of wire buffers. From
t13's detailed placement::

  u_egress.g_east[2].g_slice[3].read_copy$_DFF_P_ to out_data[615]
    _22815_/Y (AOI21x1) at 294.2 ps, then seven BUFx3 wire buffers to 581.2 ps
  slack -102.3 ps, 661 of 1,236 east outputs negative

We now fence each lane into the east port block for global placement:

* A fence per lane spans the lane's pin range (about 39.5 um) and the
  whole port block from the engine halo to the die edge (18.8 um). It
  holds the lane's 616 slot registers, two clock gates, ten pointer
  copies and two slot valid bits. ``read_slot`` goes with lane 1, next to
  ``out_ready``.
* The selects have no names. They are found by tracing back from the
  lane's ports to the first register, about 700 cells a lane.
* Each fence is 40% full with its own cells (298 um2 in 746 um2), which
  leaves room for the 309 port buffers of the lane and for repair.

Two tool traps shaped the script. The placer charges every placement
blockage to each fence, so the fences had a negative free area and the
placement diverged (GPL-0305). The channel blockages are lifted while the
placer runs and put back after it, since the channels have no rows. The
legaliser crashes in its padding check (signal 11) whenever a region
exists, so the fences are removed after global placement. The placer left
every fenced cell inside its fence, and after legalisation all 2,513 slot,
valid and pointer registers still lie in the port block.

East clock branch
=================

* The tree builder moves a driver that is only PLACED to the centre of
  its sinks. The east gate root was created on its tap and ended at the
  centre of the east gates (x 286 um in t12, 282.5 um in t13). Each gate
  root now stands FIRM in the row above its tap buffer, and the
  legaliser clears the site.
* The slot gates now stand in the port block, 130 to 171 um of wire from
  the east gate root through five buffers. Their CLK pins see 452.5 to
  460.0 ps at SS and at most 16.3 ps of slew, and their groups are
  balanced to the target like the others (580.3 to 588.6 ps).
* The clock pin slew comes from registers that the tree builder leaves
  far from their driver. In t13 a leaf of engine 2's sector gate spans
  x 204 to 326 um, and the worst pin of its global route sits on it
  (``spine_sector[798]``, 81.6 ps at SS). t12's ``spine_sector[788]`` is
  a register of the same gate. In our first tree one register
  (``spine_sector[299]``) hung on an inner net 130 um across, at 89.2 ps.
  Every register on an inner net, or more than 40 um from its leaf
  buffer, now goes to the nearest leaf net of the same tree (5 moved).
  The largest clock pin slew of t14's tree stage is then 34.2 ps.

Results
=======

All figures are at SS unless marked. Placement is with ideal clocks, the
later stages with the tree. The east output and ``out_ready`` figures of
the later stages were read from each stage's database with the same
script. From t14's global route::

  ss tap spread 9.5 ps
  ss spine mean less engine mean 6.3 ps, skew over both levels 66.0 ps, largest insertion 575.9 ps
  ss largest clock pin slew 40.9 ps at u_egress.spine_sector[300]$_DFF_P_/CLK (2 of 11266 pins at 40 ps or more at the slowest corner)
  0 H-tree guides below M6 away from a pin

====================================  ==================  ==================
figure                                t13                 t14
====================================  ==================  ==================
placement WNS / TNS (ps)              -102.3 / -28,396    -12.5 / -12.5
placement east outputs (ps)           -102.3 (661)        +102.3 (0)
placement ``out_ready`` to copies     -40.2               +35.8
cell area at placement (um2)          7,616.5             7,070.5
clock stage tap spread SS / FF (ps)   12.4 / 8.2          9.4 / 5.2
clock stage east gate root wire (um)  319.0               276.2
clock pins at 40 ps or more           22 (103.1 ps)       0
clock stage largest insertion (ps)    623.5               625.5
clock stage east outputs (ps)         -32.9 (33)          +50.6 (0)
global route overflow                 0                   0
H-tree layer check                    FAIL                PASS
global route WNS / TNS after repair   -55.5 / -128.8      -33.7 / -118.8
global route tap spread (ps)          21.6                9.5
global route largest insertion (ps)   584.6               575.9
global route clock pin slew (ps)      81.6 (32 pins)      40.9 (2 pins)
global route east outputs (ps)        +0.2 (0)            +57.1 (0)
global route ``out_ready`` to copies  +125.1              +18.1
global route wirelength (um)          892,720             763,844
hold buffers at global route          1,036               606
====================================  ==================  ==================

The remaining setup misses of t14 before routing are ``rst_n`` into the
ingress ``in_ready`` registers (-33.7 ps at global route, -24.3 ps in t13
at placement) and the reset pipe into engine 0's sector gate enable
(-8.2 ps), neither touched by this change.

Routed and signed off
=====================

The detailed route was run again once memory allowed (8 threads, no
violation left), followed by the final stage and the sign-off on e9's
views, and the flat timing with e9's netlist and SPEF. Figures at SS
unless marked:

======================================  ==================  ==================
figure                                  t13                 t14
======================================  ==================  ==================
east output setup (sign-off)            -55.2 ps (647)      every ``out_data``
                                                            path met; worst
                                                            output -38.4 ps
                                                            (``scan_out[6]``,
                                                            mode func)
register setup (sign-off)               -17.4 ps (5)        -23.5 ps (3,
                                                            ``rst_n`` into
                                                            ``in_ready``)
hold FF (sign-off)                      -29.8 ps (403)      -13.6 ps (541,
                                                            ingress skid into
                                                            stage)
data slew over 0.32 ns                  21 pins             22 pins
clock pin slew TT                       164.8 ps            passes
port register skew SS                   58.9 ps (140)       50.8 ps (13)
tap spread SS / FF (flat)               45.6 / 33.2 ps      9.3 / 5.7 ps
largest insertion SS (flat)             611.4 ps            551.8 ps
skew over both levels SS (flat)         118.7 ps            80.8 ps
flat setup in mode func                 -55.2 ps            -63.7 ps
                                                            (``scan_in`` into
                                                            engine 3)
flat hold SS / FF                       -35.9 / -29.8 ps    +1.2 / -13.6 ps
hold buffers                            1,063               707
======================================  ==================  ==================

The sign-off passes DRC, LVS, IR drop, routing, the gate-level bench and
24 other checks, and ends in SIGNOFF FAIL on ``record`` alone besides the
open slack, clocks, electrical and levels: its cell area (7,275.4 um2) and
wire length (692,010 um) are below the recorded t12 figures that the
clone carried, because the east paths lost their wire buffers::

  OPEN  slack   output_setup/func/SS: -0.03842 ns, u_engine0/scan_out[6] to scan_out[6]; 1 of 1276 endpoints miss
  OPEN  slack   setup/func/SS: -0.023519 ns, rst_n to g_stream[2].u_ingress.in_ready$_DFF_P_/D; 3 of 23775 endpoints miss
  OPEN  slack   hold/func/FF: -0.013648 ns, g_stream[3].u_ingress.skid_head[42]$_DFF_P_/QN
                to g_stream[3].u_ingress.stage_a[42]$_DFF_P_/D; 541 of 23775 endpoints miss
  OPEN  clocks  port_skew/func/SS/clk: 0.050818 ns (at most 0.04445),
                u_egress.g_east[3].g_slice[0].read_copy$_DFF_P_/CLK; 13 of 3757 port registers over

The port budget check finds 29 of 66 figures outside (t13: 25):
``sector_stall`` and ``rst_n`` reach up to 274.1 ps against 180, the
sector address outputs of engine 2 need up to 279.6 ps against 220, and
the FF figures shrink (outputs -49.4 ps against t13's -80.4 ps).

* Every clock target of the flat run passes in both modes at SS and FF.
* The port skew miss is the read pointer copies in the port block, which
  hang on the ungated east tree about 100 um from the tap and arrive
  about 50 ps after the spine's mean.
* The hold misses are spine paths inside the ingress and are left to the
  ECO stage (record *ECO with only the changed nets routed, t14e*).
* The scan misses in mode func are the channel paths between the south
  pins and the engines, which the engine's 700 ps budget leaves with no
  margin.

Not checked
===========

* t13's global route estimate read the east outputs at +0.2 ps, yet t12
  signed off at -53.3 ps on the same paths, so the estimate was
  optimistic there. t14's sign-off settles it.
* t14 was routed and signed off on the engine views of e9. No top has
  yet been built on e10's views.
* The first detailed route of t14 (02:06 UTC, 8 threads) was killed by
  the kernel for memory in its iteration 1, beside other routes. The
  figures above come from the second, started at 03:04 UTC.
* ``out_ready`` to the pointer copies is the tightest path in the port
  block (+18.1 ps at global route, against +125.1 ps in t13).
