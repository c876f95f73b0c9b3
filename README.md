# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 028 (commit 7d803aa, made by `make picture LEVEL=rae_quad STAGE=final` on that run's build): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` shows the routed slice of the same run: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

**Release 1.0 is declared at commit 8607beb.** At that commit:

- `signoff run --release` gave SIGNOFF PASS at both levels, on run 028's build: 29 checks at the slice and 30 at the quad.
- CI passed: 9 of 9 steps in 24 minutes, in a fresh clone with an empty HOME.
- Run 030 is `make signoff` from a fresh clone of 8607beb, made as a new user would. It passed at both levels, with every own check and both scan shift simulations, in 1 h 57 min.
  - Its sign-off figures equal run 028's in every figure but the RTL simulation's run time (95 figures at the slice and 101 at the quad compared).
  - Its own checks' verdict lines, flat clock arrivals and slice-edge paths read the same as run 028's.

Commit 8607beb differs from run 028's commit 7d803aa only in documents, excerpts, the picture and the recorded figures. Nothing is open against the release.

Both levels are **signed off in one clean run**. Run 028 is `make signoff` from a fresh clone of commit 7d803aa into an empty build folder, with nothing merged in and no stamp set by hand. It ran for 1 h 56 min and exited 0:

- `rae_slice`: SIGNOFF PASS (28 checks).
- `rae_quad`: SIGNOFF PASS (29 checks).
- `signoff/pending` is empty.
- Every own check passed: four-state simulation of RTL and netlists, targets, IR split, flat timing, clock pins, floorplan, bump array and the quad's LEF.
- Both scan shift simulations passed: 2 chains in the slice and 10 in the quad.

The figures of both levels were written to `runs/signoff.csv` by `signoff run --record` on that build. Record 010 (`runs/010-clean-pass.rst`) gives the run stage by stage.

- Closed: the specification and interface, the review table, four Murphi models (`make model`), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, the hand-off views, the integration notes, and CI.
- RTL freeze was declared at commit 31d49eb. The one change since (commit b4bef60, the join) names the flat timing report as its reason. Bench, coverage and mutants pass on it, and equivalence and the RTL match passed on it in run 028's sign-off.
- The quad's clock tree:
  - Each slice's `clk_core` pin gets a `BUFx12` beside it. The slice's timing views are written for a 35 ps edge at that pin (one corner per OpenROAD session), and `make check-clock-pins` holds the slices' and register files' clock pins to their limits. In run 028 the worst is `u_slice3/clk_core` at 20.8 ps.
  - `BUFx4` delay buffers bring the slices' registers to within 30 ps below the top's mean clock arrival.
  - The root nets carry no double spacing. With it, the gated clocks' roots and the replay buffer's register file left M6 violations that routing did not clear in three hours (run 023). Without it, the quad routes clean in 17 iterations and 13 minutes (run 028), and the tree is built the same.
- The route stage buffers every net that is over its slew limit on the global route's parasitics (`flow/scripts/long_nets.tcl`). This mends the scan-enable net that failed run 019: in run 028 the extracted routed wires have no slew or capacitance miss.
- The ECO stage (plan, section Sign-off) works on the routed database:
  - threshold swaps for setup;
  - `repair_design` for slew and capacitance, and hold buffers for hold under zero;
  - incremental rerouting of what changed, with retries on pins that lose their access.
  - In run 028 it swapped 11 cells in the slice and 3 in the quad and found nothing to repair.
- Margins: the slice's hold margin is +6.2 ps at SS in sign-off, which covers the 4 to 6 ps by which hold inside a block reads worse in flat timing. Flat timing of the whole quad in run 028 reads:
  - setup +16 ps and hold +10 ps between registers;
  - +2 ps setup and +11 ps hold on the port paths into the slices, judged against the quad's port budgets.
- Across each slice's edge, the worst path into a slice reads 44.5 ps worse flat than through the slice's view, and the token path out of each slice 6.6 to 6.8 ps better. Record 008 explains the difference: the view's arcs leave out the derates inside the slice. Flat timing judges these paths, and they pass.
- Hand-off: `make handoff` (and `make signoff`) writes into `build/handoff/<level>/` each level's GDS, LEF, Liberty at SS, TT and FF (one corner per OpenROAD session), netlists with and without physical cells, SPEF and the SDC of both modes (plain SDC written from the routed database, each port budget with its clock, reference register and value; `make check-sdc` reads it back in OpenSTA against sign-off's slack). The slice's views there are the ones the quad is built with.
  - The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L.
  - The kit has one extraction corner, so one SPEF is written per level.
- CI (`bash .ci/run`, 9 steps) passed on commit 8607beb, in a fresh clone with an empty HOME (24 minutes).
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way. The measured sizes and why the estimate is not reached are in the plan's size table. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2).
- Every figure that rests on the macros' typical-only views is an estimate: all slice timing through the arrays, the register files at the top, macro power, and the IR drop.
- Weaknesses that stay listed, though no check fails on them:
  - The quad's hold at FF is +1.9 ps in sign-off: met, with little margin.
  - Not traced: why the resizer passes the long scan-enable net (record 009), and why the router reads its own finished routing as violations.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`), and the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the SDC of both modes.
- Integration notes: `doc/integration.rst`.

## Targets and results

Every figure comes from run 028: `make signoff` from a fresh clone of commit 7d803aa, with its sign-off reports (`build/signoff/<level>/report.json`) and the project's own checks. Excerpts are in `runs/excerpts/`. The slice's layout in run 028 equals that of run 009, figure for figure. Figures through the macros and the IR drop are estimates, since the macros have typical-only views.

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
| `runs/` | the table of runs, a record of each run that decided something, and short report excerpts in `runs/excerpts/` (each names its run; written by `runs/excerpt.py` or copied from the named report) |
