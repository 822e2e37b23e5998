# Chalet-ZC

Chalet-ZC is a floating-point depth compressor for one GDDR7 memory partition. It takes 32-sample FP32 depth tiles on four 256-bit write streams from the L2, predicts a plane from each tile's anchor and gradients, strips the leading zero planes of every four-sample group, and packs the result into one to three 32-byte sectors (or four raw ones) on a 1024-bit bus to the memory controller. Four hardened engines (`czc_engine`) sit north and south of a central spine (`chalet_zc`), all on one 889 ps clock in ASAP7.

![Routed top level, run t33e](runs/chalet_zc_route_t33e.png)

The routed top level of run t33e, release 1.2: the four engines as macros under the bump map, the 60 um spine band across the middle, and the H-tree's nets in red.

## Status

**Release 1.2 is commit 841398a, signed off at both levels.** Its design, constraints and flow are those of commit 7a719c9; the commits between them change records and documents only. It is the first release with spare cells at both levels, and the first whose sign-off includes the H-tree layer check and the scan shift of all 36 chains from the top's pins. Its release build is one `make signoff` of 841398a in a fresh clone beside the lock, from an empty build folder at the pinned thread counts, with nothing done by hand. It ended with exit status 0, and every sign-off step and own check of both levels passed. `signoff run --release` passed at both levels on its results (record *Release 1.2 single run of 841398a, e18c and t33c*):

```
SIGNOFF PASS czc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS chalet_zc: 31 passed; not applicable: frozen, antenna, faults
```

Every database of that run, at every stage of both levels, is the same byte for byte as the first release 1.2 build's (runs e18 and t33e, made by three `make signoff` invocations; record *Release 1.2 run, e18 and t33e*); its GDS and SPEF files differ only in their dates. Its engine and top are named e18c and t33c, and the figures below, which name e18 and t33e, are theirs too. A third build, one `/usr/bin/time make signoff` of commit cdd2f0a (841398a's sources) on a newly set-up machine from an empty build folder (runs e18d and t33d), ended with exit status 0 after 5 h 17 min, with every step passing, the same sign-off figures, the same layout picture byte for byte and a peak of 25.0 GB in one process; `signoff run --release` passed again at both levels (record *Release 1.2 rebuild on a new machine, e18d and t33d*).

| release | commit | runs | verdict | record |
|---|---|---|---|---|
| 1.2 | 841398a | e18c, t33c (the same as e18, t33e) | SIGNOFF PASS at both levels | *Release 1.2 single run of 841398a, e18c and t33c* |
| 1.1 | 1c2a4ce | e16, t27 | SIGNOFF PASS at both levels | *Release 1.1 run, e16 and t27* |
| 1.0 | 25e5547 | e9, t13 | SIGNOFF OPEN at both levels, not signed off | *Release 1.0 run, e9 and t13* |

The figures below are release 1.2's. The head of `main` adds records and documents to 841398a. Release 1.3's change stands as patches under `eco/` (see Open items).

## Targets

| target | limit | release run | run |
|---|---|---|---|
| clock and corners | 889 ps, one domain; setup at SS (0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, hold also at FF with 8 ps | top setup +4.6 ps at SS, hold +19.4, +8.6 and +3.0 ps at SS, TT and FF; engine setup +10.1 ps, hold +15.6, +11.8 and +4.3 ps | t33e, e18 |
| modes | functional, and scan shift at 100 MHz | both modes signed off at every corner at both levels; scan shift through all 36 chains from the top's pins on the final netlists (8 an engine through each engine instance, 4 in the spine), and through the engine's 8 chains from its own pins | e18, t33e |
| I/O delays | 445 ps into the west edge, 355 ps out of the east edge | applied in the top's SDC against the mean register arrival; every port path meets setup and hold | t33e |
| latency | at most 32 cycles from a west beat to its first east sector | 26 cycles in every sustained bench run | bench |
| rate | 128 bytes a cycle, a tile every four cycles per engine | 128.0 bytes a cycle in the sustained run, when nothing compresses | bench |
| offset loop | the 11-bit add and pointer select close in one cycle | one cycle in the RTL, and the engine meets setup at SS | e18 |
| insertion | at most 590 ps at any flop | 530.4 ps at SS (flat, both levels) | e18, t33e |
| skew | within 100 ps | 80.4 ps at SS over every flop of both levels (flat). The SRAM clock pins lead the engine's register mean by 61.1 to 91.1 ps at SS by design and are not counted. | e18, t33e |
| tap spread | within 15 ps | 14.1 ps at SS over 8 taps (flat) | t33e |
| hold buffers | under 10% of cell area | 2.98% of cell area, hold and budget cells over both levels | e18, t33e |
| Vt mix | SLVT at most 25% of cells | no SLVT cell (LVT and RVT only) | e18, t33e |
| engine outline and utilization | about 1.4:1, long side on the spine, 53% at the start | 196.128 x 140.400 um (1.40:1), 53.1% at the floorplan, 55.4% routed | e18 |
| channels | plain channels between engines at most 12 um | 12.0 um | t33e |
| layers | engines to M5, top to M7, power on M8 and M9; the H-tree on M6 and M7 | as the limit (engine wire on M2 to M5, top signals on M2 to M7). `htree_layers` on the final top: no shape of the tree below M6 away from a pin (trunk 170.1 um and columns on M7, bar 206.7 um on M6), 6 of 6 | e18, t33e |
| static IR drop | 3% per rail, shared 0.5% engine and 2.5% top | engine 0.227%, top 1.705%, total 1.931% | e18, t33e |
| size | about 115,000 cells and 20 SRAMs (an estimate) | 246,587 cells at synthesis (54,469 an engine, 28,711 in the spine), 281,554 placed, fill, decaps and taps left out; 20 SRAMs, five an engine. The estimate assumed about 4,500 flops an engine against the 9,815 the function needs (Chalet-ZC specification, Size) | e18, t33e |

## Repeatability

Two clean runs of one commit, at the pinned thread counts (12 for detailed routing, 4 for every other stage), parted at the engine's first detailed placement, with every database before it the same byte for byte. The legal placement was the same, but OpenROAD's `optimize_mirroring` flipped 15,151 cells in one run and 15,152 in the other, and rerun on one database its result moved with the length of the environment and with the working folder. It follows the session's memory layout, not a thread count, an unordered input, a path or a time stamp. The engine's tree repair and the top's detailed placement moved the same way. Between clean runs with that command the engine gave +6.2 or +6.9 ps setup and 458,520 or 458,506 um of wire, and the top +4.8 or +8.9 ps setup, +3.1 or +2.7 ps hold at FF, 532.5 or 537.1 ps flat insertion and 62.7 or 67.8 ps skew; the release run's top, a third sample, gave +10.6 ps, +2.8 ps, 537.8 ps and 68.7 ps. Release 1.1 uses that command; release 1.2 uses the pass below.

The head mirrors cells with a pass of its own (`flow/common/mirror.tcl`) in name order. A second build of the head in a clone with another path and a 7,000-character longer environment gave e15's engine databases byte for byte up to global route (15 databases), and the top's three mirroring stages, rerun there from t26's inputs, gave t26's databases. Detailed routing and later stages were not rebuilt there. The record *The clean run of 3255c8c, e15 and t26* gives the stage tests. Release 1.2 was built twice in clones of their own from empty build folders: first by three `make signoff` invocations (e18, t33e), then by one of 841398a (e18c, t33c). Every database of both levels is the same byte for byte in the two builds, detailed routing and the ECO stage's two route tries included, and the GDS and SPEF files differ only in their dates (record *Release 1.2 single run of 841398a, e18c and t33c*).

## Open items and weaknesses

- Design review rows still open (see the review table): S13 (the 12 ps FF budget margin also applies to outputs, which costs budget cells only), S14 (the swap stage guards only the swapped cell's own outputs), S15 (no flow stage repairs hold at TT; sign-off judges it, +8.6 ps in t33e), S22 (the flow picks one port reference register for both corners, sign-off one per corner; the boundary hold margin covers it), R14 (setup repair may remove a channel repeater) and S27 (the scan hold margin also reaches each chain's first flop).
- Detailed routing can leave a slew miss on a weak driver (3.5 ps over in t20c, 8 ps in t26), engine pins just outside their budget (t26, 3 of 66 by up to 1.0 ps) and setup and hold misses (t33, -12.3 and -15.6 ps), which the repairs at global route do not see. The top's ECO stage therefore runs by default (`TOP_ECO=1`). In t33e it took t33's routed top to -0.5 ps setup and +0.1 ps hold, and the swap stage to +5.4 and +3.0 ps. The engine keeps `ENGINE_ECO=0`.
- The ECO stage's make rule now routes incrementally, each try adding the nets that the last named, until a try is clean, names no new net, or eight tries have run, and then fails with the list; the full-route fall-back is gone. Its one run at the engine is in the record *The engine ECO rule, e15e*.
- Release 1.3 (compression disabled at reset) is specified and its RTL, model, bench and model-test changes stand as patches under `eco/`, with the bench's four directed runs. They apply to the sources of release 1.2 (commit 841398a, whose sources are 7a719c9's) and of the head, and lie outside the build and CI. The metal-only ECO stage that maps them onto spare cells, its make rules and its `[frozen]` sign-off configuration are not on `main`.
- The top's ECO stage takes out a new hold cell that leaves setup slack below 0 at its output, holds the net that drove it, and repairs again, three rounds at most (design review F15). It reads setup on estimated parasitics for the new nets, so routing can still take a few picoseconds (t33e: +0.6 ps estimated, -0.5 ps routed, which the swap stage took). A hold miss still open after the third round would be left to the swap stage and sign-off. The boundary repair at global route has no such guard; no run has shown the hazard there.
- The spine reset is distributed through a chain of synthesis buffers that the placer spreads along the band (from the reset pipe at x 163 um to the east port block and back to stream 0's ingress, about 800 ps). It carries the top's worst setup paths after the tree. The engine removes its synthesis buffers before placement, and the top does not.
- The port budget check passes `u_engine2/sector_data[175]` 0.01 ps above its FF least of 0 ps, and the ECO stage's own estimate read it 0.1 ps under. A few picoseconds of change on that path would fail the check.
- The flat tap spread is 14.1 ps at SS against its limit of 15, and the flat skew 80.4 ps against 100 (68.7 ps in release 1.1). Both grew with the spare flops and the later split line of the spine taps.
- The swap stage's figures come from OpenSTA's worst slack query (`sta::worst_slack_cmd`), which can go stale. On t33e's ECO database it read -878.8 ps after the first setup pass's 25 swaps, while `report_checks` in the same state read +5.4 ps, and it read +5.4 ps again after the hold passes (rerun by hand). The stage's own check against its input rests on that query, so a stale figure could pass or fail it wrongly. Sign-off times the result on its own.
- Spare cells: the top's lanes were moved off the band's middle row on one comparison (t29 against t30, record *Spare cell trials, e15s, t29 and t30*), without the mechanism shown. The spare flops are clocked by the tree and shift each spine group's mean arrival a little.
- Surviving mutants. Each was given a directed scenario or a stricter check first. None can change a port behaviour that the specification fixes:

  | level | mutant | why it survives |
  |---|---|---|
  | czc_engine | `czc_plane_predict` row base at beat 1 | equivalent: the other arm computes the same sum, u(0,1) = a + gy |
  | chalet_zc | `czc_reset_pipe` stage 2 in the spine reset | removes one spine reset cycle that is always followed by another; only the data of invalid lanes can differ |
  | chalet_zc | `czc_residual` plane fetch limit | delays a plane word fetch by at most a cycle; pass 2 needs one word every four cycles |
  | chalet_zc | `czc_residual` plane queue pointer bit | equivalent: the pointer never reaches the value where the bit matters |

- The packed buffer's other-RAM drain mutant is caught by a stall-and-release round that depends on where the packer sits against the sector reader. A pass 2 two or more stages longer or shorter would stop it reaching the full-buffer case.
- Two random runs (seeds 1505 and 9226) were picked because they make pass 2 lose two staging reads between beats 0 and 1 of a tile, which catches three predictor hand-off mutants. A timing change in the RTL can move that event, so they are picked seeds, not a directed test.
- The bench is two-state (Verilator). Unknowns after reset are checked only by the four-state reset simulation in Icarus, on the final netlists. The bench's expected bit strings and its decompressor share one author.
- The engine's register spread at SS is 43.1 ps in e18 (290.7 to 333.9 ps behind its `clk` pin) against the aim of about 40; the flat skew target (100 ps) does not need less.
- The fakeram SRAMs have one typical view, so every slack on an SRAM path, the power and the IR drop are estimates.

## Tests

The test command is `make check`. It runs the model tests and the tests of the project's own check scripts (pytest), the testbench, coverage and mutants at both levels with `signoff`, the engine flow through global placement with its early sign-off and the floorplan and scan target script, the top's synthesis with its early sign-off, and the four-state reset simulation in Icarus. CI runs it through `.ci/run`.

| check | result |
|---|---|
| model and own-check tests (pytest) | 215 pass |
| testbench, eleven runs | BENCH PASS in every run at both levels |
| coverage | 100% of lines and branches at both levels (engine 614 and 273, top 711 and 303; 90% required) |
| mutants | pass at both levels: engine 29 of 30 and every control mutant caught, top 30 of 30 and 17 of 20 control mutants (85%, 70% required); survivors under Open items |
| own check scripts | each fails on a bad input (`tests/`) |
| engine early sign-off | placement, exceptions, constrained, sdc pass; floorplan targets 24 of 24 |
| top early sign-off | exceptions, constrained, sdc pass |
| four-state reset | no control output unknown after reset, 22 of 22 (synthesized netlists in `make check`, final netlists in the release run) |

These are the results of `make check` on 841398a, and again on cdd2f0a on the new machine, in a fresh clone with an empty `HOME`, run as CI runs it (`.ci/run`, 9 of 9 steps). The release build's own steps (scan shift, H-tree layers, flat timing, port budget, cell mix, floorplan, total IR drop, four-state reset) are in the record *Release 1.2 single run of 841398a, e18c and t33c* and in the targets above.

## Building

Each stage writes its database under `build/`, and a stage reruns when the content of its scripts, inputs or settings changes.

| command | result |
|---|---|
| `make engine-place` | engine synthesized, floorplanned, scan-swapped and placed in `build/czc_engine/` |
| `make engine-all` | the engine through its clock tree, scan chains, routing, GDS and views; `ENGINE_ECO=1` puts the ECO stage between routing and GDS |
| `make top-final` | the top from synthesis to its merged GDS in `build/chalet_zc/` (needs the engine's views), with the ECO stage between routing and GDS; `TOP_ECO=0` leaves it out |
| `make views` | the hand-off views of both levels (below) |
| `make engine-scan-shift`, `make top-scan-shift` | the scan shift simulation: the engine's 8 chains on its final netlist, and all 36 chains (8 an engine, 4 in the spine) from the top's pins through the top's final netlist with the engine's in each engine instance |
| `make top-scan-shift-crossed` | the top scan shift on a copy of the top netlist with two engine `scan_in` nets crossed, which passes only when the shift fails on those two chains |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make flat-timing`, `make port-budget` | flat timing of both levels with parasitics and the clock targets; the engine pins against the engine's budgets |
| `make signoff` | both levels to GDS, `signoff` at both levels and every own check; fails at the end if any of them failed |
| `make check` | the landing checks above |

`make views` writes these files, each from the final database of its level:

| view | `build/czc_engine/views/` | `build/chalet_zc/views/` | corner, mode |
|---|---|---|---|
| LEF abstract | `czc_engine.lef` | `chalet_zc.lef` | any |
| Liberty, one session a corner | `czc_engine_SS.lib`, `czc_engine_TT.lib`, `czc_engine_FF.lib` | `chalet_zc_SS.lib`, `chalet_zc_TT.lib`, `chalet_zc_FF.lib` | SS, TT, FF; mode func |
| netlist | `czc_engine.v` | `chalet_zc.v` (engines as cells) | any |
| SPEF, one extraction under three names | `czc_engine_SS.spef`, `_TT.spef`, `_FF.spef` | `chalet_zc_SS.spef`, `_TT.spef`, `_FF.spef` (top's nets) | SS, TT, FF |
| SDC as signed off | `czc_engine_func.sdc`, `czc_engine_shift.sdc` | `chalet_zc_func.sdc`, `chalet_zc_shift.sdc` | func, shift |
| GDS | `czc_engine.gds` | `chalet_zc.gds` (engines merged) | any |
| spare cells: instance, master, place, state | `czc_engine_spares.txt` | `chalet_zc_spares.txt` | any |

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest (Debian's python3-pytest, which `.ci/run` installs).

## Documents

The [specification](doc/specification.rst) gives the compression format, microarchitecture, memories, cycle model, latency, size, port budgets, floorplan, clocking, power and scan; the [interface](doc/interface.rst) the ports and registers and what happens where requests meet; the [integration notes](doc/integration.rst) the outline, pins, clock, budgets, power and views from the release run; the [design review](doc/design_review.rst) the review table; and [runs](runs/README.rst) the table of runs, the trial histories and a record of each run that decided something.
