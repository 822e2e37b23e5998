===========================
Engine to GDS, second pass
===========================

Run e4 took the engine with the registered-select RTL from synthesis to GDS,
its views and a full sign-off run. It follows run e3, which missed setup by
117 ps on 256-bit SRAM write data selects, hold by 17 ps and slew on a
constant net. The runs in this record are:

* e4a: the committed RTL of run e3 with this pass's flow, taken to global
  route to judge the flow alone (stopped at GRT-0229, see below);
* e4b: the new RTL through the clock tree and global route, stopped when
  its scan budgets were found inconsistent;
* e4c: the new RTL on the final flow, routed, and finished once straight
  from detailed routing (``ENGINE_ECO=0``) and once through the ECO stage.

RTL
===

Every 256-bit select in front of an SRAM or a 256-bit register now comes
from flops copied once per 32-bit slice (Chalet-ZC specification, Engine).
Placed slack at SS moved as below. The worst path of the final RTL starts
at the tile input's last staging write and ends at pass 2's start, which is
inherent in starting pass 2 in the next cycle.

=============================================  ==========  ===========
RTL                                            WNS (ps)    TNS (ps)
=============================================  ==========  ===========
committed RTL of e3                            +2.1        0
selects registered, sector stall still deep    -25.5       -505.5
tile input choice from the reader's next state -60.5       -2,121.3
final (reader states registered, header queue) +13.2       0
=============================================  ==========  ===========

Clock tree
==========

The gated branches used to arrive up to 54 ps after the free tree, whose
mean was the balancing target, so hold repair put 2,643 buffers in and one
of them (a 147 ps HB4 cell) landed on ``u_sector_out/read_tile[4]``, whose
output feeds both a shift path and a functional path. Setup after the tree
fell from -53 to -139 ps. Three changes followed:

* every branch, the free tree included, is padded up to the latest
  branch's mean arrival;
* every SI pin that misses hold first gets HB1 delay cells of its own
  (1,003 in e4c), so that hold repair no longer buffers a shared output;
* clock nets are routed on M4 and M5 only.

The last one was measured on the e4a tree, at global route:

=========================  ===========  ===========  ===========
clock layers               SS mean      SS spread    FF hold
=========================  ===========  ===========  ===========
M2 to M5                   420.8 ps     151.0 ps     -46.7 ps
M4 and M5                  384.5 ps     104.9 ps     -4.6 ps
=========================  ===========  ===========  ===========

Scan port budgets
=================

After the tree, all eight ``scan_in`` bits missed the func budget by 35 ps
(e4b). The budget gave the engine 102 ps, and 5% OCV on a 400 ps tree
takes about 40 ps of it; the chains' first flops also clock early. Meeting
the shift hold on the same paths needed about 50 ps of delay cells, which
made the func miss 117 ps. The split now gives the engine 162 ps in func
(input and output delay 700 ps), and the top holds ``scan_in`` 60 ps past
the engine's mean arrival in shift (Chalet-ZC specification, Engine port
budgets). The top has no margin left on its channel wire for these paths.

Global route and ECO
====================

Repair at global route with incremental routing stopped with GRT-0229 (an
edge usage of 65535) in e4a, as it had in e3. Repair now runs there without
incremental routing, and the next stage routes the repaired database again
from scratch.

The first ECO stage routed only the nets that it had touched, between
``global_route -start_incremental`` and ``-end_incremental``. On e4c the
detailed router then reported 2.3 million violations and crashed. The stage
now removes every signal wire and routes the repaired block again. One run
of it was killed by the kernel for memory (23 GB for the router beside the
top's 15 GB), and was run again alone.

e4c, stage by stage
===================

=========================  ===========  ===========  ===========  =============
stage                      setup WNS    setup TNS    hold WNS     notes
                           SS (ps)      SS (ps)      FF (ps)
=========================  ===========  ===========  ===========  =============
placement                  +13.2        0            --           54%
clock tree and repair      -9.5         -9.5         +6.1         1,516 hold
                                                                  buffers, 982
                                                                  SI cells
global route, repaired     +0.4         0            +5.4         280 more
global route again         -27.4        -440.3       +4.4         no overflow
detailed route             -29.7        -373.3       -30.7        2 shorts
ECO, routed again          -28.1        -502.4       -4.9         246 cells,
                                                                  no short
sign-off                   -28.1        -502.4       -4.9         37 / 3
                                                                  endpoints
=========================  ===========  ===========  ===========  =============

The ECO repaired setup to +1.0 ps and hold to +10 ps on the extracted
parasitics of the first route, but routing the block again gave most of
the setup back, while the hold gain and the removal of the SRAM short
stayed. The final database comes from the ECO. The straight-from-route
version (``ENGINE_ECO=0``) was signed off once too, and failed LVS on a
short from ``write_data[114]`` to VDD at a staging SRAM pin and the supply
check on 640 port buffers that global_connect had passed over (fixed in the
final stage).

The routed clock reads a register mean of 392.2 ps at SS (210.9 ps at FF)
with a spread of 134.5 ps, the latest flop at 483.8 ps. The SRAM clock pins
lead the registers' mean by 47 to 56 ps at SS and 19 to 27 ps at FF,
against the planned 60 ps.

Sign-off
========

``signoff run signoff/czc_engine.toml --record`` on the final database
ended in SIGNOFF FAIL, with 23 checks passed. DRC (60 of 300 windows),
LVS, routing, the power grid, IR drop, equivalence, gate-level simulation,
coverage and mutants pass. Lines from its report::

    setup/func/SS: -0.028055 ns (at least 0), u_tile_in/entry[2].stored_place[2]$_DFF_P_/QN
      to u_tile_in/write_slice[3].reading_ram$_DFF_P_/D; 37 of 20728 endpoints miss
    hold/func/FF: -0.004946 ns (at least 0), u_packed_buf/hold_data[180]$_DFF_P_/QN
      to u_sector_out/sector_index[1]$_DFF_P_/SI; 3 of 20728 endpoints miss
    slew/func/SS: 7 pins over; worst u_stage_buf/ram[1].sram/hold17985/Y 0.3423 ns (at most 0.32)
    slew/func/TT: 78.936 ps (at most 60), u_packed_buf/entry_store[1].data[171]$_DFF_P_/CLK
    random: 117 differences from the RTL in 64 random runs of 20000 cycles:
      u_group_pack.strip_pair[12] in cycle 0 ...

The random compare (check rtl) is the only check that fails outright. The
equivalence proof and the testbench on the final netlist both pass, and
the cause of the difference was not found in this pass. Every miss stands
in ``signoff/pending``.

The scan shift simulation first read chain 7 as one flop short. The cell
models have no delay, so a flop behind more tree buffers took its
neighbour's new value at the same edge. With 20 ps from clock to output in
the simulation's flop models, all eight chains shift.

Not done in this pass: the clock pin slew and the last setup paths, which
want a second ECO round on the final route, and the cause of the random
compare difference.
