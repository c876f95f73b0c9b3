# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 042 (commit ccb1447, release 1.1, made by `make picture LEVEL=rae_quad STAGE=final` on that run's build): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice of the same run: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

**Release 1.1 is declared at commit feebc5a**, the current release. At that commit:

- `signoff run --release` gave SIGNOFF PASS at both levels, on run 042's build: 28 checks at the slice and 29 at the quad.
- CI passed: 9 of 9 steps in 22 minutes, in a fresh clone with an empty HOME.

Release 1.0 stays at commit 8607beb and builds from it.

Run 042 is `make signoff` from a fresh clone of commit ccb1447 into an empty build folder, nothing merged in and no stamp set by hand (3 h 18 min, exit status 0). Record 014 gives it stage by stage.

- SIGNOFF PASS at both levels, with `signoff/pending` empty: the slice with 28 checks (setup +18.3 ps at SS, hold +12.1 ps at FF), the quad with 29 (setup +12.4 ps at SS, hold +12.0 ps at FF).
- Every own check passed: four-state simulation, targets, IR split, flat timing, clock pins, the quad's LEF, the hand-off SDC read back in OpenSTA (within 0.436 ps of sign-off) and the timing views against flat timing (worst 16.0 ps, none more than 5 ps optimistic). Both scan shift simulations passed.
- `signoff run --record` passed at both levels (27 and 28 checks) and wrote `runs/signoff.csv`. `signoff run --release` then passed at both levels on run 042's build (28 and 29 checks), from a second clone of ccb1447 whose `runs/signoff.csv` held the figures just recorded.

**Release 1.2 is not declared yet.** It is release 1.1's routed quad with a metal-only change: a write to a read-only register answers SLVERR, and `ACQUIRE_TIMEOUTS` holds at 0xFFFF (interface specification, section Registers). `rtl/`, `tb/`, `model/`, the constraints and the flow's stages stay as release 1.1 has them. The RTL, bench and reference-model changes are patches in `eco/rae_quad/`, and the change itself is `eco/rae_quad/release_1_2.eco`, 19 spare cells of five groups wired by hand into release 1.1's netlist (plan, section ECOs and spare cells). `make signoff` now builds release 1.1's slice and quad, applies the change with `make release-1-2`, signs off the slice, the base quad and the changed quad, and runs every own check and the scan shift simulation on both quads. Record 015 gives the runs.

- Run 044, `make signoff` from a fresh clone of aebc242 (release 1.1's code) on a newly installed machine, rebuilt release 1.1 exactly: SIGNOFF PASS at both levels, every recorded figure equal to run 042's, every own check and both scan shift simulations passing (3 h 20 min).
- Run 045 made the change with commit f3ce8be on a copy of run 044's build. The changed quad's sign-off gave SIGNOFF PASS with 30 checks (setup +12.4 ps at SS, hold +12.0 ps at FF) in the `--record` run, which wrote its figures to `runs/signoff.csv`: equivalence with the patched RTL's synthesis and with the patched RTL, the patched bench on both netlists, the two faults that drop one change each, the frozen base layers, placement, ports, pins and outline (no cell added, moved, removed or resized, 54 nets rerouted), DRC and LVS among them. The same sign-off inside `make release-1-2` passed every check but record, since the figures were not yet recorded. Every layer under M1 equals release 1.1's (`make check-base-layers`). On the changed quad every own check passed, flat timing, views and the hand-off SDC among them, and the scan shift simulation passed through all 10 chains, whose scan pins keep release 1.1's nets.
- CI, which now also runs the patched quad's bench with coverage, its reference model and its synthesis, passed 13 of 13 steps in 31 minutes on commit 5f12195, in a fresh clone with an empty HOME; the commits after it change documents only.
- Still to do for release 1.2: one uninterrupted `make signoff` from a fresh clone of the release-1.2 code, with `signoff run --release` of the changed quad, CI on that commit, and the README's release row.

Commit feebc5a differs from ccb1447 only in documents, excerpts, the pictures and `runs/signoff.csv`; the commits after it up to aebc242 change documents only. No second clean run of feebc5a was made. Run 043, `make signoff` from a fresh clone of feebc5a on a copy of run 042's build, reran no flow stage and passed sign-off at both levels, every own check and both scan shift simulations, with every sign-off figure equal to run 042's but the RTL simulation time.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | 8607beb | the first signed-off release of both levels, with hand-off views and integration notes | `git checkout 8607beb`, then `make signoff` |
| 1.1 | feebc5a | spare cells at both levels; timing views whose check arcs carry the on-chip variation, with what they leave out stated in their headers; hand-off SDC that stands alone; the metal-only ECO stage; the ECO stage's hold repair with a fallback buffer, timed with the parasitics read before the constraints, and with a `BUFx4` after a fallback buffer that would give a slice's pin a slow edge; a second path of the route stage for a fault of the incremental global router; the RTL unchanged | `git checkout feebc5a`, then `make signoff` |

Four clean runs toward release 1.1 came before run 042 (records 011 to 013). Run 032 (commit 40be7bd) missed hold at six of `u_slice2`'s input pins at FF; run 035 (e79e0f1) stopped at the slice's TT view on a rounding in the view merge; run 036 (2ed4462) stopped in the quad's route stage on an incremental global routing fault (GRT-0228); run 039 (b96244a) passed sign-off at both levels but failed flat timing and the view check on 198 ps edges that the ECO stage's hold buffers gave three slices' `rel_stream[1]`. Each led to a change of the flow that run 042 carries.

What release 1.1 adds, all in the repository:

- Spare cells. A spares stage after placement places groups of nine spares (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and a DFF) with a tie cell, denser in the channels, until every register has a group within reach (plan, section ECOs and spare cells). In run 042 it placed 28 groups in the slice (280 cells, 1.48% of its standard cells, every register within 14.4 um) and 29 in the quad (290 cells, 1.48%, within 27.6 um). Each level lists its spares in `build/<level>/spares.txt`.
- Timing views. Each level's Liberty views carry the sign-off's on-chip variation in their check arcs (5% on cells and nets, 10% on the typical-only macros). They are written one corner a session from derived libraries and parasitics that `flow/kit/ocv.py` builds under `build/kit_ocv/` from the kit's files. The delay arcs stay nominal for the reader's own derate. Each view's header states by port group what the arcs leave out and what the reader adds. The quad adds it for its slices, an early derate of 0.90 on their delays and 5 ps more setup uncertainty at their clock pins, and the integration notes ask the chip for the early derate on `rae_quad`. The hold uncertainty at the slices' clock pins is down from 25 ps to the clock's 8 ps. `make check-views` holds the views to flat timing and the quad's own analysis and fails on any that reads over 5 ps optimistic.
- Hand-off SDC. `build/handoff/<level>/<level>.sdc` (`func`) and `<level>_shift.sdc` (`shift`) are written by `write_sdc` from the routed database, every port budget with its clock, reference register and value, with no `source` and no path. `make check-sdc` reads each back in plain OpenSTA and holds its worst slack to sign-off's within 1 ps, plus the stated reference offset on a port path.
- The metal-only ECO stage. `make metal-eco` applies a change written as netlist edits to a routed release with spares and placed cells only, routes the touched nets with every other net held, holds every layer under M1 of its GDS to the base's (`make check-base-layers`) and signs off against the base with a `[frozen]` table. Its trial on run 032's routed slice put a spare buffer into a net, routed three nets with every other net held, kept all 17 base layers and passed sign-off against the base with its `[frozen]` table (SIGNOFF PASS, 29 checks). It is in record 011 and is not released.
- The ECO stage on the routed database reads the parasitics before the constraints (the constraints pick each port budget's reference register from the arrivals that the timer has when they are read), puts a hold buffer beside each endpoint that `repair_timing` leaves under 12 ps, and puts a `BUFx4` after any such buffer that would give a hardened block's pin an edge slower than 50 ps (7 of 25 at the quad in run 042).
- The route stage runs through `flow/scripts/route.sh`. When the incremental repair stops on GRT-0228 or GRT-0229, it repairs on placement parasitics in one session and routes the repaired database in a second. The quad took this path in runs 039 and 042; a level whose incremental repair passes keeps its route.

Closed, as in release 1.0 unless said otherwise:

- The specification and interface, the review table, four Murphi models (`make model`), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, the hand-off views, the integration notes, and CI.
- Release 1.1's spare cells, timing views with their check, stand-alone hand-off SDC with its check and the metal-only ECO stage with its base-layer check, each passing in run 042 where `make signoff` runs it (the metal-only ECO stage runs only on a change: its trial is in record 011).
- RTL freeze was declared at commit 31d49eb. The one change since (commit b4bef60, the join) names the flat timing report as its reason. Equivalence and the RTL match passed on it in run 042's sign-off.
- The quad's clock tree gives each slice's `clk_core` pin a `BUFx12` beside it, and `make check-clock-pins` holds the slices' and register files' clock pins to their limits (the slices' views are written for a 35 ps edge). `BUFx4` delay buffers bring the slices' registers to within 30 ps below the top's mean clock arrival, and the root nets carry no double spacing.
- The route stage buffers every net that is over its slew limit on the global route's parasitics (`flow/scripts/long_nets.tcl`).
- The integration notes' worst IR point and the plan's split of the top's cells by region are from run 042 (`runs/regions.py`).
- The quad's hold at FF is +12.0 ps in run 042 (+1.9 ps in release 1.0), with the clock's 8 ps of hold uncertainty kept.
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, and the plan's size table gives the measured sizes. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2), and the spare cells did not change them.
- The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L. The kit has one extraction corner, so one SPEF is written per level.

Open and weaknesses:

- No clean run of the release commit feebc5a itself was made; its code is that of ccb1447, whose clean run is run 042, and run 043 on a copy of run 042's build reran no flow stage for it.
- The timing views leave out two parts that no single Liberty table can carry: a clock-to-output arc holds the latest path, so hold out of a block reads up to 23 ps optimistic (17 ps at the quad's `tkn_*` outputs), and setup into a slice reads optimistic where the slice's first stage is slow. Each view's header states this by port group with what the reader adds, and the quad and the chip add it. With those additions the views read up to 16 ps pessimistic at some port groups (record 011 gives the causes).
- The views' check arcs are scalar, taken with a sharp edge at each pin, and a slower edge makes a setup arc optimistic (45 ps at a 198 ps edge in run 039). The quad's own port buffers drive some slice pins with edges up to 115 ps (`rel_epoch[11]`, `tok_ready`). The view check shows setup at every slice input without judging it: in run 042, 64 of 199 inputs read more than 5 ps optimistic at SS, up to 19.5 ps at `u_slice3/rel_epoch[9]` (24.5 ps without the 5 ps that the quad adds), where setup has over 200 ps of slack. Flat timing judges every path at its real edge. Each view's header and the integration notes state this.
- The hand-off SDC names one reference register a clock for every corner, while sign-off takes the nearest at each corner. A port path can therefore read up to the offset stated in the file's header away from sign-off (1.5 ps for `clk_dl` at SS on run 030's layout). In run 042 `make check-sdc` read the files back within 0.436 ps of sign-off at both levels, modes and corners.
- The metal-only ECO stage's slice configuration has only its trial on run 032's slice (record 011). The quad's configuration carries release 1.2's change.
- Not traced: why the resizer passes the long scan-enable net (record 009), why the router reads its own finished routing as violations, and why `repair_timing -hold` leaves the port paths into `u_slice2` (RSZ-0064) even when it judges them on the right register; the ECO stage's fallback hold buffers stand in for it.
- The slice's ECO stage stops once in every clean run on DRT-1231 at `slot_epoch[197]_reg/SE` and routes again, which costs about 20 minutes.
- OpenROAD's incremental global routing takes an edge's usage below zero while the resizer repairs the quad (GRT-0228 at the same edge in runs 036, 039 and 042). The route stage works round it with its second path; the first path stays for every level where it passes.
- Release 1.2 has no uninterrupted `make signoff` from a fresh clone yet, so it is not declared, and the whole `make signoff` with `make release-1-2` in it has not run as one. Run 045 stands on a copy of run 044's build, and its own checks ran as single targets on the release tree.
- The metal-only stage's router holds the new wires to the held nets' shapes but not to their corner spacing. The stage's final pass clears it by moving a few nearby wires (9 nets in run 045), which the report lists.
- The quad's bench runs take 45 to 56 s together with the saturation run, over the 40 s that sign-off asks for.
- Every figure that rests on the macros' typical-only views is an estimate: all slice timing through the arrays, the register files at the top, macro power, and the IR drop.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the spares stage in `spares.tcl`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`, the metal-only ECO stage in `flow/eco.mk`, `metal_eco.tcl` and `metal_eco_route.tcl`), the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`, and `flow/kit/ocv.py`, which builds the derated copies that the timing views are written from under `build/kit_ocv/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`) and list of spare cells (`build/<level>/spares.txt`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the stand-alone SDC of both modes.
- Integration notes: `doc/integration.rst`.
- Release 1.2 (not yet declared): the patches and the change in `eco/rae_quad/`, and, built by `make signoff`, the changed quad under `build/rae_quad_eco/` and its hand-off views under `build/release_1_2/handoff/rae_quad/`, beside release 1.1's slice views (`build/release_1_2/handoff/rae_slice/` links to them).

## Targets and results

The table is release 1.1's. Every figure comes from run 042: `make signoff` from a fresh clone of commit ccb1447, with its sign-off reports (`build/signoff/<level>/report.json`) and the project's own checks; `runs/signoff.csv` holds its recorded figures. Excerpts are in `runs/excerpts/`. Release 1.0's table (run 028) is in the README of commit 8607beb. Figures through the macros and the IR drop are estimates, since the macros have typical-only views.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +18.3 ps (func), +6.84 ns (shift) | +12.4 ps (func), +6.76 ns (shift); flat timing (own check): +27 ps between registers, +8 ps on the port paths into the slices |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.4 ps SS, +16.1 ps TT, +12.1 ps FF | +15.4 ps SS, +13.5 ps TT, +12.0 ps FF; flat timing +12 ps between registers, +18 ps on ports |
| clock skew, latency, clock-pin slew | signoff's limits | 57 ps, 300 ps, 26 ps | 79 ps, 567 ps, 36 ps; the slices' clock pins at most 19.9 ps of 35 (own check, 48 pins and corners) |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.41% (2.9 mV) | 1.45% VDD (10.2 mV), 1.17% VSS; with the slice 1.86% and 1.57% of 2.5% (own check) |
| utilization, aspect | slice 52%, 1.5:1 | 54.1% as sign-off counts it, 53.7% of cells and macros (own check, 50 to 54%), 1.501 | 63.1% of the core rows, slices included; channels 11.976 um |
| die | | 131.328 x 87.48 um, 11,488.6 um2 | 416.352 x 195.21 um, 81,276 um2 (L with notch) |
| SLVT share | <= 32% of cells | 5.6% | 4.3%; 5.3% over the whole quad with four slices |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,458 placed | 19,019 synthesized, 23,997 placed; 86,845 logic cells and 109,829 placed cells with the four slices |
| spare cells | about 1 to 2% of standard cells | 28 groups, 280 cells, 1.48%, every register within 14.4 um | 29 groups, 290 cells, 1.48%, every register within 27.6 um |
| timing views against flat timing and the quad's own analysis (own check) | within 5 ps, none optimistic beyond | | worst difference 16.0 ps, none more than 5 ps optimistic |
| hand-off SDC read back in OpenSTA (own check) | within 1 ps of sign-off | within 0.436 ps at both levels, modes and corners | |
| `fakeram_256x128` instances | none | none | none |
| line and branch coverage | >= 90% | 99.3%, 99.1% | 99.8%, 99.3% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 17 | 26, 17 |
| power, typical corner, workload | | 25.5 mW, 21.2 mW of it in the macros (estimate) | 120.2 mW, 115.1 mW of it in the slices and register files (estimate) |
| DRC, LVS, router violations | clean | clean, clean, 0 | clean, clean, 0 |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, release 1.2's patched bench with coverage and its reference model, the reference model check, the slice's flow through global placement with its checks, the SPEF stitcher's test, and the early sign-off of both levels |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |
| `make reference` | every bench run's port trace judged against the Python reference model (`model/reference/`) |
| `make place-rae_slice`, `make place-rae_quad` | the flow through placement, one database a stage under `build/<level>/` |
| `make signoff` | every level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS, views), then `signoff run` at both levels, the hand-off views, the project's own checks and the scan shift simulations |
| `make handoff` | the hand-off views of both levels from their routed databases, under `build/handoff/` |
| `make checks` | the project's own checks on the final layouts: four-state simulation, targets, IR split, flat timing, clock pins, floorplan, bump array, the quad's LEF, the hand-off SDC read back in OpenSTA (`check-sdc`) and the timing views against flat timing (`check-views`) |
| `make release-1-2` | release 1.2: the patches of `eco/rae_quad/` applied to a copy of the sources, its synthesis, and the metal-only change on the routed quad to GDS, the base-layer check and sign-off (`signoff/rae_quad_eco.toml`) |
| `make eco-function`, `make eco-reference`, `make eco-cross`, `make eco-cross-net` | the patched quad's function checks, its reference model, each change dropped and each release's bench on the other's RTL, and each release's bench on the other's netlists in sign-off's gatesim (after `make signoff`), which must fail |
| `make check-scan-same`, `make eco-taps` | after `make signoff`: the changed quad's scan paths, scan enables and scan clocks held to release 1.1's in both routed netlists, and the nets of release 1.1's quad that the change taps, with their drivers and loads |
| `make metal-eco ECO_CHANGE=FILE ECO_BASE=DIR` | a metal-only change on a routed level with its spares, to GDS, the base-layer check and sign-off (`tests/cases/metal_eco/README.rst`) |
| `make check-bench-exit`, `make check-clock-pins-bad`, `make check-lef-bad`, `make check-sdc-bad`, `make check-views-bad`, `make check-base-layers-bad`, `make check-scan-same-bad` | the benches and own checks on planted errors and bad inputs, each of which must fail |
| `make scan-sim-rae_slice` | the scan shift simulation through every chain of a level |
| `make picture LEVEL=rae_quad STAGE=final` | the layout picture above (`STAGE=place` for the placed layout) |

`build/` holds every result. A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review and the models |
| `rtl/` | `common/` wrappers of the macros, clock gate and synchronizers; `slice/` and `quad/` |
| `eco/` | release 1.2's patches of the sources, the change file of its metal-only change, and the script that applies the patches to a copy |
| `sim/` | simulation models of the macros and the clock gate |
| `tb/` | the self-checking benches of both levels |
| `model/` | Murphi models, and the Python reference model in `model/reference/` |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Yosys and OpenROAD flow, one script a stage, and the kit set-up script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tests/` | CI script, scan shift simulation and the project's own sign-off checks |
| `runs/` | the table of runs, a record of each run that decided something, and short report excerpts in `runs/excerpts/` (each names its run; written by `runs/excerpt.py` or copied from the named report) |
