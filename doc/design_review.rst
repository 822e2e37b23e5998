=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later by
reading the plan against the requirements. The later reviews worked each
change through the scripts and the run reports before or while it was
first built. Every finding that held is listed below with its fix and the
test or run that covers it, and the specification carries each fix.
Identifiers are unique in this document. The seventh review's rows are
numbered on from the first review's (R11 to R17), and the eighth review's
first six rows on from the tenth review's (S25 to S30).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All engines send raw tiles. One credited sector register per engine
       returns its credit after 3 to 5 cycles, so the east bus runs at
       about a third of its rate.
     - critical
     - The sector path has no credits. One registered stall holds every
       stage through clock gates, with one skid entry at the east
       register.
     - workload run, incompressible phase (``tile_bytes_per_cycle``);
       random run with random ``out_ready``
   * - R2
     - After a long east stall with the input backlogged, each refilled
       staging slot lands in the RAM that pass 2 reads two tiles later,
       and the rate falls to about two thirds while the backlog lasts.
       The packed pair has the same loss.
     - critical
     - Pass 2's staging reads win, and a write buffer in ``czc_tile_in``
       absorbs the writer's phase. The packed pair has a small buffer on
       one side.
     - workload run, stall-and-release phase; cycle model tests
       ``test_release_full_rate_with_write_buffer`` and
       ``test_release_without_write_buffer_loses_rate``
   * - R3
     - One stream at full rate took 33 cycles from first beat to first
       sector, because pass 2 waited for the plane word and met the
       writer's next tile.
     - critical
     - Pass 2 reads staging in the cycle after the last write, the plane
       counts join at ``czc_group_pack``, and the packed RAM's output
       feeds the sector register. Budget 24 cycles.
     - workload run (``latency_cycles``, 26 cycles); cycle model
       ``test_idle_latency_one_sector_tile``
   * - R4
     - Tile w = (32,32,0,0,0,0,32,32) leaves a 144-bit tail while the next
       tile's header and a full chunk arrive, so the window needs 544 to
       655 bits and stalls a cycle.
     - major
     - Each tile starts in an empty window, and the last part-word moves
       to a tail register that is written in the next cycle.
     - bench run ``r4``; model case ``r4_pair`` and cycle model
       ``test_r4_pair_back_to_back``
   * - R5
     - A one-cycle reset in mid-tile reset the engines before the
       ingress, so stale beats reached a fresh engine, and ``in_ready``
       still read 1 in the first reset cycle.
     - major
     - The spine is reset from the first stage and released one cycle
       after the engines, and ``in_ready`` is cleared from the first
       stage.
     - bench run ``reset``
   * - R6
     - A sender that resumes in mid-tile after reset shifts the framing
       of every later tile.
     - major
     - Tiles are framed by ``in_last``, and a frame of any length other
       than four beats is dropped whole.
     - bench run ``framing``
   * - R7
     - The spine's register list is about 10,000 flops, so its band is
       about 30 um and not 10.
     - major
     - The spine is budgeted from its register list, with a band of about
       30 um and a port block at each end.
     - trial synthesis (29,759 spine cells) and global route. The band is
       60 um since runs t9 and t10, after 40.2 and 50 um overflowed in
       runs t6 to t8.
   * - R8
     - An SRAM pair draws about 3.9 W/mm2, and a bump pitch of 50 um
       gives 3.1 to 6.5% drop over it.
     - major
     - Bumps at most 40 um apart per rail with a pair over every SRAM
       pair and metadata SRAM, and the 3% budget split 0.5% engine and
       2.5% top.
     - signoff ir at both levels and the total drop check (e14 0.256%
       plus t25c 1.714%, 1.970%)
   * - R9
     - An average cell area under-sized the engine outline.
     - minor
     - The outline is derived from trial synthesis.
     - floorplan check script in CI (1.40:1, 53% at the floorplan)
   * - R10
     - Boundary hold between engine port registers and spine registers
       has about 10 ps of margin at FF.
     - minor
     - Hold on the boundary bits is fixed on the spine side, and the
       spine's boundary registers are balanced to the engine port
       registers' mean arrival.
     - FF hold in the flat timing run and the cell mix check (t10 missed
       by 63.5 ps at FF out of the engines; t25c holds +3.1 ps at FF with
       2.97% hold and budget cells)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All tiles raw at full input with ``out_ready`` low one cycle in
       five. Pass 2 reads four of every five cycles, the writer gets four
       writes in five, and with staging nearly empty the spine keeps
       sending, so any write buffer of 4 to 8 beats overflows.
     - critical
     - The staging write wins whenever the write buffer is full and a
       beat arrives, and pass 2 loses that cycle.
     - bench run ``stall``; cycle model
       ``test_one_in_five_write_wins_when_full`` and
       ``test_one_in_five_reads_always_win_overflows``
   * - S2
     - A reset during an east stall cannot clear valid bits whose clocks
       the stall has stopped, so old sectors leave after the reset.
     - critical
     - Every sector-path clock gate is held open while its stage is in
       reset.
     - bench run ``reset`` (reset during an east stall)
   * - S3
     - The rule that dropped beats up to the first ``in_last`` after reset
       discarded the first complete tile or configuration packet.
     - major
     - The rule is removed. The beat count starts at zero and a fragment
       is dropped as a short frame.
     - bench runs ``reset`` and ``framing``
   * - S4
     - During a stall, pass 2's writes to a packed RAM replace the read
       word that the stalled sector register has not taken.
     - major
     - The packed RAM output is captured in a holding register in the
       cycle after every read, whatever the stall.
     - bench run ``stall``
   * - S5
     - A badly framed tile whose first beats already reached the engine
       either shifts later tiles or leaks credits until the stream hangs.
     - major
     - An abort on the tile interface makes the engine discard the
       partial tile and return a credit for each of its beats.
     - bench run ``framing`` (hundreds of bad frames); cycle model
       ``test_bad_frames_return_every_credit``
   * - S6
     - With 128 credits plus an 8-beat write buffer, 66 tiles can be in
       flight with 6-bit tile ids, and a waiting tile's header is
       overwritten.
     - major
     - The 128 credits cover staging and the write buffer together, so
       at most 64 tiles are in flight.
     - bench run ``stall`` (stall from before the first tile); cycle
       model ``test_credits_cover_write_buffer`` and
       ``test_credits_plus_write_buffer_reuse_a_tile_id``

Third review
============

The re-timed east path and the spine's clock taps were reviewed before
they were built, with the east path cases run in simulation against a
model of the new slots and the clock cases worked on the arrivals and
positions of run t10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``out_ready`` selects the east register's inputs within the cycle,
       so it reaches 1,253 endpoints through about 540 ps of buffers
       (setup -160.6 ps at SS in run t10).
     - critical
     - The east register and its skid entry become two equal slots with
       registered read and write pointers. ``out_ready`` then reaches only
       the pointer copies, the slot valid bits and the stall copies.
     - bench runs with random, toggling and stall-and-release
       ``out_ready`` (the port sequence equals the old one in every
       cycle); sign-off setup at SS (t25c +4.8 ps)
   * - T2
     - Pointer copies that power up apart show different slots in
       different slices for as long as the design runs, and a write
       pointer on B with the read pointer on A moves no sector.
     - major
     - Every pointer copy is reset to slot A by ``spine_reset`` and kept
       apart in synthesis. Assertions check that the copies agree, that
       an arriving sector finds its slot empty and that the packed valid
       bits fill from lane 0.
     - bench run ``reset``, the four-state reset check (22 of 22 on
       t25c), gate-level simulation
   * - T3
     - The slot select adds 40 to 55 ps to the east outputs, whose worst
       slack is -27.2 ps in run t10, because the east registers lie in the
       middle of the band (x 169 to 400 um).
     - major
     - The slots, the pointer copies and the output selects are placed
       in the east port block, by a fence per lane at global placement.
     - sign-off of run t14: every ``out_data`` path meets setup at SS
       (t13: -55.2 ps on 647)
   * - T4
     - The spine's registers are not in west, middle and east groups but
       beside the engine they serve, so an east tap would drive about 80
       flops, and each clock gate spans up to 230 um.
     - major
     - Two spine taps where the H-tree's stubs leave the bar, each feeding
       the half of the band beside one engine column. Registers go to a
       tap by position, and each clock gate is cloned per half.
     - tap report of the top and flat timing (t25c: 8 taps within
       12.9 ps at SS)
   * - T5
     - The balancing delay cells stand at their first load, and the
       clock pins behind them see 83.6 ps slew at TT against 60 ps.
     - major
     - The delay goes at each subtree's root, and the tree and its repair
       are held to 60 ps of clock transition at TT.
     - sign-off slew at TT and the tap report (t25c passes)
   * - T6
     - The engine clock pins see 128 to 145 ps slew at SS, because one
       BUFx24 drives the bar and all four stubs and the trunk has no
       buffer. The engine's view was made with an ideal clock edge.
     - major
     - The trunk and the column junctions are buffered.
     - tap report slew column and flat timing (t25c: insertion 532.5 ps,
       skew 62.7 ps at SS)
   * - T7
     - The H-tree was routed on M4 and M5 in run t10, not on M6 and M7.
     - minor
     - The tree nets are held to M6 and M7, and the sign-off step
       ``htree_layers`` fails on any routed wire of the tree below M6
       away from a pin.
     - ``htree_layers`` on the final top of release 1.2 (t33e: 6 of 6,
       no shape below M6 away from a pin)
   * - T8
     - Port registers balanced to the engines' mean at FF miss the port
       skew window at SS, since delay cells and the tree scale apart.
     - major
     - Port registers are balanced to the top's own mean and checked at
       SS, TT and FF.
     - sign-off port skew at every corner (t25c passes)
   * - T9
     - With two subtrees, scan hops between them see 16 to 35 ps of
       unshared variation.
     - minor
     - Chains are stitched within one subtree, or the crossings take hold
       cells.
     - sign-off hold in shift at FF, scan shift simulation (t25c: 4 of 4
       spine chains)

Fourth review
=============

The leaf buffers at the engine pins were reviewed after they were built
and before a layout with them was routed, with the library tables and the
tree stage's reports of a copy of run h5. Rows F7 to F9 were found by
runs and tests of the same pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The leaf buffer puts about 29 ps at SS ahead of each engine pin, so
       the engine's latest flop moves from 591 to 621 ps on the placement
       estimate against the 590 ps limit.
     - major
     - The tap and leaf buffers, which drive one light load each, are
       BUFx12f (about 8 ps faster at SS). Routing takes about 30 ps off
       the estimate.
     - tree stage tap report; flat timing insertion (t12 599.8 ps, t25c
       532.5 ps)
   * - F2
     - The flat script's walk up from an engine pin asked for the pin's
       own driver on every pass, so a buffer on a leaf net would loop, and
       its pass condition accepted any number of spine taps.
     - major
     - The walk follows the net, stops after eight buffers and fails
       there, and two tap nets with four spine taps are required.
     - ``tests/test_flat_timing.py``: generated H-tree case, a buffer on
       a leaf net, a missing gate branch root (fails)
   * - F3
     - Before the gate branch exists, the tap buffer's output drives every
       spine register, so the tap report of the H-tree stage read a tap
       spread of 109 ps.
     - minor
     - Until the gate branch is placed, the spine taps are read at the tap
       buffers' inputs.
     - H-tree stage tap report
   * - F4
     - The port budgets' OCV on the unshared tree grows with the leaf
       buffer, from about 30 to 33 ps at SS.
     - minor
     - The budget lines are recounted (168 and 208 ps against 180 and
       220).
     - port budget check (t12 26 of 66 figures outside, t25c 66 of 66
       inside)
   * - F5
     - With the clock range at M6 and M7, every non-leaf net of the
       spine's own tree needs a via stack to M6, where the band's grid
       pads take about a quarter of the tracks.
     - minor
     - None before a full route; the global route's congestion report is
       compared with run t11.
     - global route of run t12: no overflow, M6 12.8% used
   * - F6
     - The trial behind the leaf buffers (a route of the H-tree nets alone
       on a copy of h5) had no run record.
     - minor
     - The layer lengths before and after are in the run record of this
       pass.
     - run record *Release run (fifth pass)*
   * - F7
     - Each column, tap and leaf buffer had a net of its own name, so the
       SPEF's nodes of those nets would read as pins of the instance and
       the nets would lose their parasitics.
     - major
     - The tree's nets end in ``_net``.
     - flat timing on run t12 (every driver annotated); generated H-tree
       case (8 nets partly annotated before the rename)
   * - F8
     - The east path's assertions were disabled only while
       ``spine_reset`` is high, and every flop powers up at a random value,
       so the engine's gate-level runs failed at time 0 (0 of 22 in run
       e8's sign-off).
     - major
     - The checks wait for the first reset.
     - gate-level runs of the engine's sign-off on e8's netlists (22 of
       22)
   * - F9
     - With every flop kept, ABC folded the reset of three counter low
       bits into their next-state logic, where it reads unknown through
       reset in four-state simulation, and the unknown reached
       ``tile_credit``, ``sector_valid`` and ``out_valid``.
     - major
     - Every synchronous reset is a kit AND2 or OR2 at its flop's D pin,
       which ABC leaves alone.
     - four-state reset check on the synthesized and final netlists

Findings of the sixth pass
==========================

No review was held in this pass. The rows below were found by runs, and
each gives the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F10
     - The engine's tree script grouped slow clock pins by net alone, so
       one slew buffer served flops 83 um apart and their pins saw
       105.8 ps at TT (run e9).
     - major
     - Slow flops are grouped within 20 um, each group moves to a near
       tree net or gets a buffer at its centre, and a feed is held to
       30 ps of estimated slew.
     - run e10: 27.6 ps at worst at TT, no pin over 60
   * - F11
     - The tree builder moves a driver that is only PLACED to the centre
       of its sinks, so the east gate branch's root left its tap by 44 um
       and loaded the east column, whose engines then arrived 31 ps after
       the west ones (run t13).
     - major
     - Each gate branch root stands FIRM in the row above its tap buffer.
     - run t14: tap spread 9.4 ps at SS after routing
   * - F12
     - The ECO stage extracted the routed database in the session that
       then routed the changed nets, and extraction rewrites the routed
       wires without the router's patches, so the router found 192,285
       violations by a fifth of its first pass.
     - major
     - The routed database is extracted in a session of its own.
     - the same 1,782 nets routed without extraction in the session: 514
       violations at the same point; run t14e
   * - F13
     - With every net's guides kept, the ECO's detailed route took every
       net again, as in a full route.
     - major
     - The guides of every net that keeps its wire are cleared after the
       incremental global route.
     - track assignment on 9,316 wires in run t14e, against 238,959 with
       every guide kept on e9

Findings of the release 1.2 runs
================================

No review was held for these rows. They were found by the release 1.2
runs, and each gives the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F14
     - The spare flops stood in the search for the spine taps' split line
       and moved it from x 189.2 to 132.9 um, so engine 0's and 2's sector
       gates hung on the east tap and were about 45 ps late at FF. The FF
       budget repair's delay cells then put 22 engine outputs over their
       SS budget (runs t31 and t32).
     - major
     - Spare flops are left out of the split-line search.
     - run t33: split at x 189.2 um, no budget outside at global route
       (worst SS output 211.6 ps)
   * - F15
     - The ECO stage's hold repair weighs a hold cell's delay at FF
       against setup slack at SS, where an HB cell is about three times as
       slow, and puts it on the first net of the path that seems to allow
       it. On t33's routed top it put an HB4xp67 (187 ps at SS) on
       ``out_ready`` ahead of the gate that every east slot valid bit
       shares, and took ``slot_valid[6]`` from +80.5 to -107.2 ps.
     - major
     - A new hold cell whose output is left with negative setup slack is
       taken out, the net that drove it is held, and the repair runs
       again, three rounds at most.
     - run t33e: two cells taken out, the ECO stage at -0.5 ps setup
       and +0.1 ps hold from -12.3 and -15.6; sign-off setup +4.6 ps

Seventh review
==============

The east read pointer branch, the south channel repeaters and the engine
port budget repair were reviewed while run t15, the first build with all
three, was routing, on the scripts and the reports of runs t14 and t15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The copies' root hangs on the east column net, so with its group
       delay buffer the column has a third spine load, and the flat
       timing check, which expects four spine taps on two column nets,
       finds five. The tree stage's tap report leaves the branch out.
     - major
     - The root hangs on the east gate branch, whose root already stands
       beside the tap.
     - flat timing tap count (five taps on t15, fails; met from t17 on)
   * - R12
     - With the copies now early (about -19 ps against the mean at global
       route), ``out_ready`` into ``read_copy`` keeps +2.3 ps at global
       route, against +39.0 ps at t14's sign-off.
     - minor
     - Balance the copies to the mean plus 15 to 20 ps, inside the
       window, or size the ``out_ready`` port buffer.
     - sign-off setup of t15
   * - R13
     - Setup repair removed the ``rst_n`` repeaters, and the unbuffered
       channel wire from the pin (27.2 fF, 75.9 ps) dominates. ``rst_n``
       into ``in_ready`` reads -29.5 ps at global route in t15.
     - major
     - None. No layer or RTL change was made, and the path meets setup
       at sign-off. Closed.
     - sign-off setup of the release run t27 (every setup item met,
       worst +10.6 ps); ``rst_n`` into ``in_ready`` reads +58.2 ps at SS
       on t27's final database and SPEF in the flow's own timing
   * - R14
     - Setup repair without ``-skip_buffer_removal`` can remove any
       channel repeater on a failing path (R13 is such a case).
     - minor
     - Open in code. The tree repair and global route stages still
       remove buffers, since holding the channel nets through
       ``repair_timing`` stopped it with ODB-0372 (t15). Only the ECO
       stage, off by default, skips buffer removal. t25c's final netlist
       keeps no ``rst_n`` channel repeater and meets setup.
     - sign-off setup of the release run t27, as R13
   * - R15
     - The channel change was judged on slack at placement (+35.5 ps on
       ``scan_out[6]``), while the misses are routed and flat (-38.4 ps at
       t14's sign-off, -63.7 ps flat into engine 3).
     - major
     - No layer change was made. The channel is judged on the routed
       sign-off and flat timing.
     - sign-off and flat timing (t25c: setup +4.8 ps in both)
   * - R16
     - The budget repair runs once, at the tree stage with placement
       parasitics. On t15's routed database 210 engine inputs are short at
       FF again (worst 33.8 ps against 40).
     - major
     - The repair is repeated after global route's hold repair and in the
       ECO stage.
     - t15's ECO stage (696 cells, no pin short at FF afterwards); port
       budget check (t24 and t25c: 66 of 66)
   * - R17
     - The hold buffer share counts only ``hold<N>``, while the budget
       repair adds about 1,600 delay cells (t15 reads 1.05% without them,
       about 3% with them).
     - minor
     - ``port_budget_<N>`` cells count as hold buffers in the cell mix
       check and the tap report.
     - cell mix check (t25c: hold and budget cells 2.97%)

The cases that held:

- The copies and the slots they select share only the east column net,
  and the one path between the branches (``slot_valid`` into
  ``read_copy``) keeps its hold after repair.
- Nothing is dont_touch during hold repair, apart from the nets that the
  ECO stage holds once it has taken out a hold cell that cost setup (row
  F15).
- Shift hold on the scan inputs keeps at least 70 ps at FF.
- No ``scan_in`` pin is nearer than one repeater spacing (100.6 um at
  least).
- The repeaters sit ahead of the reset stages, and the release order is
  unchanged.
- The budget cells keep the engine's SS input budget where the step holds
  them.
- t15's global route has no overflow.

Eighth review
=============

The changes made for runs e11 and t17 were reviewed while trial t16 was at
its tree stage, on the commits and the reports of runs t15, e10, e11 and
t16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S25
     - With the sector registers at the engine pins, their gate was
       cloned across the tap split and ``spine_valid[0]``, not moved,
       stood about 150 um from its gate's other registers (clock pin slew
       162.4 ps at TT, largest insertion 632.5 ps at SS).
     - major
     - The move is taken out for t17. The registers went back to their
       pins with their gate and ``spine_valid`` in t22 (S10, S19).
     - tree stage of t16 (second try) and t17; port budget check (t24
       and t25c: 66 of 66)
   * - S26
     - The spine chains' ``scan_out`` buffers stayed in the band, 200 um
       from their pins: -261.8 ps on ``scan_out[33]`` at the tree stage.
     - major
     - The buffers move to the foot of their pins, and a returning chain
       ends at the bottom of its last column.
     - tree stage of t17, sign-off setup
   * - S27
     - A chain's first flop is fed from ``scan_in`` and is also an SI pin,
       so the scan hold margin would give it more delay cells on a path
       that has 162 ps.
     - major
     - Open in code: the scan margin still applies to it at global route.
     - engine sign-off setup (e11's route had no ``scan_in`` path among
       its misses; e14 +6.2 ps)
   * - S28
     - A 25 ps SI margin at the tree stage took 10,130 delay cells and
       6.8 ps of setup at global route.
     - major
     - The scan margin applies at global route only, at 15 ps. The last
       misses are taken by the threshold swap stage.
     - e11 (540 SI cells at global route)
   * - S29
     - The farthest ``scan_in`` route, from the south-west corner to engine
       0, is 317 um against 306 um from the channel, with 255 ps allowed.
     - major
     - Repeaters stand in the port block's rows all along it. Judged on
       routed timing.
     - sign-off setup of t17, flat timing, port budget
   * - S30
     - Hold repair gives ``scan_in`` only what the engine's view asks for,
       not the 60 ps that the engine assumes in mode shift.
     - major
     - The scan pins join the port budget repair, with 60 ps at FF and
       700 ps at SS.
     - port budget check of t17
   * - S7
     - A moved sector register drives the whole wire into the compaction
       logic from an SDFHx1.
     - minor
     - Void with S25.
     - none
   * - S8
     - The specification still placed the scan pins in the channel, gave
       250 um for the longest scan route, and said nothing held the reset
       copies beside their pins.
     - minor
     - Text corrected (210 to 320 um, copies placed by the placer).
     - specification

The cases that held:

- The plan and the requirements put the scan pins on the south edge
  without fixing their place on it, and the floorplan check still passes.
- The reset release order and the clearing of ``in_ready`` are unchanged,
  since ``ready_allow`` keeps the original stage 1.
- The five stage 1 registers keep their names through synthesis, so
  equivalence can pair them.
- The boundary hold margin is the same total as before.

Ninth review
============

The changes made for runs t18 and t19 were reviewed while t19 was at
global route, on the commits and the reports of runs t17, t18, trial t18x
and t19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S9
     - The tree repair, global route and ECO stages read the SDC before
       the parasitics, so their port reference register is picked from
       arrivals without wires (in t18's swap stage ``scan_in[34]`` read
       3.9 ps better than at sign-off).
     - major
     - The SDC is read again after each estimate in the tree repair and
       global route stages (commit f1b053f) and after the SPEF in the ECO
       stage (commit 7ef55a3), and the chosen register is printed. See
       S22 for the corners.
     - sign-off hold at SS and FF on port paths (clean run of f1b053f)
   * - S10
     - The gate moved with ``spine_valid`` also takes ``spine_reset``,
       whose net then reaches the four engines' pin rows. Setup from
       ``u_reset_pipe.stage3`` into stream 0's ingress control flops reads
       -48.2 ps at t19's global route (35 endpoints).
     - major
     - The moved gates take a branch of ``spine_reset`` of their own, from
       a buffer beside the reset pipe (t22). The move had been taken out
       after t19 (S17).
     - t19 and t22 routed and sign-off setup (t22: no reset path among
       the 20 worst at global route)
   * - S11
     - ``spine_valid`` and the sector registers drive the compaction
       logic from the engines' pin rows, about 250 um from the egress for
       engines 0 and 2 (``spine_valid[2]`` into ``packed_sector[591]``
       read -12.4 ps before repair at t18x's global route).
     - major
     - None needed. The registers stand at their pins again since t22,
       and the paths meet setup after routing.
     - t19 routed setup (+7.9 ps); sign-off setup of t22, t24 and t25c
   * - S12
     - Chains are stitched by clock gate before the gates are split into
       parts, so a chain crosses between parts of one gate, whose arrivals
       differ by up to 24.2 ps at SS (t19 tree stage). Hold buffers at the
       tree repair rose from 411 (t18) to 577 (t19).
     - minor
     - Void. The parts were taken out (S17, commit a05ba33), and no stage
       splits a gate into parts. A gate cloned across the tap split is
       T9's case.
     - sign-off shift hold of the release run t27 (+2.8 ps at FF,
       +7.0 ps at TT, +13.4 ps at SS)
   * - S13
     - The 12 ps FF budget margin was derived from inputs (-8.6 ps from
       global route to sign-off in t18), but it also applies to outputs,
       which rose by 2.4 ps; t19 put 1,337 budget cells in at global route.
     - minor
     - Open. The proposed split (12 ps for inputs, 5 ps for outputs) was
       not made. The margin costs area only, since the port budget check
       passes 66 of 66 and hold and budget cells stay at 2.97% of cell
       area against 10% (t25c and the release run t27).
     - port budget check, cell mix
   * - S14
     - The swap stage's guard took no swap back in t18s or t18, yet the
       last setup pass still found 4 cells under target after the hold
       pass, because a twin's input pin capacitance changes its driver's
       delay to other loads and the slew swaps are not read again.
     - minor
     - Open. The proposed fix (guard the drivers of the swapped cell's
       inputs too, and fail on any endpoint newly under target) is not
       made. ``vt_swap.tcl`` still guards only the swapped cell's outputs
       and fails only on a worse worst slack or slew count.
     - swap stage report
   * - S15
     - The flow never judges hold at TT, where t18 also missed by 0.2 ps
       on its own TT reference register.
     - minor
     - Open in the flow, which repairs hold at SS and FF only. Sign-off
       judges TT.
     - sign-off hold at TT (t25c +7.1 ps, release run t27 +7.0 ps)
   * - S16
     - t19's tree repair ran with the hold repair script from before the
       spine chains' first flops joined the boundary margin (1,252 clock
       pins), and its global route with the new one (1,256).
     - minor
     - Stated in t19's record. The next build reruns from the tree repair.
     - t19 record
   * - S17
     - (found in t19's sign-off) The tree stage moved the sector gates
       and their parts about 180 um west after ``scan_en`` was buffered for
       their old places, so three SE pins saw 0.354 ns of slew at SS and
       the flat tap spread rose to 15.8 ps.
     - major
     - The move and the parts are taken out (commit a05ba33). The gates
       now move with their registers at the repair stage (commit fa56fc7).
     - t19 and t22 sign-off electrical (t22: no slew miss), flat timing
       (t22: tap spread 13.2 ps at SS, limit 15)

The cases that held:

- The scan wires take steps of 58 to 76 um, and the 68 port buffers at
  the port blocks' foot stand in three rows without crowding.
- The top uses at most 226.4 ps of its 255 ps scan budget at SS in t18,
  and the FF minimum is 79.8 ps against 60.
- At t19's global route the hold and budget cells are 4.18% of cell area
  against the 10% limit, and with the gate parts the largest insertion is
  564.9 ps.
- The first flop margin reached all four spine chains at the cost of one
  hold cell on their D paths.
- Nothing in the swap or final stage needs the SDC before the parasitics
  are read.

Tenth review
============

The changes made after the clean run of 9de5175 were reviewed while trial
t20 ran, on the clean run's sign-off database (t18r) with OpenSTA and on
t20's tree stage reports. The fixes are those of trials t21 and t22.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S18
     - t20's tree repair stopped with ``EST-0104`` (inconsistent
       parasitics state) in the sixth pass of the FF budget repair, after
       the gate delay had raised the outputs short at FF from 910 (worst
       -45.5 ps) to 1,051 (worst -73.9 ps).
     - critical
     - The delay is taken out (S19), and the FF budget repair estimates
       again after any take-back. The tool's cause was not found.
     - t22 tree repair and repair stage logs
   * - S19
     - Delay ahead of the whole gate also delays the registers beside the
       engine's pins (8.8 to 82 ps at FF in t18r), and FF repair cells
       cost about twice their FF delay at SS, so 107 of 437 delayed pins
       would end worse at SS.
     - major
     - The delay is taken out after t21, whose delay on leaves alone still
       left 25 of engine 2's outputs over. t22 places the sector registers
       at their pins instead, with their clock gate and a ``spine_reset``
       branch (S10).
     - port budget check on t22
   * - S20
     - The sizing pass keeps sizes that gained nothing (149 resized, 72 of
       88 pins left as they were on t18's tree database), and it could
       resize the FF repair's own cells.
     - minor
     - Delay and hold cells are skipped. Sizes that gain nothing stay in
       the tree repair and global route stages and are taken back in the
       ECO stage (commit cbe45bb).
     - global route log, cell report
   * - S21
     - A stage stamp did not list a script that the stage sources
       (``checks.tcl`` in the tree, tree repair and global route stages).
     - minor
     - Listed (commit 40d2322).
     - a rebuild after an edit
   * - S22
     - The flow picks one port reference register for both corners,
       sign-off one a corner (t18r: an ingress register at SS, an east
       slot register at FF). On an SS session of the flow's SPEF
       ``scan_in[34]`` read +1.5 ps of hold, where sign-off read -0.7 ps.
     - minor
     - Open at its cause. The boundary hold margin covers it on the spine
       chains' first flops (commit c30e7ef) and, where setup allows, on
       the registers that input ports reach (commit 4ba5d58). Without the
       latter t22 missed hold by 0.5 ps at FF on ``out_ready`` into
       ``read_slot``.
     - sign-off hold at SS and FF on port paths (t24 and t25c: +3.1 ps
       at FF)
   * - S23
     - The specification's clocking section still said every spine group
       is balanced to the engines' mean.
     - minor
     - Void with the delay taken out. The floorplan section states where
       the sector registers go.
     - the specification
   * - S24
     - The tree stage read engine 0's and 2's worst outputs at 245.7 and
       249.5 ps, where sign-off read 264.6 and 257.3 ps on the same
       placement.
     - minor
     - Void with the delay taken out. The budget repair at global route
       keeps the SS outputs 5 ps under their limit.
     - port budget check

The cases that held:

- After the second read nothing names the first reference register.
- With t20's gate delay, since taken out, the delayed groups' gate
  enables keep over 120 ps of setup at SS and about 185 ps of hold at FF,
  and the compaction logic keeps about 69 ps of setup from the delayed
  registers.
- Five scan hops into the delayed registers lose up to 20 ps of hold at
  FF, which the hold repair covers.
- With two delay buffers the flat skew comes to about 97.6 ps against 100
  and the insertion to about 560 ps against 590.
- The sizing pass took the engine inputs over 180 ps at the tree repair
  from 5 to 1 without touching their FF figures.

Review of the reset change
==========================

The change of release 1.3, compression disabled at reset, was read by one
reviewer who did not write it: the RTL and model patch, and the
specification, interface and integration text, against the RTL of
``czc_ingress``, ``czc_reset_pipe``, ``czc_plane_stats`` and
``czc_tile_in`` and the requirements. The cycle claims were also run in the
patched bench's ``cfg_reset`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The model's reset value changed and its tests did not: four model
       tests expected compressed tiles with no packet after reset.
     - major
     - The tests send a packet first where they need compression, and the
       reset test checks the new value, as a test patch of the ECO.
     - model tests on the patched copy
   * - C2
     - The interface's table of meeting requests had no row for a packet
       meeting a reset.
     - minor
     - Row added.
     - the interface
   * - C3
     - The reset value of ``cfg_max_sectors`` cannot be seen at any port,
       since every packet writes both fields.
     - minor
     - The specification says so.
     - the specification
   * - C4
     - The specification named release 1.2, which was not yet recorded.
     - minor
     - Release 1.2 is recorded.
     - runs records (Release 1.2 run, e18 and t33e)
   * - C5
     - ``latency_cycles`` is defined on the first tile after reset, which
       is now raw unless a packet comes first.
     - minor
     - The workload run sends every stream a packet first; the
       specification says so.
     - workload run of the patched bench (26 cycles)
   * - C6
     - The reset value was stated in three documents.
     - minor
     - Only the interface table gives it; the others cite it.
     - the documents
