# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Placed top level, run t3](runs/chalet_zc_place_small.png)

The picture is the placed top level (run t3): the four engines as macros, the bump map, the reserved H-tree corridor and the spine band.

**Status: not signed off.** Both levels are synthesized at full size and placed on the designed floorplan. The engine has been taken once through scan, its clock tree and routing to GDS and its views, and its sign-off run failed on setup (-117 ps), hold (-17 ps) and slew. The top's clock tree, routing and GDS are not done. Every miss stands in `signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine placed WNS +1.2 ps, routed -116.8 ps setup and -16.8 ps hold at FF (sign-off); spine placed WNS -64.1 ps with scan flops against the engine's views, all on engine scan outputs in mode func | e2, e3 and t4 |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, ef5a50b |
| latency | at most 32 cycles | 26 cycles | bench workload, ef5a50b |
| offset loop | one cycle, no multicycle path | window loop met at placement, no exception in either SDC | e2 |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | engine alone 278 to 366 ps at SS, skew 82.7 ps; the top's H-tree is reserved but not built | e3 |
| hold buffers | under 10% of cell area | 4.3% in the routed engine with the placed top (4,184 hold cells an engine) | e3 and t3 |
| SLVT cells | at most 25% | 0% (LVT 51%, RVT 49%) in the engine; the spine maps to LVT and RVT only | e2 |
| engine outline | about 1.4:1, 53% starting utilization | 196.1 x 140.4 um, 1.40:1, 53% at the floorplan, 54% placed | e2 |
| channels between engines | at most 12 um | 12.0 um | t4 |
| layers | engines to M5, top to M7, power M8 and M9 | engine wires on M2 to M5 only (sign-off wire lengths); top as set in its flow | e3 and t4 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.23% (sign-off); top not run | e3 |
| size | about 115,000 cells (planned) | 245,431 cells at synthesis (53,918 an engine, 29,759 spine) | e3 and t4 |

The size estimate rested on about 4,500 flops an engine, and the engine holds 9,491. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- The top's clock tree, routing, GDS and sign-off run are not done, so flat timing, the clock targets and the total IR drop have not been measured (rows in `signoff/pending`).
- The engine misses setup by 117 ps on the SRAM write data and hold by 17 ps at FF, and 943 pins break the slew limit at SS (run record: engine to GDS).
- The engine scan outputs miss the top's 445 ps output budget in mode func by 64.1 ps at placement (run t4), so the top's placed WNS is outside the 5% bound. The engine's own func budget for its scan ports has to change (run record: spine band height).
- Surviving mutants. Each was given a directed scenario or a stricter check first. What is left cannot change any port behaviour that the specification fixes:

  | level | mutant | why it survives |
  |---|---|---|
  | czc_engine | `czc_plane_predict` row base at beat 1 | equivalent: the other arm computes the same sum, u(0,1) = a + gy |
  | czc_engine | `czc_packed_buf` read arbitration (two mutants) | a packed read retries one cycle later when the write buffer is full; data is unchanged and no specified rate drops |
  | chalet_zc | `czc_reset_pipe` stage 2 in the spine reset | removes one spine reset cycle that is always followed by another; only the data of invalid lanes can differ |
  | chalet_zc | `czc_residual` plane fetch limit | delays a plane word fetch by at most a cycle; pass 2 needs one word every four cycles |
  | chalet_zc | `czc_residual` plane queue pointer bit | equivalent: the pointer never reaches the value where the bit matters |

- Two random runs (seeds 1505 and 9226) were chosen because they make pass 2 lose two staging reads between beats 0 and 1 of a tile, which catches three predictor hand-off mutants. A timing change in the RTL can move that event, so these are picked seeds, not a directed test.
- The bench is two-state (Verilator). Unknowns after reset are checked only by the four-state reset simulation in Icarus, on the synthesized netlists (the top has no final netlist yet).
- The flat timing, cell mix and IR total scripts have only run on stand-in inputs (placed netlists without parasitics), because the top is not routed.
- The testbench's expected bit strings and its decompressor share one author.

## Tests

The test command is `make check`. It runs the model tests (pytest), the testbench and mutants at both levels with `signoff`, the engine flow through global placement with its early sign-off and the floorplan and scan target script, the top's synthesis with its early sign-off, and the four-state reset simulation in Icarus. CI runs it through `.ci/run`.

| check | result |
|---|---|
| testbench, eleven runs | BENCH PASS in every run, at both levels |
| coverage | 100% of lines and branches at the top |
| mutants | pass at both levels (engine 3 survivors of 50, top 3 of 50, listed under Open items) |
| engine early sign-off | lock, placement, exceptions, constrained, sdc pass |
| top early sign-off | lock, exceptions, constrained, sdc pass (engine paths wait for its views) |
| four-state reset | no control output unknown after reset (22 items) |
| scan shift | all eight engine chains shift a pattern on the final netlist |

## Building

| command | result |
|---|---|
| `make engine-place` | engine synthesized, floorplanned, scan-swapped and placed in `build/czc_engine/` |
| `make top-place` | top synthesized, floorplanned and placed in `build/chalet_zc/` (needs the engine's views in `build/czc_engine/views/`) |
| `make engine-all` | the engine on through scan stitching, clock tree, routing, GDS and its views in `build/czc_engine/views/` |
| `make engine-scan-shift` | the scan shift simulation through all eight chains of the engine's final netlist |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make flat-timing` | flat timing of both levels with parasitics, and the clock targets (needs both final databases) |
| `make check` | the landing checks above |

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest (Debian's python3-pytest, which `.ci/run` installs).

## Documents

- [Chalet-ZC specification](doc/specification.rst): the compression format, the microarchitecture, memories and their access plans, the cycle model, latency, size, port budgets, floorplan, clocking, power and scan.
- [Chalet-ZC interface](doc/interface.rst): the ports and registers, and what happens where requests meet.
- [Design review](doc/design_review.rst): the review table.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
