# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t24](runs/chalet_zc_route_t24.png)

The picture is the routed top level of trial t24 (sector registers at their engine pins): the four engines as macros under the bump map, the 60 um spine band across the middle, and the H-tree's nets in red. The clean run t25c drew the same picture byte for byte, since its final netlist is t24's. Release 1.0's top is run t13 (`runs/chalet_zc_route_t13.png`).

**Status: commit cd57f22 is signed off at both levels.** One `make signoff` from a fresh clone of cd57f22 with an empty build folder ran to its end in 3 h 28 min without a step by hand (record *The clean run of cd57f22 (e14 and t25c), and ECO trials t20e and e14e*):

- engine, run e14: **SIGNOFF PASS czc_engine** (27 checks pass; setup +6.2 ps, hold +3.1 ps at FF);
- top, run t25c: **SIGNOFF PASS chalet_zc** (29 checks pass; setup +4.8 ps, hold +3.1 ps at FF);
- every own check passes: the flat run in both modes (insertion 532.5 ps, skew 62.7 ps, tap spread 12.9 ps at SS), the port budget check (66 of 66), both scan shifts, both floorplan checks, the cell mix (2.97%), the reset check and the total IR drop (1.970%).

`signoff run --release` on the clean run's results also gives **SIGNOFF PASS** at both levels (28 checks pass at the engine, 30 at the top).

The commits after cd57f22 change the ECO stage, which both levels leave out by default (`ENGINE_ECO=0`, `TOP_ECO=0`), the top's swap stage, which now renames the channel repeaters apart from their nets before extraction, and an option of the port budget procedures that only the ECO stage passes. They have not been built by one `make signoff` from a clean checkout. From t25c's databases, the head's tree repair, global route, swap and final stages each rebuilt t25c's database byte for byte; the detailed route stage and the engine's stages did not change.

Release 1.0 (commit 25e5547, runs e9 and t13, record *Release 1.0 run, e9 and t13*) ended in SIGNOFF OPEN at both levels and is not signed off; the record keeps its figures.

## Targets

Release 1.0 figures are from runs e9 and t13 on commit 25e5547. Later figures name their run; the signed-off figures are those of runs e14 and t25c on commit cd57f22.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 889 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | engine signed off -16.6 ps setup (11 endpoints) and -2.3 ps hold at FF (7); top signed off -55.2 ps output setup (647, `out_data`), -17.4 ps setup (5, `scan_in` into the engines in mode func) and -29.8 ps hold at FF (403). Run e10: +3.3 ps setup, -3.4 ps hold at FF (5). Run t15: -25.8 ps setup (5, `scan_in` in mode func), -7.0 ps hold at FF (303). **Run e11: +6.2 ps setup, +3.1 ps hold at FF, SIGNOFF PASS; run e12 (clean run): +6.9 ps, +3.1 ps, SIGNOFF PASS.** Run t17 on e11's views: setup -2.1 ps (1 endpoint). Run t18r on e12's views: setup +11.7 ps, hold -0.7 ps at SS on 1 endpoint, met at TT and FF. **Run e13 (clean run): +6.2 ps, +3.1 ps, SIGNOFF PASS.** Run t20c on e13's views: setup +6.6 ps, hold +3.0 ps at FF, every slack item met. Trial t22 on e11's views: setup +7.0 ps, hold -0.5 ps at FF on 1 endpoint. Trial t24 on e11's views: setup +4.8 ps, hold +3.1 ps at FF, every slack item met. **Runs e14 and t25c (clean run): engine +6.2 ps setup, +3.1 ps hold at FF; top +4.8 ps setup, +3.1 ps hold at FF (+13.1 ps at SS, +7.1 ps at TT); SIGNOFF PASS at both levels.** ECO trial t20e on t20c: +6.3 ps, +3.0 ps at FF, SIGNOFF PASS | e9, t13, 25e5547; e10; t15, 1a09c47; e11, 02ee516; t17; e12 and t18r, 9de5175; e13 and t20c, f1b053f; t22, fa56fc7; t24, 4ba5d58; **e14 and t25c, cd57f22**; t20e, b7fb41f |
| rate | 128 tile bytes per cycle | 128.0 in every phase | bench workload, 60cc602 |
| latency | at most 32 cycles | 26 cycles | bench workload, 60cc602 |
| offset loop | one cycle, no multicycle path | window loop met, no exception in either SDC | e6 |
| clock insertion, skew, tap spread | 590 ps, 100 ps, 15 ps | flat timing at SS: 611.4 ps, 118.7 ps, 45.6 ps (at FF 346.8 ps, 87.4 ps, 33.2 ps), alike in func and shift; engine alone 295.4 to 356.6 ps at SS. Run t15 on e10's views: 549.6 ps, 67.0 ps, 9.8 ps at SS (met; the tap count check fails on a fifth spine tap). Run t17 on e11: 527.0 ps, 63.5 ps, 10.9 ps at SS and 288.0 ps, 46.6 ps, 6.6 ps at FF, tap count met. Run t18r on e12: 528.1 ps, 65.4 ps, 10.6 ps at SS and 287.9 ps, 46.6 ps, 6.4 ps at FF. Run t20c on e13: 526.4 ps, 63.2 ps, 10.6 ps at SS and 287.6 ps, 46.2 ps, 6.3 ps at FF. Trial t22 on e11: 538.2 ps, 69.0 ps, 13.2 ps at SS and 295.9 ps, 53.6 ps, 9.4 ps at FF. Trial t24 on e11: 532.5 ps, 62.7 ps, 12.9 ps at SS and 292.2 ps, 49.6 ps, 9.2 ps at FF, every item met in both modes. **Runs e14 and t25c (clean run): 532.5 ps, 62.7 ps, 12.9 ps at SS, every item met in both modes** | e9 and t13, 25e5547; t15, 1a09c47; e11 and t17; e12 and t18r, 9de5175; e13 and t20c, f1b053f; t22, fa56fc7; t24, 4ba5d58; **e14 and t25c, cd57f22** |
| hold buffers | under 10% of cell area | 1.79% over both levels (1,063 in the spine, 1.39% of its cells). Run t15: 818 in the spine (1.13% of its cells), plus 1,614 port budget delay cells that its cell mix did not count (about 2% more of the spine's cells, estimated). Run t17: 3,492 hold, inner margin and budget cells, 3.65% of the spine's cell area (final stage report). Runs e12 and t18r: 2.90% over both levels (4,691 at the top, 2,724 an engine). Runs e13 and t20c: 2.91%; e11 and t22: 3.00%; e11 and t24: 2.97%; **e14 and t25c (clean run): 2.97%** | e9 and t13; t15; t17; e12 and t18r; e13 and t20c; t22; t24; e14 and t25c, cd57f22 |
| SLVT cells | at most 25% | 0% at both levels | e9 and t13 |
| engine outline | about 1.4:1, 53% starting utilization | 196.128 x 140.4 um, frozen in the configuration, 1.40:1, 53.0% at the floorplan (e7) | e7, e9 |
| channels between engines | at most 12 um | 12.0 um (band 60 um) | t13 |
| layers | engines to M5, top to M7, power M8 and M9 | engine signals on M2 to M5 and its clock on M4 and M5; top to M7, the H-tree's trunk and columns on M6 and M7 and its bar 33 um on M4 and 181 um on M6 at global route | e9 and t13 |
| static IR drop | 3% (0.5% engine, 2.5% top) | engine 0.227%; top 1.711%; both levels 1.937%. Run t15: top 1.713%. Runs e12 and t18r: 0.256% plus 1.714% = 1.970%; runs e13 and t20c, e11 and t24, and **e14 and t25c (clean run)**: 0.256% plus 1.714% = 1.970% | e9; t13; t15; e12 and t18r; e13 and t20c; t24; e14 and t25c, cd57f22 |
| size | about 115,000 cells (planned) | 54,469 cells an engine at synthesis | e9 |

The size estimate rested on about 4,500 flops an engine, and the engine holds about 9,700. The Chalet-ZC specification (Size) corrects the planned size, and no function was cut.

## Open items and weaknesses

- Release 1.0 (e9 and t13) is not signed off at either level, and `signoff run --release` fails at both. Commit cd57f22 is signed off (e14 and t25c); the items below say what stays open after it.
- The head commits after cd57f22 were not built by one `make signoff` from a clean checkout (see the status above for what was compared instead).
- Trial t22 missed hold by 0.5 ps at FF from `out_ready` into `read_slot`, the spine's latest flop, against sign-off's FF port reference register, which arrives 73 ps before it. The flow picks one port reference for both corners and sign-off one a corner (design review, S22). t24 gives the registers that input ports reach the boundary hold margin at global route where setup allows, and meets hold; the cause, one reference for both corners, remains. Trial t23 had given input port paths the inner margin at the tree repair instead, which left an `in_data` path at -12.0 ps at global route.
- The clean run of f1b053f (t20c) missed slew by 3.5 ps on one pin, an inverter behind `u_egress.packed_sector[707]`, an LVT flop whose QN also drives a long scan hop, so the swap stage had no stronger twin to give. t22, t24 and t25c have no such pin, and the default flow has nothing that stops the case from coming back; the ECO stage (`TOP_ECO=1`) repaired it in trial t20e, which then signed off.
- The `rst_n` path into the four ingress `in_ready` registers misses setup before routing (-39.5 ps at global route in t17, -29.5 ps in t15). `rst_n` must stay at the middle of the south edge, so its wire runs about 140 um up the plain channel and then to the west edge. A low-resistance layer for that wire, or the clearing of `in_ready` one cycle later, is proposed (design review, R3) and not yet tried.
- The ECO stage routes only the nets that it changes. At the top (trial t20e) its first try ended six passes with 13 shorts, and the second try, which also routed the 26 nets of those shorts, routed clean; sign-off then passed (record *The clean run of cd57f22 (e14 and t25c), and ECO trials t20e and e14e*). It is not in the default flow (`TOP_ECO=0`, `ENGINE_ECO=0`), and at the engine (trial e14e) its second try stopped on 298 violations, mostly M1 and M2 spacing, after the first had stopped on DRT-1231; third and fourth tries by hand, with the nets of the earlier lists, ended on 2 and then 0 violations (setup -16.3 to +0.2 ps, hold -4.3 to +8.6 ps in the stage's own figures; not signed off). The make rule still falls back to a full route after two tries. Its SS budget sizing's take-back was run only in a session stopped before routing.
- The port budget check: in the clean run (t20c) engine 2's sector outputs reach 265.2 ps against 220 (38 pins) and engine 0's 255.5 ps (10 pins), and three engine 2 inputs 203.8 ps against 180. With the sector registers at their pins and the sizing pass, t22 missed one figure (engine 1's `sector_valid`, 220.8 ps), and t24, with the FF budget repair on the global route's parasitics, passes 66 of 66. Delaying the capture clock instead (trials t20 and t21) cost as much at FF as it gave at SS and was taken out.
- Design review S12 to S15 (the chain hops between gate parts, the FF budget margin on outputs, the swap stage's guard, hold at TT in the flow) and S22 (one port reference for both corners in the flow) are open; see the ninth and tenth reviews.
- The engine's register spread at SS is 56.6 ps in e11 against the aim of about 40. The flat skew target (100 ps) does not need less.
- The engine's scan hold margin also reaches each chain's first flop, which is fed from `scan_in` (design review, S3). e11 shows no miss there.
- The farthest scan wire, from the south-west corner to engine 0, is about 318 um; with the even repeaters the top uses at most 226.4 ps of its 255 ps in t18 (design review, S5).
- The engine did not repeat to the last cell in the clean run of 9de5175 (e12 against e11); the clean runs of f1b053f (e13) and cd57f22 (e14) gave e11's figures again. Trials t18 to t24 used e11's views, t18r e12's, t20c and t20e e13's, and t25c e14's.
- The top's swap and ECO stages read their SPEF without parasitics on the 222 channel nets until commit b7fb41f, since the channel repeaters carried the nets' names (1,001 STA-1652 warnings). Sign-off and the flat run read the final stage's SPEF, whose names were already apart. The swap made the same swaps with the names apart on t20c and t25c.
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
| four-state reset | no control output unknown after reset (22 items) on the final netlists of e9 and t13; 17 of 22 on netlists with every flop kept before the resets were placed at the D pins |
| scan shift | all eight engine chains (e9) and the spine's four (t13) shift a pattern on the final netlists |
| floorplan targets | engine 24 of 24 on e9 and top 11 of 11 on t13 |
| cell mix | hold buffers 1.79% of cell area over both levels, no SLVT (e9 and t13) |
| flat timing | fails on e9 and t13: setup -55.2 ps and hold -35.9 ps at SS, hold -29.8 ps at FF, insertion 611.4 ps, skew 118.7 ps and tap spread 45.6 ps at SS. On e9 and t14 every clock target passes in both modes (551.8 ps, 80.8 ps, 9.3 ps at SS), and setup (-63.7 ps, `scan_in` in mode func) and hold at FF (-13.6 ps) fail. Fails on a SPEF that annotates too few nets and on a missing spine tap (`tests/test_flat_timing.py`) |
| port budget | fails: 25 of 66 engine pin figures outside the engine's budgets on e9 and t13, 29 on e9 and t14; fails on a budget made too small (`tests/test_port_budget.py`) |
| total IR drop | passes: engine 0.227% (e9) plus top 1.711% (t13) = 1.94% against 3% |

## Building

Each stage writes its database under `build/`, and a stage reruns when the content of its scripts, inputs or settings changes.

| command | result |
|---|---|
| `make engine-place` | engine synthesized, floorplanned, scan-swapped and placed in `build/czc_engine/` |
| `make engine-all` | the engine on through its clock tree, scan chains, routing, GDS and its views (LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in `build/czc_engine/views/`; `ENGINE_ECO=1` puts the ECO stage between routing and GDS |
| `ENGINE_SWAP`, `TOP_SWAP` | 1 by default: the Vt swap stage (LVT twins on setup and slew misses, RVT twins on hold misses, no new route) between routing and the final stage |
| `make top-eco` | the top's ECO stage on its routed database; `TOP_ECO=0` takes the final database straight from detailed routing |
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
