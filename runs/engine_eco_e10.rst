=======================================
Engine clock pin slew and ECO, run e10
=======================================

Run e9 is the engine of the release run on commit 25e5547 (12 route
threads). Run e10 starts from e9's placed database and reruns every stage
from the clock tree on, with the tree script of commit 48cdcc5 and 8
route threads. The ECO stage of commit c02e6c6 was tried on copies of
both routed databases.

e9 did not repeat e8 exactly. Its flow figures are setup -16.6 ps, hold
-2.3 ps at FF and a register spread of 61.3 ps at SS, against e8's -17.5,
-2.7 and 62.6 ps. The clock pin slew is the same (105.8 ps at TT on the
same three flops).

Clock pin slew
==============

The three slow pins of e9 hang on one slew buffer, ``clk_slew_016393``.
The tree script grouped the slow flops of a leaf by net alone, and that
leaf of ``entry_store[2]`` held two of them at y 40 um and one
(``data[247]``) at y 122 um. Their centre lies beside the net's old
driver, so the buffer drove a net 83 um across whatever place was tried.
The placed estimate at that pin was 40.1 ps at SS, the routed slew 105.8
ps at TT.

The script now works as follows:

* slow flops (over 35 ps at SS on the placed estimate) are grouped within
  20 um of each other, and each group is treated on its own;
* each group gets a buffer at its centre, and the net that feeds it is
  chosen by arrival among the nets above the flops and every tree net of
  the same branch driven within 30 um;
* each net is also tried without the buffer, with the flops on it
  directly, which saves a level;
* a feed is held to 30 ps of estimated slew on the new net and on every
  sink of the feeding net (half the 60 ps limit, since the routed slew
  came out about twice the estimate), and a sink that was already slower
  may not get slower. FLW-13 warns when no feed meets that.

In e10 both groups of the e9 leaf moved without a buffer to nearby leaves
of their own branch, and the ``path_gate`` leaf got one buffer at its
slow flop with its other two flops beside it::

  clock slew: 2 flops on clknet_leaf_21_u_packed_buf_entry_store_2_entry_gate_gate_gclk moved without
    a buffer at (172.0, 40.0), fed from clknet_leaf_22_..., 10.3 ps from the target, slew 21.8 ps
  clock slew: 1 flops on clknet_leaf_21_u_packed_buf_entry_store_2_entry_gate_gate_gclk moved without
    a buffer at (152.0, 122.0), fed from clknet_leaf_16_..., -7.2 ps from the target, slew 21.5 ps
  [WARNING FLW-0013] clock slew: no feed keeps clk_slew_216395 under 30 ps, best 11.4 ps, 44.5 on its feed

The warning concerns the root net of ``path_gate``, whose sinks are tree
buffers. The routed result was judged at TT below.

Results
=======

Figures from the flow's final stage on the extracted parasitics, and the
clock pin slew from an STA session with the TT libraries alone on the
same SPEF.

===============================  ===============  ===============
figure                           e9               e10
===============================  ===============  ===============
setup SS                         -16.6 ps         +3.3 ps
hold FF                          -2.3 ps          -3.4 ps
clock pin slew TT, worst         105.8 ps         27.6 ps
clock pins over 60 ps at TT      3                0
register spread SS, tree stage   30.0 ps          30.3 ps
register spread SS, routed       61.3 ps          64.6 ps
earliest, latest register SS     295.4, 356.6 ps  296.2, 360.8 ps
register spread FF, routed       45.3 ps          49.4 ps
SRAM lead SS, routed             64.7 to 85.1 ps  64.9 to 82.5 ps
detailed route                   1,522 s (12)     2,175 s (8)
===============================  ===============  ===============

The setup gain of e10 is routing noise from a new route, not a repair.

Register spread
---------------

The earliest registers in both runs are on the free tree
(``u_residual/predict/anchor``, 296 ps), and the latest on the
``entry_store[2]`` gated branch (361 ps in e10). On the placed estimate
every branch lies within 330 +- 15 ps, and routing moves the free tree
about 20 ps earlier and the gated branches later. The ``entry_store[2]``
branch is worst: its gate stands 70 um from its feed buffer
(``clk_feed_4`` at x 82 um), and its level-2 buffer drives leaves up to
22 um away (63 ps for that level at SS). Bringing the spread to 40 ps
needs the branches balanced on routed parasitics or the feed wires
shortened for every gate, which is not a small change, so the spread was
left as it is.

ECO stage
=========

The stage repairs on the extracted parasitics, legalises with every
unchanged cell locked, and is meant to route only the nets whose pins
changed or whose cells moved. Three causes stopped it.

* Setup repair stopped with GRT-0703 (no segment at the pin) on e9. It
  came from buffer removal, which merges two nets' routes, and the routes
  read back from the routed database have no segments. Repair now skips
  buffer removal.
* With that fixed, the first detailed route pass on e9 reached 1.97
  million violations at 80% and 28 GB, and the run was stopped. Detailed
  routing had saved guides for every net (``-save_guide_updates``), and the
  router routes every net that has guides, over the wires that it already
  has. Track assignment took 238,959 vertical wires, as in the full route
  (237,200). The e4 and e6 trials (2.3 and 2.25 million) fit the same
  cause. The incremental global route still reads those guides as the
  congestion of the untouched nets, and the guides of every net that
  keeps its wire are cleared after it.
* On e10 the stage changed 456 cells and 889 nets. Track assignment then
  took 6,260 vertical wires on 14,455 guides, and the first pass stood at
  0 violations at 10% when the kernel ended the run for memory (other
  routes were running beside it).

=======================================  ==========  ==========
ECO figure                               e9          e10
=======================================  ==========  ==========
setup SS before repair                   -16.6 ps    +3.3 ps
hold FF before repair                    -2.3 ps     -3.4 ps
buffers for slew (35% margin)            151         159
SI and port hold cells                   160         145
hold buffers                             193         144
cells added, changed                     510, 526    448, 456
nets to route                            1,027       889
=======================================  ==========  ==========

A third run on e10 repeated the repairs to the same figures and waited at
the start of its detailed route for 28 GB of free memory, which did not
come before the deadline, so it was stopped as well.

Sign-off of e10
===============

``signoff run signoff/czc_engine.toml`` on e10 (final database from
detailed routing) ended in SIGNOFF FAIL, with 24 checks passed::

  OPEN   slack    hold/func/FF: -0.003384 ns, u_tile_in/write_slice[2].choice[0]$_SDFF_PN0_/QN
                  to u_tile_in/entry[0].stored_data[41]$_DFF_P_/SI; 5 of 20775 endpoints miss
  FAIL   clocks   pending/*: nothing fails under the pending row czc_engine:clocks: remove the row
  ERROR  routing  rules: openroad exited with -9 (tile21)
  FAIL   record   setup_slack_ns: 0.003349, recorded as -0.01748

Setup passes and every clock item passes, clock pin slew at TT included.
The clocks check fails only on its pending row, which still describes
e8's slew. The routing tile was ended by the kernel for memory while
other routes ran, so that check was not judged. The record fails because
setup moved from the recorded figure.

``signoff run --release`` on the same database ended in SIGNOFF FAIL with
25 passed, failing slack (the same hold miss), clocks (the same pending
row) and record. Its routing check passed 6 of 6. The pending row for the
engine's clocks is removed and its slack row describes e10.

Not done
========

* The ECO stage has not routed to its end, so no after-figures, DRC
  count or run time exist for it, and DRT-1231 handling is untested.
  ``ENGINE_ECO`` stays 0.
* The FLW-12 check was not shown to fail on a bad input.
* The e9 ECO test was not repeated with the guide fix.
* The register spread (64.6 ps against about 40) was analysed but not
  changed.
* Sign-off was not run again after the routing tile was lost.
