# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 012 (commit 0f8a7aa): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

`rae_slice` is signed off: its whole sign-off run on the build of commit 79a00fe (run 009 in `runs/runs.rst`, with `--record`) gave SIGNOFF PASS once the pending rows of its earlier misses were removed, and `make signoff` in fresh clones of 79a00fe and of 0f11ee9 rebuilt it with the same figures. Its figures are recorded in `runs/signoff.csv`. `rae_quad` has SIGNOFF PASS: its sign-off run 013 on the layout of run 012 (commit b085348) passed all 30 checks with an empty pending list, the record check among them (its figures are those of run 011, recorded in `runs/signoff.csv`). Run 015 repeated it (SIGNOFF PASS, 30 checks) with the project's own row for flat timing in `signoff/pending`. It stays **open** on one of the project's own checks: flat timing of the whole quad misses setup at SS by 0.5 ps on the layout of run 013 (3.1 ps on run 014's) on a path that leaves `u_slice2`, whose clock pin the top's tree drives with a 198 ps edge that the slice's Liberty view does not model (see below and `runs/006-quad-grid-and-flat-timing.rst`).

- Closed: the specification and interface, the review table, four Murphi models (`make model`, 16 cases as expected), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, and CI (`bash .ci/run`, 8 steps, passed on commit a9891ef in a fresh clone with an empty HOME, in about 23 minutes).
- `make signoff` ran uninterrupted in a fresh clone of commit 0f11ee9 (run 014): both levels from synthesis to GDS, sign-off of both, the own checks and the scan shift simulations. Commits that changed only the own checks' scripts, `Makefile` targets and the pending list (up to f1d3c2d) were merged into the clone while the slice was routing; no stage input changed. It gave SIGNOFF PASS for the slice, SIGNOFF OPEN for the quad (its clock-pin slew and record then stood as pending rows, both since closed by runs 011 to 013), every own check passing but flat timing, and both scan simulations passing. The clock stage changed after that clone (commit 0f8a7aa), so the quad of the present commit was built by `make` in a standing build and not yet from a clean checkout.
- RTL freeze is declared at commit 31d49eb, whose fix of the acquire queue (review row T1) was the last RTL change. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.
- Open, own check: flat timing of the quad, with both levels' final netlists and one SPEF that joins their parasitics (`tests/checks/spef_stitch.py`), misses setup at SS from `u_slice2/tok_valid_reg` to `u_join.dirty[14]_reg` by 0.5 ps on the layout of run 013 and by 3.1 ps on run 014's (the quad's own analysis gives +32.5 ps on run 014's). Its hold is +7 ps at FF. The top's tree drives `u_slice2/clk_core` from a leaf buffer 128 um away with a 198 ps edge at SS, which slows the slice's own tree by about 35 ps, and the view's clock arcs do not depend on the edge. The planned fix, a buffer beside each slice's clock pin as the register files have (review row P2), needs a new clock tree and route of the quad. The miss stands in `signoff/pending` as the project's own row `checks:flat-timing`, which sign-off leaves to the project. Sign-off's clock-pin slew check leaves the slice's pin out (189 ps at TT against 60 ps for registers), and the SDC sets no clock-path transition limit, so nothing else flags it. The other own checks pass on the layouts of runs 013 and 014: four-state simulation of RTL and netlists, targets, IR split (1.86% VDD, 1.56% VSS of 2.5%), floorplan, bump array, and the scan shift through 2 slice and 10 quad chains.
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, so nothing fails under it, and the limits are used as locked.
- Every figure that rests on the macros' typical-only views (all slice timing through the arrays, the register files at the top, macro power, and the IR drop) is an estimate.

## Targets and results

Slice figures come from sign-off run 009 (commit 79a00fe), and quad figures from sign-off run 013 (commit b085348, the layout of run 012). The slice and quad bench, coverage and mutant figures come from the CI trial of commit 62099a2 and agree with runs 009 and 013. Flat timing comes from the project's own check on the layout of run 013. The IR drop and every figure through the macros are estimates.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +9.2 ps (func), +6.8 ns (shift) | +6.0 ps (func), +6.8 ns (shift); flat timing -0.5 ps (own check, open) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.2 ps SS, +7.7 ps TT, +7.9 ps FF | +15.3 ps SS, +12.9 ps TT, +8.2 ps FF; flat timing +7 ps |
| clock skew, latency, clock-pin slew | signoff's limits | 61 ps, 303 ps, 27 ps | 80 ps, 527 ps, 43 ps (the slices' own clock pins are not counted; `u_slice2/clk_core` has 189 ps) |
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
| `make signoff` | every level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS, views), then `signoff run` at both levels, the project's own checks and the scan shift simulations |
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
| `runs/` | the table of runs and a record of each run that decided something |
