=====================================
East port block and east clock branch
=====================================

Run t14 is the top of commit 5721b83 (branch ``east-block``) on the engine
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

Not checked
===========

* Detailed route of t14 started at 02:06 UTC on 8 threads with 28 GB
  available. Other jobs on the machine grew meanwhile, and the kernel
  killed it at 02:30 in the router's iteration 1, after iteration 0
  had ended with 15,119 violations. There was no time to run it again,
  so the routed timing, DRC, flat timing and the sign-off of t14 are
  missing. The release run's t13 is the routed reference for now.
* t13's global route estimate reads the east outputs at +0.2 ps, yet t12
  signed off at -53.3 ps on the same paths. The estimate is optimistic
  here, so t14's margin at sign-off is not known. Both estimates were
  read after the stage's repair, with some repaired nets not yet routed
  (EST-0026).
* The largest insertion on the placement estimate is now set by the
  pointer copies in the port block (625.5 ps). They hang on the ungated
  east tree about 100 um from the tap and arrive about 42 ps after the
  spine's mean (port register skew +41.8 ps at SS against 44.45).
* ``out_ready`` to the pointer copies is the tightest path in the port
  block (+18.1 ps at global route, against +125.1 ps in t13).
