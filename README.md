# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t12](runs/chalet_zc_route_t12.png)

The picture is the routed top level of run t12: the four engines as macros under the bump map, the 60 um spine band across the middle, and the H-tree's nets in red.

**Status: not signed off, and release 1.0 is not declared.** Runs e8 (engine) and t12 (top) came from one `make signoff` started in a clean clone of commit 56ce02f with an empty build folder. The top's global route stopped twice on the H-tree layer check, so the top went on from its global route at commit cad6b59 and the remaining sign-off steps ran one by one; the record *Release run e8 and t12 (fifth pass)* lists every move of the clone. The engine ends in SIGNOFF OPEN (26 checks pass, the compare against the RTL among them; setup -17.5 ps on 11 endpoints, hold -2.7 ps at FF on 9 scan inputs, and clock pin slew 106.1 ps at TT on 3 pins stay open). The top ends in SIGNOFF OPEN (26 checks pass, DRC, LVS, IR drop, port register skew and the gate-level bench among them; setup, hold, clock pin slew, data slew and levels stay open). `signoff run --release` gives SIGNOFF FAIL at both levels on the same open checks. Every miss stands in `signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine signed off -17.5 ps setup (11 endpoints) and -2.7 ps hold at FF (9); top signed off -35.0 ps setup (10 endpoints, `scan_in` into the engines in mode func), -53.3 ps output setup (559, `out_data`) and -9.2 ps hold at FF (320) | e8, 56ce02f; t12, cad6b59 |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, 60cc602 |
| latency | at most 32 cycles | 26 cycles | bench workload, 60cc602 |
| offset loop | one cycle, no multicycle path | window loop met, no exception in either SDC | e6 |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | flat timing at SS: 599.8 ps, 92.3 ps, 24.5 ps (at FF 332.7 ps, 63.2 ps, 16.5 ps), alike in func and shift; engine alone 295.3 to 357.9 ps at SS | e8 and t12, cad6b59 |
| hold buffers | under 10% of cell area | 1.84% over both levels (1,248 in the spine, 1.62% of its cells) | e8 and t12 |
| SLVT cells | at most 25% | 0% at both levels | e6 and t10 |
| engine outline | about 1.4:1, 53% starting utilization | 196.128 x 140.4 um, frozen in the configuration, 1.40:1, 53.0% at the floorplan (e7) | e7, e8 |
| channels between engines | at most 12 um | 12.0 um (band 60 um) | t10 |
| layers | engines to M5, top to M7, power M8 and M9 | engine signals on M2 to M5 and its clock on M4 and M5; top to M7, the H-tree's trunk and columns on M6 and M7 and its bar 139 um on M4 at global route | e8 and t12 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.227%; top 1.711%; both levels 1.937% | e8; t12 |
| size | about 115,000 cells (planned) | 54,469 cells an engine at synthesis | e8 |

The size estimate rested on about 4,500 flops an engine, and the engine holds about 9,700. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- The top misses output setup by 53.3 ps at SS on 559 of 1,276 east outputs (run t12). The paths start at the east slots' read pointer copies and reach `out_data` through about 240 ps of wire buffers, because the slots and their selects sit in the middle of the band. Placing them in the east port block (design review, T3) was not built. `out_ready` itself has left the setup list (t11: -153.0 ps on 1,104 endpoints).
- The top misses setup by 35.0 ps on 10 register paths, `scan_in` bits into the engines' scan inputs in mode func, and hold by 9.2 ps at FF on 320 endpoints (the ingress's west register into its skid). No ECO stage exists at the top.
- The H-tree's bar leaves M6 under congestion: at global route it lies 139 um on M4 and 58 um on M6. Routing the H-tree's nets alone before the rest did not hold it there, so the stage's layer check reports FAIL and lets the flow go on.
- The east side's gate branch root stands 40 um from its tap and reads 240.9 ps at SS against 217.6 ps at engine 0, so the tap spread is 24.5 ps against 15. The engine's latest flop, 357.9 ps behind its pin, gives a largest insertion of 599.8 ps against 590 (flat timing).
- Port register skew at the top now passes at SS, TT and FF (t11: 85.3 ps at SS against 44.45). One clock pin, `u_egress.spine_sector[788]`, sees 129.1 ps of slew at TT against 60, and data slew exceeds 0.32 ns on 9 pins at SS (worst 0.347 ns, a wire buffer on an east path).
- The port budget check finds 26 of 66 engine pin figures outside the engine's budgets (t11: 23): `sector_stall` arrives up to 267.9 ps after the engine's mean against 180 at SS, the scan pins miss their 700 ps by up to 55 ps in mode func, and at FF the spine's outputs into the engines arrive as early as 25.5 ps against 40 while the engines' outputs into the spine need their data held up to 58.2 ps longer than the budget's 0. Flat timing finds the same sector paths 9.8 ps short of hold.
- The engine misses setup by 17.5 ps on 11 endpoints (the tile reader's `stored_place` into the staging SRAM's address), hold by 2.7 ps at FF on 9 scan inputs, and clock pin slew (106.1 ps at TT on 3 pins). The slew comes from one slew buffer that the tree script left 83 um from its three flops.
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
- `make signoff` has not yet run in one go from a clean checkout to its end: in the fifth pass the top's global route stopped on the H-tree layer check, and the top was continued by hand from that stage (record *Release run e8 and t12 (fifth pass)*).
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
| four-state reset | no control output unknown after reset (22 items) on the final netlists of e8 and t12; 17 of 22 on netlists with every flop kept before the resets were placed at the D pins |
| scan shift | all eight engine chains (e8) and the spine's four (t12) shift a pattern on the final netlists |
| floorplan targets | engine 24 of 24 on e8 and top 11 of 11 on t12 |
| cell mix | hold buffers 1.84% of cell area over both levels, no SLVT (e8 and t12) |
| flat timing | fails: setup -64.6 ps at SS, hold -9.8 ps at SS and -9.2 ps at FF, insertion 599.8 ps and tap spread 24.5 ps at SS; skew 92.3 ps passes (e8 and t12); fails on a SPEF that annotates too few nets and on a missing spine tap (`tests/test_flat_timing.py`) |
| port budget | fails: 26 of 66 engine pin figures outside the engine's budgets (e8 and t12); fails on a budget made too small (`tests/test_port_budget.py`) |
| total IR drop | passes: engine 0.227% (e8) plus top 1.711% (t12) = 1.94% against 3% |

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
