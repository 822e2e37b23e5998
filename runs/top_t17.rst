===========================================================
Top runs t16 and t17: scan pins, reset copies and Vt swaps
===========================================================

Run t17 builds the top from synthesis on run e11's views (SIGNOFF PASS),
through ``make signoff`` at 4 threads and 12 router threads. Trial run
t16 ran the same changes on e10's views up to global route, in a build of
its own, while e11 was routing. Against t15 they change:

* the scan pins, from the foot of the channel between the south engines
  to the foot of the port blocks, whose rows reach the south edge, with
  the spine's chains stitched from the die edges and their port buffers
  moved to their pins;
* the spine's reset stage 1, kept in four more copies, one for each
  engine's ``rst_n`` pin (RTL, ``czc_reset_pipe``);
* the scan pins in the engine port budget repair (60 ps at FF, 700 ps at
  SS);
* an inner hold margin of 10 ps at register data pins, by delay cells;
* a second ``repair_design`` after the hold and budget cells at global
  route;
* the stall registers and their inverters between the ``sector_stall``
  pins that they drive;
* the Vt swap stage after detailed routing (record *Engine run e11*).

Trial t16
=========

Each t16 stage that failed led to a change before t17 reached it:

.. list-table::
   :header-rows: 1

   * - t16 finding
     - figure
     - change
   * - engine port registers moved to their pins before repair
     - tap split moved to 189.2 um, a gate clone across it, clock pin slew
       162.4 ps at TT, largest insertion 632.5 ps at SS
     - move taken out (commit 742b614)
   * - spine ``scan_out`` buffers left in the band
     - -261.8 ps at the tree stage (359 ps of wire on ``scan_out[32]``)
     - buffers at their pins (commit 969dc70)
   * - inner hold margin by ``repair_timing`` on every path
     - hold cells on ``out_ready``: -71 to -155 ps at the tree stage
     - delay cells at register data pins only, ports left out
   * - ``stall_west`` placed at x 378 um
     - -63.6 ps into engines 0 and 2 at global route
     - stall registers between their pins

The first t17 try placed ``stall_west`` between its pins but left its
inverter at x 379 um, which took the path to -127.6 ps at the tree stage.
The inverter now moves with it, and the second try read -29.9 ps at the
same stage, on ``rst_n`` into ``in_ready`` as in t15 (-28.8 ps).
The first try's tree stage had also crashed in the inner hold repair,
which read setup slack while it still held the hold paths.
