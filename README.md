# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after placement](doc/images/rae_quad_place.png)

The picture shows the quad top after placement (commit 57457c8): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch. `doc/images/rae_slice_final.png` shows the routed slice: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

The design is **not signed off**: no level has given SIGNOFF PASS yet. Every miss stands in `signoff/pending` with its figure.

- Closed: the specification and interface, the review table, four Murphi models (`make model`, 16 cases as expected), the RTL of both levels, both benches (all runs pass under signoff's bench check), the slice's coverage and mutants, the flow through placement at both levels, scan replacement and stitching with a shift simulation through every chain, and the slice routed to GDS.
- The slice's sign-off run (commit 0b2502e) passes 26 checks, including gate-level simulation, equivalence, crossings, DRC, LVS and IR drop, and fails three: setup is 10.4 ps short on two clock-gate enables, one 92-load net is over the slew limit, and `runs/signoff.csv` is not recorded yet. Both fixes belong to an ECO on the routed database, which has not been written.
- Open: the quad's mutant check (25 of 30 caught), the quad's routing and sign-off (its first detailed routing stopped on pins of the notch edges that lie off their layers' tracks, run record 004), RTL freeze and coverage in CI, and the project's own checks on the routed quad (flat timing, IR split).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, so nothing fails under it, and the limits are used as locked.
- Every figure that rests on the macros' typical-only views (all slice timing through the arrays, the register files at the top, macro power) is an estimate.

## Targets and results

Figures come from the signoff runs named in `runs/runs.rst` (slice: run 005, commit 0b2502e; the bench figures from the same run; quad: its placement at commit 57457c8, with ideal clocks, and its bench and coverage checks at commit 384ada0).

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | -10.4 ps (func), +6.8 ns (shift) | +8.9 ps placed, ideal clocks (estimate) |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +9.9 ps FF, +7.1 ps SS | not yet timed |
| clock skew, clock-pin slew | signoff's limits | 62 ps, 26 ps | no tree yet |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.32% | not yet run |
| utilization, aspect | slice 52%, 1.5:1 | 53.9%, 1.501 | L-shape, channels 11.976 and 9.99 um |
| SLVT share | <= 32% of cells | 5.1% (placed) | 4.0% (placed) |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,270 placed | 18,878 synthesized (run 003) |
| `fakeram_256x128` instances | none | none | none |
| line and branch coverage | >= 90% | 99.3%, 99.1% | passes (run of commit 384ada0) |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 17 | 25 (pending), control passes |
| DRC, LVS | clean | clean | not yet run |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's own checks |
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
