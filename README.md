# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t11](runs/chalet_zc_route_t11.png)

The picture is the routed top level of run t11: the four engines as macros under the bump map, the 60 um spine band across the middle, and the H-tree's nets in red.

**Status: not signed off.** The latest engine, run e7 (commit badedf0), carries the packed buffer's re-timed selects and ends in SIGNOFF FAIL: 24 checks pass, among them DRC, LVS, equivalence, IR drop and the gate-level bench, and the compare against the RTL passes every item. It misses setup by 15.8 ps on 4 endpoints, slew on 11 data pins, and clock pin slew (134.6 ps at TT on 6 pins), and its wire length moved from the recorded figure. The latest top, run t11 (commit 0ab365b), has the new power grid and was built on run e6's engine views: the grid, IR drop, routing, LVS, equivalence, the compare against the RTL and the gate-level bench pass, and setup (153.0 ps short on `out_ready`), hold (13.4 ps short at FF), port register skew and clock pin slew stay open. No top has been built on e7. Every miss stands in `signoff/pending`, and the run record is *Packed buffer, names and grid (fourth pass)*.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine signed off -15.8 ps setup (4 endpoints) and +1.8 ps hold at FF; top signed off -153.0 ps setup (1,104 endpoints, `out_ready`) and -13.4 ps hold at FF (600) | e7, badedf0; t11, 0ab365b |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, 60cc602 |
| latency | at most 32 cycles | 26 cycles | bench workload, 60cc602 |
| offset loop | one cycle, no multicycle path | window loop met, no exception in either SDC | e6 |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | flat timing at SS: 694.8 ps, 184.8 ps, 3.6 ps (at FF 410.3 ps, 125.2 ps, 2.9 ps), alike in func and shift; engine alone 284.7 to 353.0 ps at SS in e7 | e6 and t11, flat script of 7ac5fe6; e7 |
| hold buffers | under 10% of cell area | 2.42% over both levels (1,879 an engine, 4,138 in the spine) | e6 and t11 |
| SLVT cells | at most 25% | 0% at both levels | e6 and t10 |
| engine outline | about 1.4:1, 53% starting utilization | 196.128 x 140.4 um, frozen in the configuration, 1.40:1, 53.0% at the floorplan, 54.7% routed | e7 |
| channels between engines | at most 12 um | 12.0 um (band 60 um) | t10 |
| layers | engines to M5, top to M7, power M8 and M9 | engine signals on M2 to M5 and its clock on M4 and M5; top to M7 | e6 and t10 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.316%; top 1.711% (11.98 mV), the same on the bump points refreshed from t11 | e7; t11 |
| size | about 115,000 cells (planned) | 53,745 cells an engine at synthesis | e6 |

The size estimate rested on about 4,500 flops an engine, and the engine holds about 9,700. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- The top misses setup by 153.0 ps at SS (run t11). Nearly every miss starts at `out_ready`: 355 ps of outside delay, then about 540 ps of buffers and gates into the east register's input selects and the slices' state, which the RTL forms from `out_ready` within the cycle. An east path with two slots and registered pointers, which leaves `out_ready` 52 flop inputs instead of 1,363, passes the bench, coverage and mutants but is not in main, because no top has been built on it (design review, third review, T1 to T3). No ECO stage exists at the top.
- The spine's clock tree below its single tap takes about 390 ps at SS, so the spine's registers arrive 94 ps after the engines' in t11, the largest insertion is 694.8 ps against 590, 68 port registers stay outside the sign-off's 44.45 ps window, and 11 clock pins see 82.8 ps of slew at TT. Two spine taps at the stub junctions, with column buffers and delay at each subtree's root, brought the clock stage to a skew of 74.1 ps and a spine mean 0.8 ps from the engines' on t11's placement, but were not routed and are not in main (design review, third review, T4 to T9).
- Hold at the top misses by 13.4 ps at FF on 600 endpoints (the packed sector register into the skid), and the port budget check finds 23 of 66 engine pin figures outside the engine's budgets, both from the late spine clock.
- The top's grid of t11 gives the band's edge rails 83 via stacks each and keeps the stacks' M6 pads at 0.624 um: sign-off reads 1.71% of drop (30.8% in t10) and no judged DRC marker (1,550 in t10). The bump points moved with the M8 straps, and `signoff/chalet_zc.power.toml` was refreshed from t11; the drop reads 1.711% on both sets of points.
- The engine's compare against the RTL passes every item on run e7, whose synthesis kept every flop. That synthesis is committed again, with every synchronous reset placed as a kit gate at its flop's D pin. Without that, ABC folded the resets of three counter low bits into their next-state logic, where they read unknown through reset in the four-state simulation and reached `tile_credit`, `sector_valid` and `out_valid`. On the synthesized engine netlist the compare passes every item with 4 of 31,125 points left to random runs. No layout has been built from it with the reset gates yet.
- The engine misses setup by 15.8 ps on 4 endpoints (the write buffer's reader copy into the staging SRAM), slew on 11 data pins at SS, and clock pin slew (134.6 ps at TT on 6 pins). e7 ran with the tree script of e6. The committed tree script, run on e6's placement and routed (trial e6c), gave setup -5.3 ps, hold +3.8 ps and a routed register spread of 49.6 ps, but has not run on this RTL.
- The engine ECO stage repairs on extracted parasitics and legalises incrementally, but has not run to its end: routing only the changed nets stopped on DRT-1231 or crashed, and the run that routes every net again ran out of memory beside other routes. ENGINE_ECO stays 0.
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
- The testbench's expected bit strings and its decompressor share one author.
- `make signoff` has not been run in one go, and no release 1.0 exists. Run e7 was built from an empty build folder with `make engine-all`, and run t11 with `make top-final top-views` from t10's synthesis on e6's engine views; the sign-off steps were then run one by one (e7 with the engine's, e6 and t11 with the top's and the own scripts).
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
| four-state reset | no control output unknown after reset (22 items) on the final netlists of e6 and t11 and on the synthesized netlists of both levels with every flop kept (17 of 22 before the resets were placed at the D pins) |
| scan shift | all eight engine chains (e7) and the spine's four (t11) shift a pattern on the final netlists |
| floorplan targets | engine 24 of 24 on e7 and top 11 of 11 on t11 |
| cell mix | hold buffers 2.42% of cell area, no SLVT (e6 and t11) |
| flat timing | fails: setup -154.4 ps at SS, hold -5.1 ps at SS and -13.4 ps at FF over both levels, insertion 694.8 ps and skew 184.8 ps at SS; tap spread 3.6 ps passes (e6 and t11); fails on a SPEF that annotates too few nets (`tests/test_flat_timing.py`) |
| port budget | fails: 23 of 66 engine pin figures outside the engine's budgets (e6 and t11); fails on a budget made too small (`tests/test_port_budget.py`) |
| total IR drop | passes: engine 0.316% (e7) plus top 1.711% (t11) = 2.03% against 3% |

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
