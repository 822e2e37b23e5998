# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t10](runs/chalet_zc_route_small.png)

The picture is the routed top level of run t10, of the frozen RTL: the four engines as macros under the bump map, the 60 um spine band across the middle, and the H-tree's nets in red.

**Status: not signed off. RTL frozen at 60cc602.** Both levels of the frozen RTL have been built from an empty build folder, routed to GDS with no router violation, and run through `signoff` in both modes at every corner. The engine (run e6) ends in SIGNOFF OPEN: 24 checks pass, among them DRC, LVS, IR drop, clocks and the gate-level bench, and setup (27.4 ps short), hold (5.1 ps short), slew on 5 pins and the random compare against the RTL stay open. The top (run t10) ends in SIGNOFF OPEN: routing, LVS, equivalence, the compare against the RTL and the gate-level bench pass; setup misses by 160.6 ps on `out_ready`, static drop reads 30.8% because two supply rails at the band's edges have almost no vias to the grid, and 1,550 DRC markers of one rule come from the grid's via stacks. Every miss stands in `signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine signed off -27.4 ps setup (32 endpoints) and -5.1 ps hold at FF (1); top signed off -160.6 ps setup (1,253 endpoints, `out_ready`) and -13.2 ps hold at FF (294) | e6 and t10; 9acda0f |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, 60cc602 |
| latency | at most 32 cycles | 26 cycles | bench workload, 60cc602 |
| offset loop | one cycle, no multicycle path | window loop met, no exception in either SDC | e6 |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | flat timing at SS: 641.4 ps, 223.4 ps, 39.1 ps (at FF 374.6 ps, 159.7 ps, 33.7 ps); engine alone 282.8 to 348.6 ps at SS | e6 and t10 |
| hold buffers | under 10% of cell area | 2.33% over both levels (1,879 an engine, 3,761 in the spine) | e6 and t10 |
| SLVT cells | at most 25% | 0% at both levels | e6 and t10 |
| engine outline | about 1.4:1, 53% starting utilization | 196.1 x 140.4 um, 1.40:1, 53% at the floorplan, 54.5% routed | e6 |
| channels between engines | at most 12 um | 12.0 um (band 60 um) | t10 |
| layers | engines to M5, top to M7, power M8 and M9 | engine signals on M2 to M5 and its clock on M4 and M5; top to M7 | e6 and t10 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.227%; top 30.8% VDD and 28.9% VSS (two rails at the band's edges) | e6 and t10 |
| size | about 115,000 cells (planned) | 53,745 cells an engine at synthesis | e6 |

The size estimate rested on about 4,500 flops an engine, and the engine holds about 9,700. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- The top misses setup by 160.6 ps at SS. Nearly every miss starts at `out_ready`: 355 ps of outside delay, then about 540 ps of buffers and gates into the east register's input selects and the slices' state, which the frozen RTL forms from `out_ready` within the cycle. No ECO stage exists at the top (run record: both levels to GDS, third pass).
- The top's static drop reads 30.8% on VDD and 28.9% on VSS. The supply rail of the band's row next to each engine column reaches the M5 stripes by 9 vias, at the band's ends and the middle channel, against 83 on the next rail, since the stripes stop at the engines' halo. The rest of the band reads under 10 mV. The grid stage alone, run again on t10's database with the engines' halo at 0.3 um, gave those rails 83 vias each; its DRC and the rest of the flow were not run, so the committed grid script is unchanged.
- The top's DRC has 1,550 markers of one rule (M6 at most 640 nm across) at the grid's stacked vias from M5 to M8.
- The spine's clock tree below its tap takes about 390 ps at SS, so the spine's registers arrive 85 to 90 ps after the engines', the largest insertion is 641.4 ps against 590, and 133 port registers stay outside the sign-off's 44.45 ps window.
- Flat timing reads hold -90.0 ps at SS and -86.0 ps at FF from `in_data` into the ingress, where the top's sign-off reads -13.2 ps; the difference is not analysed. Its tap spread (39.1 ps) differs from the top's own tap report (6.8 ps) for reasons not analysed either.
- The engine's random compare against the RTL leaves 4,445 points to random runs, in which `sector_index` and 2,971 register next states differ. Equivalence with the synthesized netlist and the gate-level bench pass on the same layout. In e4c the same check left 117 points, traced to its reading merging the kept pair-width copies of `u_residual`; why e6 leaves more is not analysed, so this is not put down to the check.
- The engine misses setup by 27.4 ps on the sector reader's path into the packed buffer's entry selects, hold by 5.1 ps on one scan input, and slew on 5 pins at SS. The ECO stage, with its naming fault fixed, lost 6 ps of setup against the routed database, so the final database is taken from detailed routing.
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
- `make signoff` has not been run in one go. Both levels were built from an empty build folder with `make engine-all` and `make top-final` (the engine's final stage and views ran again after each of its two naming and ECO fixes, and the top started again from its floorplan on the corrected views), and the sign-off steps were then run one by one on runs e6 and t10.
- The top read its engine views from an early engine database in trial run t9; its build folder and figures are kept apart from the release's and serve only the decisions recorded for it.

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
| four-state reset | no control output unknown after reset (22 items), on the final netlists of e6 and t10 |
| scan shift | all eight engine chains and the spine's four shift a pattern on the final netlists of e6 and t10 |
| floorplan targets | engine 24 of 24 and top 11 of 11 on the final databases of e6 and t10 |
| cell mix | hold buffers 2.33% of cell area, no SLVT (e6 and t10) |
| flat timing | fails: setup -146.7 ps at SS, hold -90.0 ps at SS and -86.0 ps at FF over both levels, clock targets missed (e6 and t10) |

## Building

Each stage writes its database under `build/`, and a stage reruns when the content of its scripts, inputs or settings changes.

| command | result |
|---|---|
| `make engine-place` | engine synthesized, floorplanned, scan-swapped and placed in `build/czc_engine/` |
| `make engine-all` | the engine on through its clock tree, scan chains, routing, GDS and its views (LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in `build/czc_engine/views/`; `ENGINE_ECO=1` puts the ECO stage between routing and GDS |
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
