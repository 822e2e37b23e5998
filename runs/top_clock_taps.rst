=====================
Spine taps per column
=====================

Run h5 rebuilt the top's clock tree (stages 4_1 to 4_4) on a copy of run
t11's placement, with the engine views of run e6. Nothing after the tree
stage was run.

Cause
=====

Run t10 had one spine tap a quarter of the way west along the bar, and the
tree builder fed the whole 444 um band from it through about 390 ps of
tree. The spine's registers sit beside the engine that they serve, so the
tree spanned both columns, and each clock gate spanned up to 230 um. The
root drove the bar, all four stubs and the tap, and the engine clk pins
saw 222 ps of slew at SS on the placement estimate. Balancing delay stood
at its first load on leaf nets, and 11 clock pins behind it saw more than
60 ps of slew at TT at sign-off. From t10's tap report::

  ss spine mean less engine mean 85.5 ps, skew over both levels 183.2 ps, largest insertion 702.5 ps

Fix
===

* A BUFx24 at each end of the bar drives that column's stubs and a spine
  tap buffer beside it. The root drives the bar alone.
* Spine registers go to the tap on their side of the widest register-free
  stretch between the taps (x 154.2 um). Gates with 32 or more registers
  on both sides are cloned (one on this placement).
* Each side has an ungated tree and a gate branch whose root stands beside
  the tap buffer. Gate branch wires over 40 um are buffered.
* Delay goes at each group's root. Leaves of port registers get delay only
  when more than 30 ps early, and none were.

From h5's tap report after repair::

  ss tap spread 3.7 ps
  ss spine mean less engine mean 0.8 ps, skew over both levels 74.1 ps, largest insertion 593.0 ps

Results
=======

All figures are at the clock stage on the placement estimate, at SS
unless marked.

==============================  ==================  ==================
figure                          t10                 h5
==============================  ==================  ==================
tap spread SS / FF              7.0 / 5.9 ps        3.7 / 3.0 ps
engine clk pin slew             222 ps (t11)        24.9 to 31.3 ps
spine register mean             627.3 ps            548.0 ps
engine register mean            543.4 ps            547.2 ps
spine registers                 573.3 to 702.2 ps   518.9 to 582.3 ps
skew over both levels SS / FF   182.8 / 116.6 ps    74.1 / 50.2 ps
largest insertion               702.2 ps            593.0 ps
largest clock pin slew at TT    77.9 ps (t11)       52.1 ps (4_3)
port registers about the mean   --                  -27.1 to +30.5 ps
setup WNS / TNS                 -172.7 / -119,582   -149.8 / -106,975
hold WNS / TNS                  -1.6 / -16.9        -1.4 / -2.3
hold buffers                    3,459 (4.25%)       828 (1.05%)
==============================  ==================  ==================

The largest insertion is now the engine's own latest flop (its tap at
244.4 ps plus 348.6 ps behind the pin). The H-tree's arrivals at this
stage come from M5 wire values, and t10's taps fell by about 70 ps once
routed.

Not checked
===========

* Routing and sign-off were not run, so the 590 ps limit with its routing
  margin, the tap spread and the port register skew at SS, TT and FF are
  unchecked on real wires. TT is timed only in the tree stage (4_3), so
  the slew after repair is known at SS (58.7 ps) and FF only.
* The global route's new H-tree layer check was not run, and the router is
  not yet held to M6 and M7 for the H-tree, so that stage is expected to
  fail on it.
* The flat timing script's new tap search was not run.
* Scan hops between the two sides are repaired for hold with the rest
  (scan_en free in hold repair). No shift simulation was run.
* The H-tree script of the floorplan stage was run apart to write the new
  tap file into the copy. Its blockages are unchanged, so the earlier
  stages were not rebuilt.
