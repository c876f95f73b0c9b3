# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 028 (commit 7d803aa, made by `make picture LEVEL=rae_quad STAGE=final` on that run's build): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice of the same run: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

**Release 1.0, at commit 8607beb, is the current release.** Release 1.1 of the same design (four `rae_slice` copies and the `rae_quad` top, 18 macros, at 800 MHz, the RTL unchanged) is not declared. Its clean run 039 gave SIGNOFF PASS at both levels, but the quad failed two own checks, flat timing and the timing views, on one cause that commit 6fb8f69 mends; that commit has had a trial on a copy of run 039's build (run 041) and no clean run yet.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | 8607beb | the first signed-off release of both levels, with hand-off views and integration notes | `git checkout 8607beb`, then `make signoff` |
| 1.1 | not declared | spare cells at both levels; timing views whose check arcs carry the on-chip variation, with what they leave out stated in their headers; hand-off SDC that stands alone; the metal-only ECO stage; the ECO stage's hold repair with a fallback buffer, timed with the parasitics read before the constraints, and with a `BUFx4` after a fallback buffer that would give a slice's pin a slow edge; a second path of the route stage for a fault of the incremental global router | |

Four clean runs (`make signoff` from a fresh clone into an empty build folder, nothing merged in, no stamp set by hand) were made toward release 1.1. Records 011 to 013 give them stage by stage.

- Run 032 (commit 40be7bd): the slice passed sign-off. The quad failed on hold alone, by up to 10.9 ps at FF at six of `u_slice2`'s input pins that `repair_timing` left (RSZ-0064).
- Run 035 (commit e79e0f1): stopped at the slice's TT view, because the view merge refused a pin capacitance that its two sessions had rounded differently in the last digit. Commit 2ed4462 allows a part in 10^4 there.
- Run 036 (commit 2ed4462): the slice passed sign-off (28 checks, setup +18.3 ps, hold +12.1 ps), its figures were written to `runs/signoff.csv` by `signoff run --record` on run 036's build, and `signoff run --release` passed on it (28 checks). The four-state simulation passed at both levels and the slice's scan shift simulation passed. The quad stopped in its route stage, where OpenROAD's incremental global routing took an edge's usage below zero at the first move of the setup repair (GRT-0228, `usage=65535`). The quad's sign-off and the own checks that need its layout could not run.
- Run 039 (commit b96244a, 3 h 03 min): SIGNOFF PASS at both levels, the slice with 28 checks (setup +18.3 ps, hold +12.1 ps, as in run 036) and the quad with 29 (setup +12.2 ps, hold +12.0 ps at FF). The quad's route stage met GRT-0228 again and went through its second path, then routed with 0 violations. `signoff run --record` passed at both levels and wrote the figures in `runs/signoff.csv`; `--release` passed at both levels on run 039's build (28 and 29 checks), from a second clone of the same commit whose `runs/signoff.csv` held the figures just recorded. Both scan shift simulations, the four-state simulations and the own checks targets, irsplit, clock-pins, lef and sdc passed. Flat timing failed by 6.0 ps of setup at SS into `u_slice2`, and the view check failed on the same three paths into `u_slice1` to `u_slice3`, whose views read 40.5 ps optimistic there.

The cause of run 039's two misses: 21 of the ECO stage's 25 fallback hold buffers (`HB1xp67`) drive a slice's input pin alone. At `rel_stream[1]`, a pin of 8.5 fF, that gave a 198 ps edge. The slice's views have scalar check arcs, written for a sharp edge, and at that edge the setup arc reads 45 ps optimistic, which sign-off, timing through the views, cannot see. Commit 6fb8f69 puts a `BUFx4` between the hold buffer and the pin wherever the hold buffer alone would give a slice's pin an edge slower than 50 ps. A first version, commit 50209cf, put it at every slice pin, and in run 040 that broke setup by 1.1 ps at the light `wn_sectors` pins. In run 041 on a copy of run 039's build, commit 6fb8f69 put the `BUFx4` at 7 pins (`rel_stream[1:2]`, edges of 159 to 202 ps alone) and routed clean. Its sign-off passed (29 checks, setup +12.4 ps, hold +12.0 ps at FF), and so did every own check, flat timing (+8 ps on the ports into the slices) and the views among them, and the quad's scan shift simulation. Run 041 is a scratch build, not a clean run.

Commit 9a05274 makes the ECO stages and the final report read the parasitics before the constraints. The constraints pick each port budget's reference register from the arrivals that the timer has when they are read, and extraction does not annotate the timer. Read the other way round, run 032's quad read hold 11 ps better at SS than sign-off, which is why its ECO stage judged the six pins on the wrong register. On copies of run 032's routed levels (run 037) the slice with this commit passed sign-off, and the quad's ECO stage put in 56 hold buffers and passed `slack` in a scratch sign-off (setup +9.5 ps, hold +11.3 ps at FF).

The route stage now runs through `flow/scripts/route.sh`. When the incremental repair stops on GRT-0228 or GRT-0229, the stage repairs on placement parasitics in one session and routes the repaired database in a second. A level whose incremental repair passes keeps its route. Run 039 took the quad this way inside a clean run. Before it, run 038 took run 036's quad this way by hand, session by session, through detailed routing (0 violations), the ECO stage (25 fallback hold buffers) and GDS, and a scratch sign-off of it passed `slack` at every mode and corner (setup +12.2 ps, hold +12.0 ps) with 27 checks. It failed only `levels` and `record`, because the scratch build held no sign-off run of the slice.

What the work toward release 1.1 changes, all in the repository:

- Spare cells. A spares stage after placement places groups of nine spares (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and a DFF) with a tie cell, denser in the channels, until every register has a group within reach (plan, section ECOs and spare cells). Run 032 placed 28 groups in the slice (280 cells, 1.48% of its standard cells, every register within 14.4 um) and 29 in the quad (290 cells, 1.49%, within 26.3 um). Each level lists its spares in `build/<level>/spares.txt`.
- Timing views. Each level's Liberty views carry the sign-off's on-chip variation in their check arcs (5% on cells and nets, 10% on the typical-only macros). They are written from derived libraries and parasitics that `flow/kit/ocv.py` builds under `build/kit_ocv/` from the kit's files. The delay arcs stay nominal for the reader's own derate. A clock-to-output arc holds the latest path, and the setup arcs into a slice read up to 10 ps optimistic, so each view's header states by port group what the arcs leave out and what the reader adds. The quad adds both for its slices, an early derate of 0.90 on their delays and 5 ps more setup uncertainty at their clock pins, and the integration notes ask the chip for the early derate on `rae_quad`. The hold uncertainty at the slices' clock pins is down from 25 ps to the clock's 8 ps. `make check-views` holds the views to flat timing and the quad's own analysis and fails on any that reads over 5 ps optimistic.
- Hand-off SDC. `build/handoff/<level>/<level>.sdc` (`func`) and `<level>_shift.sdc` (`shift`) are written by `write_sdc` from the routed database, every port budget with its clock, reference register and value, with no `source` and no path. `make check-sdc` reads each back in plain OpenSTA and holds its worst slack to sign-off's within 1 ps, plus the stated reference offset on a port path.
- The metal-only ECO stage. `make metal-eco` applies a change written as netlist edits to a routed release with spares and placed cells only, routes the touched nets with every other net held, holds every layer under M1 of its GDS to the base's (`make check-base-layers`) and signs off against the base with a `[frozen]` table. Its trial on run 032's routed slice put a spare buffer into a net, routed three nets with every other net held, kept all 17 base layers and passed sign-off against the base with its `[frozen]` table (SIGNOFF PASS, 29 checks). It is in record 011 and is not released.

Closed, as in release 1.0 unless said otherwise:

- The specification and interface, the review table, four Murphi models (`make model`), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, the hand-off views, the integration notes, and CI.
- RTL freeze was declared at commit 31d49eb. The one change since (commit b4bef60, the join) names the flat timing report as its reason. Equivalence and the RTL match passed on it in run 032's sign-off.
- The quad's clock tree gives each slice's `clk_core` pin a `BUFx12` beside it, and `make check-clock-pins` holds the slices' and register files' clock pins to their limits (the slices' views are written for a 35 ps edge). `BUFx4` delay buffers bring the slices' registers to within 30 ps below the top's mean clock arrival, and the root nets carry no double spacing.
- The route stage buffers every net that is over its slew limit on the global route's parasitics (`flow/scripts/long_nets.tcl`).
- The ECO stage on the routed database swaps thresholds for setup, repairs slew and capacitance, and repairs hold under zero at the quad and under 6 ps in the slice, then reroutes incrementally what changed (plan, section Sign-off). Since commit b351cd7 it also puts a hold buffer beside each endpoint that `repair_timing` leaves under 12 ps, and since commit 9a05274 it reads the parasitics before the constraints. Since commit 6fb8f69 a `BUFx4` follows any such buffer that would give a slice's pin an edge slower than 50 ps. In run 036 it swapped 11 cells in the slice and put in 5 hold buffers there, 2 of them by the fallback.
- The integration notes' worst IR point and the plan's split of the top's cells by region are from run 032 (`runs/regions.py`).
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, and the plan's size table gives the measured sizes. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2), and the spare cells did not change them.
- The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L. The kit has one extraction corner, so one SPEF is written per level.

Open and weaknesses:

- Release 1.1 is not declared. A clean run of commit 6fb8f69 or later is still to do, with `--record`, `--release` at both levels, CI, and the targets table, picture and excerpts from that run. The fix of run 039's two misses has passed only in a scratch build on a copy of run 039's routed quad (run 041). The quad's setup slack is +12.2 ps in run 039, down from +20.7 ps in run 032, since the ECO stage no longer swaps cells for a setup miss that sign-off does not see.
- The timing views leave out two parts that no single Liberty table can carry: a clock-to-output arc holds the latest path, so hold out of a block reads up to 23 ps optimistic (17 ps at the quad's `tkn_*` outputs), and setup into a slice reads up to 10 ps optimistic. Each view's header states this by port group with what the reader adds, and the quad and the chip add it. With those additions the views read up to 13 ps pessimistic at some port groups (record 011 gives the causes). On run 032's build `make check-views` passed: worst difference 13.6 ps, none more than 5 ps optimistic.
- The views' check arcs are scalar, taken with a sharp edge at each pin, and a slower edge makes a setup arc optimistic (45 ps at a 198 ps edge in run 039). Apart from the ECO stage's hold buffers, the quad's own port buffers drive some slice pins with edges up to 115 ps (`rel_epoch[11]`, `tok_ready`, in runs 039 and 041). The view check now shows setup at every slice input without judging it: on run 041's build 64 of 199 inputs read more than 5 ps optimistic at SS, up to 19.5 ps at the `rel_epoch` pins (24.5 ps without the 5 ps that the quad adds), where setup has 227 to 330 ps of slack. Flat timing judges every path at its real edge. Each view's header and the integration notes state this.
- The hand-off SDC names one reference register a clock for every corner, while sign-off takes the nearest at each corner. A port path can therefore read up to the offset stated in the file's header away from sign-off (1.5 ps for `clk_dl` at SS on run 030's layout). In run 032 `make check-sdc` could not run, because `write_sdc` named the slice view's SS library in the quad's derate on the slices, which OpenSTA cannot find at FF. Commit 7736337 leaves the library open, and the check then read run 032's files back within 0.351 ps of sign-off at both levels, modes and corners. Inside clean run 039 it passed at both levels, within 0.436 ps of sign-off.
- The metal-only ECO stage has a configuration for the slice only. Its trial passed sign-off on run 032's slice (record 011) and is not released.
- Not traced: why the resizer passes the long scan-enable net (record 009), why the router reads its own finished routing as violations, and why `repair_timing -hold` leaves the port paths into `u_slice2` (RSZ-0064) even when it judges them on the right register. The 11 ps by which the ECO stage's two readings of the same wires differed is traced to the reading order (record 012).
- The slice's ECO stage stops once in every clean run on DRT-1231 at `slot_epoch[197]_reg/SE` and routes again, which costs about 20 minutes.
- OpenROAD's incremental global routing can take an edge's usage below zero while the resizer repairs (GRT-0228 at the quad in runs 036 and 039, at the same edge). The route stage works round it with a second path that repairs on placement parasitics, which run 039 took inside a clean run; the first path stays for every level where it passes.
- Every figure that rests on the macros' typical-only views is an estimate: all slice timing through the arrays, the register files at the top, macro power, and the IR drop.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the spares stage in `spares.tcl`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`, the metal-only ECO stage in `flow/eco.mk`, `metal_eco.tcl` and `metal_eco_route.tcl`), the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`, and `flow/kit/ocv.py`, which builds the derated copies that the timing views are written from under `build/kit_ocv/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`) and list of spare cells (`build/<level>/spares.txt`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the stand-alone SDC of both modes.
- Integration notes: `doc/integration.rst`.

## Targets and results

The table is release 1.0's. The figures of runs 032, 036 and 039, which are not a release, are in records 011 to 013; `runs/signoff.csv` holds run 039's. Every figure comes from run 028: `make signoff` from a fresh clone of commit 7d803aa, with its sign-off reports (`build/signoff/<level>/report.json`) and the project's own checks. Excerpts are in `runs/excerpts/`. The slice's layout in run 028 equals that of run 009, figure for figure. Figures through the macros and the IR drop are estimates, since the macros have typical-only views.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +9.2 ps (func), +6.84 ns (shift) | +24.0 ps (func), +6.80 ns (shift); flat timing (own check): +16 ps between registers, +2 ps on the port paths into the slices |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.2 ps SS, +7.7 ps TT, +7.9 ps FF | +10.8 ps SS, +12.3 ps TT, +1.9 ps FF; flat timing +10 ps between registers, +11 ps on ports |
| clock skew, latency, clock-pin slew | signoff's limits | 61 ps, 303 ps, 27 ps | 99 ps, 569 ps, 27 ps; the slices' clock pins at most 20.8 ps of 35 (own check, 48 pins and corners) |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.41% (2.9 mV) | 1.45% VDD (10.2 mV), 1.17% VSS; with the slice 1.87% and 1.57% of 2.5% (own check) |
| utilization, aspect | slice 52%, 1.5:1 | 53.9%, 1.501 | 63.1% of the core rows, slices included; channels 11.976 um |
| die | | 131.328 x 87.48 um, 11,488.6 um2 | 416.352 x 195.21 um, 81,276 um2 (L with notch) |
| SLVT share | <= 32% of cells | 5.4% | 4.2%; 5.1% over the whole quad with four slices |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,214 placed | 19,019 synthesized, 23,887 placed; 86,845 logic cells and 108,743 placed cells with the four slices |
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
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, the reference model check, the slice's flow through global placement with its checks, the SPEF stitcher's test, and the early sign-off of both levels |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |
| `make reference` | every bench run's port trace judged against the Python reference model (`model/reference/`) |
| `make place-rae_slice`, `make place-rae_quad` | the flow through placement, one database a stage under `build/<level>/` |
| `make signoff` | every level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS, views), then `signoff run` at both levels, the hand-off views, the project's own checks and the scan shift simulations |
| `make handoff` | the hand-off views of both levels from their routed databases, under `build/handoff/` |
| `make checks` | the project's own checks on the final layouts: four-state simulation, targets, IR split, flat timing, clock pins, floorplan, bump array, the quad's LEF, the hand-off SDC read back in OpenSTA (`check-sdc`) and the timing views against flat timing (`check-views`) |
| `make metal-eco ECO_CHANGE=FILE ECO_BASE=DIR` | a metal-only change on a routed slice with its spares, to GDS, the base-layer check and sign-off (`tests/cases/metal_eco/README.rst`) |
| `make check-bench-exit`, `make check-clock-pins-bad`, `make check-lef-bad`, `make check-sdc-bad`, `make check-views-bad`, `make check-base-layers-bad` | the benches and own checks on planted errors and bad inputs, each of which must fail |
| `make scan-sim-rae_slice` | the scan shift simulation through every chain of a level |
| `make picture LEVEL=rae_quad STAGE=place` | the layout picture above |

`build/` holds every result. A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review and the models |
| `rtl/` | `common/` wrappers of the macros, clock gate and synchronizers; `slice/` and `quad/` |
| `sim/` | simulation models of the macros and the clock gate |
| `tb/` | the self-checking benches of both levels |
| `model/` | Murphi models, and the Python reference model in `model/reference/` |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Yosys and OpenROAD flow, one script a stage, and the kit set-up script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tests/` | CI script, scan shift simulation and the project's own sign-off checks |
| `runs/` | the table of runs, a record of each run that decided something, and short report excerpts in `runs/excerpts/` (each names its run; written by `runs/excerpt.py` or copied from the named report) |
