# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t6](runs/chalet_zc_route_small.png)

The picture is the routed top level of run t6, of the RTL before the freeze: the four engines as macros under the bump map, the spine band across the middle, and the H-tree's nets in red.

**Status: not signed off. RTL frozen at 60cc602.** Both levels have been routed to GDS and run through `signoff` once in both modes at every corner. The engine (run e4c) ends in SIGNOFF FAIL on the random compare against the RTL, which is a fault of the check (see Open items), with setup 28.1 ps short, hold 4.9 ps short and a few slew misses open; DRC, LVS, routing, the grid and IR drop pass. The top's routed run t6 ends in SIGNOFF FAIL on timing, routing, DRC, LVS and IR drop, because its band centre overflowed in global routing and the spine's clock was routed through it. Its layout is of the RTL before the freeze. The freeze's `czc_egress` changes and a 50 um band were placed and taken to global route (runs t7 and t8), but no top of the frozen RTL has been routed or signed off yet. Every miss stands in `signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine placed +13.2 ps, signed off -28.1 ps setup (37 endpoints) and -4.9 ps hold at FF (3); top of the frozen RTL placed -7.7 ps with ideal clocks, -83.2 ps after its clock tree; top of the earlier RTL signed off -223.4 ps setup and -141.1 ps hold | e4c, t8 and t6; 12f1ced, 9c8caae and 8660770 |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, 60cc602 |
| latency | at most 32 cycles | 26 cycles | bench workload, 60cc602 |
| offset loop | one cycle, no multicycle path | window loop met, no exception in either SDC | e4c |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | flat timing at SS: 842 ps, 316 ps, 35.2 ps (at FF 509 ps, 219 ps, 30.2 ps); engine alone 349 to 484 ps at SS; top of the frozen RTL at its clock tree 738 ps, 162 ps, 6.9 ps (estimate) | e4c, t6 and t8 |
| hold buffers | under 10% of cell area | 3.85% over both levels (3,107 an engine, 5,176 in the spine); 2,675 in the spine of the frozen RTL after its clock tree (3.32% of its cells) | e4c, t6 and t8 |
| SLVT cells | at most 25% | 0% at both levels | e4c and t6 |
| engine outline | about 1.4:1, 53% starting utilization | 196.1 x 140.4 um, 1.40:1, 53% at the floorplan, 55% routed without fill | e4c |
| channels between engines | at most 12 um | 12.0 um (band 50 um since t7) | t6, t8 |
| layers | engines to M5, top to M7, power M8 and M9 | engine signals on M2 to M5 and its clock on M4 and M5; top to M7 | e4c and t6 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.23% (sign-off); top 43.9% VDD and 45.8% VSS, read on a layout with a VDD to VSS short | e4c and t6 |
| size | about 115,000 cells (planned) | 53,745 cells an engine at synthesis | e4c |

The size estimate rested on about 4,500 flops an engine, and the engine holds about 9,700. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- No top of the frozen RTL has a detailed route. Run t8 (50 um band) stopped in hold repair on its global route: the band centre overflowed again (307, against 7 in run t7), clock nets among it, and the spine's registers reached 836 ps at SS. Its sign-off, flat timing, IR drop and scan shift are not run (run record: top to GDS, second pass).
- The top's last sign-off (run t6, RTL before the freeze) overflowed 1,351 at the band centre, and its timing, routing, DRC, LVS and IR figures follow from that (run record: top to GDS, first pass).
- In run t8, `out_ready` into the east register slices' state copies misses by 83.2 ps after the clock tree, because those copies run on the free clock and were clocked 115 ps ahead of the mean, and synthesis still shares part of their next-state logic. Hold from them into the east register misses by 106.7 ps at global route.
- The clock insertion target of 590 ps cannot be met by the top alone: the engine's register insertion (349 to 484 ps at SS) sits on H-tree taps of 227 to 234 ps.
- The engine's random compare against the RTL is a fault of the check (a `tool:` row in `signoff/pending`). Its own reading of the RTL merges the kept pair-width copies of `u_residual` into two registers, since keep on a wire does not stop Yosys's opt_merge, and its random runs then start the netlist's extra copies from their own values, so `u_group_pack.strip_pair` differs from cycle 0. Every register's next state, clock and reset and every output are proved. No own check stands in for it. The top's RTL now keeps register copies too (the stall per engine column and four state copies per east register slice), which the same check will read the same way.
- The engine misses setup by 28.1 ps on the tile input's staging choice, hold by 4.9 ps on three scan inputs, slew on 7 pins at SS and clock pin slew on 5 flops at TT. The ECO stage routes the whole block again, which gave back most of the setup it had repaired.
- The engine's SRAM clock pins lead its registers by 47 to 56 ps at SS and 19 to 27 ps at FF, short of the planned 60 ps; hold buffers cover their input hold.
- The engine's scan ports now leave the top 255 ps of channel wire with no margin. In the flat run, `scan_in[19]` misses its path into an engine by 26.1 ps in mode func.
- The scan shift simulation has zero-delay cells, so the flops get 20 ps from clock to output there. It checks the chains' connections, not their hold.
- Surviving mutants. Each was given a directed scenario or a stricter check first. What is left cannot change any port behaviour that the specification fixes:

  | level | mutant | why it survives |
  |---|---|---|
  | czc_engine | `czc_plane_predict` row base at beat 1 | equivalent: the other arm computes the same sum, u(0,1) = a + gy |
  | chalet_zc | `czc_reset_pipe` stage 2 in the spine reset | removes one spine reset cycle that is always followed by another; only the data of invalid lanes can differ |
  | chalet_zc | `czc_residual` plane fetch limit | delays a plane word fetch by at most a cycle; pass 2 needs one word every four cycles |
  | chalet_zc | `czc_residual` plane queue pointer bit | equivalent: the pointer never reaches the value where the bit matters |

- The packed buffer's other-RAM drain mutant is caught by a stall-and-release round that depends on where the packer sits against the sector reader. A pass 2 two or more stages longer or shorter would stop it reaching the full-buffer case, and it would still pass.
- Two random runs (seeds 1505 and 9226) were chosen because they make pass 2 lose two staging reads between beats 0 and 1 of a tile, which catches three predictor hand-off mutants. A timing change in the RTL can move that event, so these are picked seeds, not a directed test.
- The bench is two-state (Verilator). Unknowns after reset are checked only by the four-state reset simulation in Icarus, on the final netlists.
- The flat timing script checks that each SPEF exists, not how many nets it annotates, and judges the clock targets in mode func only.
- The testbench's expected bit strings and its decompressor share one author.
- `make signoff` has not been run from a clean checkout in one go. Its steps were run one by one on the databases of runs e4c and t6.
- An engine pass with a reworked clock tree (run e5) reached global route only: register spread 58 ps and mean insertion 332 ps at SS against 128 ps and 426 ps for e4c at that stage, setup -32.0 ps. Its detailed route, ECO and views did not finish, so e4c's figures stand, and the committed engine flow is e5's, not e4c's.

## Tests

The test command is `make check`. It runs the model tests and the tests of the project's own check scripts (pytest), the testbench, coverage and mutants at both levels with `signoff`, the engine flow through global placement with its early sign-off and the floorplan and scan target script, the top's synthesis with its early sign-off, and the four-state reset simulation in Icarus. CI runs it through `.ci/run`.

| check | result |
|---|---|
| testbench, eleven runs | BENCH PASS in every run, at both levels |
| coverage | 100% of lines (614) and branches (275) at the engine, and passes at the top (90% required) |
| mutants | pass at both levels (engine 1 survivor, top 3, listed under Open items) |
| own check scripts | each fails on a bad input (`tests/test_own_checks.py`) |
| engine early sign-off | lock, placement, exceptions, constrained, sdc pass |
| top early sign-off | lock, exceptions, constrained, sdc pass |
| four-state reset | no control output unknown after reset (22 items), on the final netlists |
| scan shift | all eight engine chains and the spine's four shift a pattern on the final netlists |
| floorplan targets | engine 24 of 24 and top 11 of 11 on the final databases |
| cell mix | hold buffers 3.85% of cell area, no SLVT |
| flat timing | fails: setup -223.4 ps and hold -141.1 ps over both levels, clock targets missed |

## Building

Each stage writes its database under `build/`, and a stage reruns when the content of its scripts, inputs or settings changes.

| command | result |
|---|---|
| `make engine-place` | engine synthesized, floorplanned, scan-swapped and placed in `build/czc_engine/` |
| `make engine-all` | the engine on through its clock tree, scan chains, routing, the ECO stage, GDS and its views (LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in `build/czc_engine/views/` |
| `make top-final` | the top from synthesis to its merged GDS in `build/chalet_zc/` (needs the engine's views) |
| `make engine-scan-shift`, `make top-scan-shift` | the scan shift simulation through every chain of each final netlist |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make flat-timing` | flat timing of both levels with parasitics, and the clock targets |
| `make signoff` | both levels to GDS, then `signoff` at both levels and every own check; fails at the end if any of them failed |
| `make check` | the landing checks above |

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest (Debian's python3-pytest, which `.ci/run` installs).

## Documents

- [Chalet-ZC specification](doc/specification.rst): the compression format, the microarchitecture, memories and their access plans, the cycle model, latency, size, port budgets, floorplan, clocking, power and scan.
- [Chalet-ZC interface](doc/interface.rst): the ports and registers, and what happens where requests meet.
- [Design review](doc/design_review.rst): the review table.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
