# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 010 (commit 79a00fe): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

`rae_slice` is signed off: its whole sign-off run on the build of commit 79a00fe (run 009 in `runs/runs.rst`, with `--record`) gave no failing check but the pending rows of its earlier misses, which were then removed, and `make signoff` in a fresh clone of 79a00fe then gave SIGNOFF PASS with the same figures. Its figures are recorded in `runs/signoff.csv`. `rae_quad` is **not signed off**: its first whole sign-off run (run 010, built by `make signoff` at commit 79a00fe) passed 25 checks, among them setup and hold in both modes at every corner, electrical, routing, DRC, LVS, mutants, coverage and levels, and failed five, three of which are mended and confirmed by runs of those checks alone. Every open item stands in `signoff/pending` with its figure.

- Closed: the specification and interface, the review table, four Murphi models (`make model`, 16 cases as expected), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, and CI (`bash .ci/run`, 7 steps, passed on commit 62099a2 in a fresh clone with an empty HOME, in about 25 minutes).
- `make signoff` ran once from a fresh clone of commit 79a00fe: both levels to GDS, sign-off of both, and the own checks. Commits that changed only the pending list, `runs/signoff.csv`, documents and the quad's bump array (up to c35528e) were pulled into the clone before its sign-off runs; no stage input changed. Its last step, the scan shift simulations, rewrote the slice's views from placement and started to rebuild the quad, so it was stopped; the views were restored from the routed slice and the quad's scan simulation was run on the same build. Commit 9a5b797 makes that step keep the routed slice's views.
- RTL freeze is declared at commit 31d49eb, whose fix of the acquire queue (review row T1) was the last RTL change. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.
- Open at the quad: the static IR drop (13.2% on VDD, 6.5% on VSS against 1.9%, fed from its 41 bumps) and `runs/signoff.csv`, which has no quad rows. Run 010 also failed crossings, structure and gatesim. The 5,534 crossings are now listed in the quad's configuration by scheme with their reasons (synchronizers, resets, the AXI request and response held behind their toggles, the receive FIFO behind its Gray pointer, and the static `cfg_quad_id`, which sign-off takes on its reason alone), and a run of the crossings check alone passes. For structure and gatesim: the ports that the function leaves constant or unread are now allowed with their reasons (a run of the structure check alone passes), and the quad bench judged the slices' outputs before the power-up reset had acted, which the gate-level runs from random starts showed; the bench now judges them from the edge at which that reset acts, and a run of the design, bench and gatesim checks alone passes (16 of 16 gate-level runs). The project's own checks on the routed quad: the four-state simulation, the targets, the bump array and the scan shift through all 10 chains pass; flat timing of the whole quad fails hold by 64 ps at SS (52 ps at FF) on paths from the slices' `tok_epoch` registers to the join, where the slices' flops are clocked 385 ps and the join's 583 ps after the clock port, so flat timing places the slices' clock pins about 180 ps earlier than the quad's own analysis with the slice's views, for a reason not yet found; the IR split fails with the top's drop; the floorplan check fails on the finished slice because it counts the fill cells into the utilization (97%), a fault of the check at that stage.
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, so nothing fails under it, and the limits are used as locked.
- Every figure that rests on the macros' typical-only views (all slice timing through the arrays, the register files at the top, macro power) is an estimate.

## Targets and results

Slice figures come from sign-off run 009 (commit 79a00fe); the slice and quad bench, coverage and mutant figures from the CI trial of commit 62099a2. Quad figures come from sign-off run 010, built by `make signoff` at commit 79a00fe and judged at commit c35528e.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +9.2 ps (func), +6.8 ns (shift) | +5.5 ps (func), +6.8 ns (shift) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +6.2 ps SS, +7.7 ps TT, +7.9 ps FF | +21.4 ps SS, +15.8 ps TT, +9.2 ps FF; flat timing -64 ps (own check) |
| clock skew, latency, clock-pin slew | signoff's limits | 61 ps, 303 ps, 27 ps | 71 ps, 529 ps, 53 ps |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.41% (2.9 mV) | 13.2% VDD, 6.5% VSS (fails) |
| utilization, aspect | slice 52%, 1.5:1 | 53.9%, 1.501 | 63.0% of the core rows, slices included; channels 11.976 um |
| die | | 131.328 x 87.48 um, 11,488.6 um2 | 416.352 x 195.21 um, 81,276 um2 (L with notch) |
| SLVT share | <= 32% of cells | 5.4% (final) | 4.0% (final) |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,214 placed | 19,001 synthesized, 23,608 placed; 86,831 logic cells with the four slices |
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
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, the reference model check, the slice's flow through global placement with its checks, and the early sign-off of both levels |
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
