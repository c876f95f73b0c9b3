# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 019 (commit 45e69a1, made by `make picture LEVEL=rae_quad STAGE=final` on that run's build): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

The design is **not signed off as a whole**: one uninterrupted `make signoff` from a clean checkout has not yet passed at both levels with every own check, and release 1.0 is not declared. `rae_slice` passes sign-off (SIGNOFF PASS in run 009, commit 79a00fe, and on run 023's slice, commit 8539437). `rae_quad` passed sign-off in runs 013 and 015 (commits b085348 and a0db810, the layout of run 012), failed it in run 019 (commit 45e69a1) on slew at four scan-enable pins, and has not been judged since.

- Closed: the specification and interface, the review table, four Murphi models (`make model`), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, the hand-off views, and CI.
- RTL freeze was declared at commit 31d49eb. The one change since (commit b4bef60, the join) names the flat timing report as its reason. Bench, coverage and mutants pass on it (26 of 30 and 17 of 20 mutants, as before), and equivalence and the RTL match passed on it in run 019's sign-off of the quad.
- The clock stage gives each slice's `clk_core` pin a `BUFx12` beside it, the slice's timing views are written for a 35 ps edge at that pin, and `make check-clock-pins` holds the slices' and register files' clock pins to their limits (review row P2). It then puts `BUFx4` delay buffers in front of each pin buffer until the slices' registers lie within 30 ps below the top's mean clock arrival (review row P3). Commit 2c0a22a returned that window from 10 to 30 ps: at 30 ps, run 019 passed flat timing on its routed layout (setup +16 ps between registers, +5 ps on the port paths into the slices, hold +9 and +13 ps), while the 10 ps window was only judged at the clock stage.
- Run 019 (`make signoff` from a fresh clone of 45e69a1, 302 minutes): every own check and both scan shift simulations passed, the slice passed sign-off, and the quad failed on `electrical` (four pins `u_join.cleared[0..3]_reg/SE` at 588 ps against 320) and on `record` (wire length). Records 008 and 009 give the diagnosis.
- The ECO stage (plan, section Sign-off) now repairs on the routed database what a threshold swap cannot: slew and capacitance over their limits with `repair_design`, and hold under zero with hold buffers, followed by incremental rerouting with retries on pins that lose their access (DRT-1231). In run 023 it mended the slice's hold on the routed database (2 buffers, +0.9 to +11.0 ps at SS in the flow's analysis), on its second attempt. Rerouting a routed database costs the router about a full pass: given its own finished routing and no change, the router counted 234 spacing violations after one iteration (run 024).
- The cause of run 019's slew miss: the resizer judges load slew with its own wire model and left the net alone, while timing on the global route's parasitics read 822 ps. Commit 673ccdf buffers such nets in the route stage (`flow/scripts/long_nets.tcl`). At global route on run 023's quad it inserted 12 buffers and left one repeater input at 368 ps, since the slices leave no rows for repeaters on the 90 um between the elbow and the south strip. It has not yet been through a detailed route.
- Run 023, `make signoff` from a fresh clone of commit 8539437 (started 14:06 UTC), was stopped at 19:11 UTC in the quad's detailed routing (21st iteration, 43 violations left after 3 h 24 min), so it has no quad result. Its slice passed sign-off (setup +8.9 ps, hold +7.1 ps, run by hand on that build beside the run).
- Hand-off: `make handoff` (and `make signoff`) writes each level's GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and the SDC of both modes into `build/handoff/<level>/`. The slice's views there are the ones the quad is built with. The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L. The SDCs source the sign-off helper `/opt/signoff/sdc.tcl` for the port budgets' reference register, and the kit has one extraction corner, so one SPEF is written a level.
- CI (`bash .ci/run`, 9 steps) passed in a fresh clone with an empty HOME on commits 8539437 (25 minutes) and 673ccdf (23 minutes), the last commit that changes the flow.
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2).
- Every figure that rests on the macros' typical-only views (all slice timing through the arrays, the register files at the top, macro power, and the IR drop) is an estimate.
- The quad's detailed routing is the long pole of `make signoff`: in run 023 the first eight iterations took 81 minutes at 10 threads, and the next thirteen took the last hundred violations only to 43 in two more hours. Every M5 to M7 violation after two iterations lies over or beside the replay buffer's register file, where the gated clocks' root nets with double spacing meet the file's own M6 straps (run 026). An M6 obstruction over the files cost 28 ps of hold at global route and is not in the flow (run 027).
- Open: a clean `make signoff` of the present flow with SIGNOFF PASS at both levels, the quad's figures recorded from it, and release 1.0; a cure for the routing hotspot at the replay buffer's register file; whether the long-net buffering clears run 019's slew miss after detailed routing. `signoff run signoff/rae_slice.toml --release` passed on run 009's slice layout at commit 45e69a1; at the quad it has not been run.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`), and the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the SDC of both modes.
- Integration notes: `doc/integration.rst`.

## Targets and results

Slice figures come from sign-off run 009 (commit 79a00fe), and where marked from run 023 (commit 8539437, the slice with the ECO stage's hold repair), and quad figures from sign-off run 013 (commit b085348, the layout of run 012). The slice and quad bench, coverage and mutant figures come from the CI trial of commit 62099a2 and agree with runs 009 and 013. Flat timing comes from the project's own check on the layout of run 013 and, where marked, of runs 016 and 018 (the clock stages of commits 7b61617 and 45e69a1 on run 012's placement). The IR drop and every figure through the macros are estimates.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +9.2 ps (func), +6.8 ns (shift); run 023: +8.9 ps | +6.0 ps (func), +6.8 ns (shift); run 019: +20.0 ps (func); flat timing between registers -0.5 ps on run 013, +16 ps on runs 016 and 018; flat port paths into the slices -43.6 ps on run 016, -0.8 ps on run 018, +5 ps on run 019 (own check) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.2 ps SS, +7.7 ps TT, +7.9 ps FF; run 023: +7.1 ps | +15.3 ps SS, +12.9 ps TT, +8.2 ps FF; run 019: +1.7 ps; flat timing +7 ps on run 013, +10 ps on run 018, +9 ps on run 019 |
| clock skew, latency, clock-pin slew | signoff's limits | 61 ps, 303 ps, 27 ps | 80 ps, 527 ps, 43 ps (the slices' own clock pins are not counted; `u_slice2/clk_core` has 189 ps on run 013, the slices' pins 20 to 24 ps at SS on run 016, at most 20.8 ps on run 018) |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.41% (2.9 mV) | 1.45% VDD (10.1 mV), 1.17% VSS; with the slice 1.86% and 1.56% of 2.5% |
| utilization, aspect | slice 52%, 1.5:1 | 53.9%, 1.501 | 63.0% of the core rows, slices included; channels 11.976 um |
| die | | 131.328 x 87.48 um, 11,488.6 um2 | 416.352 x 195.21 um, 81,276 um2 (L with notch) |
| SLVT share | <= 32% of cells | 5.4% (final) | 3.9% (final) |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,214 placed | 19,001 synthesized, 23,644 placed; 86,831 logic cells with the four slices |
| `fakeram_256x128` instances | none | none | none |
| line and branch coverage | >= 90% | 99.3%, 99.1% | 99.8%, 99.3% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 17 | 26, 17 |
| power, typical corner, workload | | 25.5 mW, 21.2 mW of it in the macros (estimate) | 120.0 mW, 115.1 mW of it in the slices and register files (estimate) |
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
| `make checks` | the project's own checks on the final layouts: four-state simulation, targets, IR split, flat timing, clock pins, floorplan, bump array, the quad's LEF |
| `make check-bench-exit`, `make check-clock-pins-bad`, `make check-lef-bad` | the benches and own checks on planted errors and bad inputs, each of which must fail |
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
| `runs/` | the table of runs, a record of each run that decided something, and short report excerpts in `runs/excerpts/` (the quad's of run 019, written by `runs/excerpt.py` or copied from the named report) |
