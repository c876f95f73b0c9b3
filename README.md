# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad after routing, run 056](doc/images/rae_quad_final.png)

The picture shows the routed quad top of run 056 (made by `make picture LEVEL=rae_quad STAGE=final` on that run's build): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, and the notch left for the die's L2 crossbar switch (tan). `doc/images/rae_slice_final.png` is the routed slice of run 042, whose layout runs 050 and 056 carry unchanged, and `doc/images/rae_quad_eco_final.png` is release 1.2's quad of run 046, with the cells of its metal-only change in green.

## Status

**Commit 8e29f55 gives SIGNOFF PASS at both levels in run 056, and every one of the project's own checks and both scan shift simulations pass, so the design is signed off.** Its quad carries, in its RTL, release 1.2's two register behaviours and a mend of the die link: a negative acknowledgement that names the next new token number moves nothing and is not counted (interface specification, section Die link). The quad is laid out from that RTL, with slice views whose setup and clock-to-output arcs are tables over the edges at the slice's pins. The slice's sources and layout are release 1.1's. Release 1.2 (commit 07be87e) stays the latest declared release, and this layout has not been declared one.

- `make signoff` of 8e29f55 (run 056, 15:28 to 16:56 UTC, exit status 0) rewrote the slice's views and laid the quad out from synthesis. Its build was run 053's (`make signoff` of e6a08f7), which began as a copy of run 050's. The slice's stage inputs are the same at 8da41aa, where run 050 built the slice from an empty folder, and at 8e29f55, so make reran no slice stage but the views. SIGNOFF PASS with the lock compared, the slice with 29 checks and every recorded figure equal to run 042's, the quad with 31, record and three faults among them. Every own check passed (four-state simulation, targets, IR split, flat timing, clock pins, floorplan, bumps, LEF, hand-off SDC, timing views), and the scan shift simulations passed through both chains of the slice and all ten of the quad.
- `make signoff` of 8e29f55 from a fresh clone into an empty build folder (run 057, 16:41 to 19:49 UTC, exit status 0) rebuilt both levels from the RTL and gave every sign-off figure of run 056 but the bench's run time, and the same line from every own check, the view check's table included.
- `signoff run signoff/rae_quad.toml --record` on run 056's build (run 058, 17:21 to 18:20 UTC): SIGNOFF PASS with the lock compared, 30 checks, and the quad's 15 recorded figures written to `runs/signoff.csv`.
- CI passed 9 of 9 steps on 8e29f55 (1,873 s) and 49052bd (1,558 s), each in a fresh clone with an empty HOME, beside other runs, so over the 20 minutes that it aims at. The commits after 8e29f55 change documents, excerpts, `runs/signoff.csv` and `signoff/pending` only.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | 8607beb | the first signed-off release of both levels, with hand-off views and integration notes | `git checkout 8607beb`, then `make signoff` |
| 1.1 | feebc5a | spare cells at both levels; timing views whose check arcs carry the on-chip variation, with what they leave out stated in their headers; hand-off SDC that stands alone; the metal-only ECO stage; the ECO stage's hold repair with a fallback buffer, timed with the parasitics read before the constraints, and with a `BUFx4` after a fallback buffer that would give a slice's pin a slow edge; a second path of the route stage for a fault of the incremental global router; the RTL unchanged | `git checkout feebc5a`, then `make signoff` |
| 1.2 | 07be87e | a metal-only change of release 1.1's quad, with its slice and every layer under M1 unchanged: SLVERR on a write to a read-only register, and `ACQUIRE_TIMEOUTS` held at 0xFFFF; 19 spare cells, 54 nets rerouted; the patches, the change file and its sign-off configuration in `eco/` and `signoff/rae_quad_eco.toml` | `git checkout 07be87e`, then `make signoff` (the changed quad is `build/rae_quad_eco/`, its views `build/release_1_2/handoff/`) |

Release 1.2's runs are in records 015 and 016: run 046 was `make signoff` from a fresh clone of dddf3b5, whose code 07be87e carries unchanged, and run 048 gave SIGNOFF PASS with `--release` at all three configurations. Release 1.1's are in records 011 to 014: run 042 from a fresh clone of ccb1447, and run 044, which rebuilt it on a newly installed machine with every recorded figure equal. Release 1.0's figures are in the README of commit 8607beb. No clean run of the release commits feebc5a and 07be87e themselves was made, since their code is that of ccb1447 and dddf3b5.

Release 1.2's patches, its change file, the make rules that apply them (`eco/eco.mk`), its sign-off configuration (`signoff/rae_quad_eco.toml`) and the checks that ran after its `make signoff` (`make check-scan-same`, `make eco-cross-net`, `make eco-taps`, with `tests/checks/scan_same.py`) stay in the tree and run at commit 07be87e. Later sources carry the patches and their quad is laid out from that RTL, so the Makefile no longer includes those rules, and neither `make signoff` nor CI runs them.

What the current design adds over release 1.2, all in the repository:

- The die link's transmitter moves its send pointer on a negative acknowledgement only for a number already sent and not already being replayed from, and counts exactly those replays, so `LINK_REPLAYS` equals the replays on the link and a stray acknowledgement neither postpones the replay timer nor ends a replay. The die-link Murphi model has the same rule (`make model`), and the review table lists the finding as T2.
- The quad bench's run `dl_nak_next_new`: negative acknowledgements of the next new number against the first sending of each token, across the replay timer's expiry and inside timer replays, and second acknowledgements of the number that a running replay started from, with `LINK_REPLAYS` compared exactly. It fails on the earlier transmitter (record 017).
- Checks of the first exchange request's edge after each reset, of each slice's three readies during its clear, and of array rows that differ in one address bit, which catch four mutants that survived before (28 of 30 and 19 of 20 now).
- The faults `dl_nak_next_new`, `slverr_removed` and `saturation_removed` in the quad's sign-off, each of which puts release 1.1's behaviour back and must fail the bench at its own run.
- Release 1.2's register changes, its two runs and its rules in `rtl/`, `tb/` and `model/`.
- Timing views whose setup arcs are tables over the edges at the data pin (0 to 160 ps) and at the clock pin (0 to 40 ps), and whose clock-to-output arcs are tables over the clock pin's edge and the load, so the reader takes each arc at the edges that it delivers (`flow/scripts/ocv_views.tcl`, `flow/scripts/view_merge.py`). The slices' clock pins take the clock's own 38 ps of setup uncertainty in both modes, where 43 ps made up for scalar setup arcs (record 018).
- The quad laid out from that RTL and those views: new placement, clock tree, spare cells (29 groups, 290 cells, every register within 26.1 um) and routing, with setup at +23.6 ps and hold at +10.4 ps (run 056).
- The interface specification states the walk's pause on full row buffers, when `release_idle_cycles` holds, the edge of the first exchange request after each reset, and how long `cfg_quad_id` must hold after `rst_core_n` falls, and closes nine gaps (conventions, releases, die link, token flow, acquires).

What release 1.1 adds, all in the repository:

- Spare cells. A spares stage after placement places groups of nine spares (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and a DFF) with a tie cell, denser in the channels, until every register has a group within reach (plan, section ECOs and spare cells). In run 042 it placed 28 groups in the slice (280 cells, 1.48% of its standard cells, every register within 14.4 um) and 29 in the quad (290 cells, 1.48%, within 27.6 um). Each level lists its spares in `build/<level>/spares.txt`.
- Timing views. Each level's Liberty views carry the sign-off's on-chip variation in their check arcs (5% on cells and nets, 10% on the typical-only macros). They are written one corner a session from derived libraries and parasitics that `flow/kit/ocv.py` builds under `build/kit_ocv/` from the kit's files. The delay arcs stay nominal for the reader's own derate. Each view's header states by port group what the arcs leave out and what the reader adds. The quad adds it for its slices, an early derate of 0.90 on their delays, and the integration notes ask the chip for the same on `rae_quad`. The hold uncertainty at the slices' clock pins is down from 25 ps to the clock's 8 ps. `make check-views` holds the views to flat timing and the quad's own analysis and fails on any that reads over 5 ps optimistic.
- Hand-off SDC. `build/handoff/<level>/<level>.sdc` (`func`) and `<level>_shift.sdc` (`shift`) are written by `write_sdc` from the routed database, every port budget with its clock, reference register and value, with no `source` and no path. `make check-sdc` reads each back in plain OpenSTA and holds its worst slack to sign-off's within 1 ps, plus the stated reference offset on a port path.
- The metal-only ECO stage. `make metal-eco` applies a change written as netlist edits to a routed release with spares and placed cells only, routes the touched nets with every other net held, holds every layer under M1 of its GDS to the base's (`make check-base-layers`) and signs off against the base with a `[frozen]` table. Its trial on run 032's routed slice put a spare buffer into a net, routed three nets with every other net held, kept all 17 base layers and passed sign-off against the base with its `[frozen]` table (SIGNOFF PASS, 29 checks). It is in record 011 and is not released.
- The ECO stage on the routed database reads the parasitics before the constraints (the constraints pick each port budget's reference register from the arrivals that the timer has when they are read), puts a hold buffer beside each endpoint that `repair_timing` leaves under 12 ps, and puts a `BUFx4` after any such buffer that would give a hardened block's pin an edge slower than 50 ps (7 of 25 at the quad in run 042).
- The route stage runs through `flow/scripts/route.sh`. When the incremental repair stops on GRT-0228 or GRT-0229, it repairs on placement parasitics in one session and routes the repaired database in a second. The quad took this path in runs 039 and 042; a level whose incremental repair passes keeps its route.


Closed, as in release 1.0 unless said otherwise:

- The specification and interface, the review table, four Murphi models (`make model`), the Python reference model that judges every bench run's port trace (`make reference`), the RTL of both levels, both benches with their coverage and mutant checks, the flow of both levels to GDS with a scripted ECO stage on the routed database, scan replacement and stitching with a shift simulation through every chain, the hand-off views, the integration notes, and CI.
- Release 1.1's spare cells, timing views, stand-alone hand-off SDC with its check and the metal-only ECO stage with its base-layer check, each passing in run 056 where `make signoff` runs it (the metal-only ECO stage runs only on a change: its trial is in record 011, and release 1.2's change in records 015 and 016).
- The timing views against flat timing and the quad's own analysis: in run 056 no group that `make check-views` judges reads more than 0.5 ps optimistic at SS or FF, where run 050's quad read 6.8 ps optimistic at setup into `u_slice2` and run 053's 5.3 ps at hold out of it (record 018).
- The die link's negative acknowledgement of the next new number (review T2): the mend, its bench run, which fails on the earlier transmitter, its sign-off fault and the Murphi model's rule (record 017).
- RTL freeze was declared at commit 31d49eb. The changes since are the join (commit b4bef60), for the flat timing report, and commit 0604cc8, which carries release 1.2's register changes and the die link's mend. Equivalence and the RTL match passed on both in run 056's sign-off.
- The quad's clock tree gives each slice's `clk_core` pin a `BUFx12` beside it, and `make check-clock-pins` holds the slices' and register files' clock pins to their limits (the slices' views are written for a 35 ps edge). `BUFx4` delay buffers bring the slices' registers to within 30 ps below the top's mean clock arrival, and the root nets carry no double spacing.
- The route stage buffers every net that is over its slew limit on the global route's parasitics (`flow/scripts/long_nets.tcl`).
- The integration notes' worst IR point and the plan's split of the top's cells by region are from run 056 (`runs/regions.py`).
- The quad's hold at FF is +10.4 ps in run 056 (+1.9 ps in release 1.0), with the clock's 8 ps of hold uncertainty kept.
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, and the plan's size table gives the measured sizes. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2), and the spare cells did not change them.
- The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L. The kit has one extraction corner, so one SPEF is written per level.

Open and weaknesses:

- The timing views leave out one part that no Liberty table can carry: a clock-to-output arc holds the latest path, which reads about 5% longer than the earliest at SS, so the reader derates the view's early delays by 0.90 (the quad does so for its slices, and the integration notes ask the chip for it). With that derate the quad's hand-off views read hold out of the block up to 10.7 ps pessimistic (`tkn_*`, run 056). The hold arcs are single values, written at the slice for the 35 ps clock edge that bounds them, so hold into each slice reads 13.5 ps pessimistic at SS. The quad's views are written with sharp clock edges, so a chip that delivers a slower clock edge adds about 0.25 ps of hold for each ps (each view's header and the integration notes say so).
- The comment over the ECO stage's `BUFx4` rule (`flow/scripts/eco_repair.tcl`) still gives the slice view's scalar setup arcs as its reason. The rule itself still serves, since an edge like run 039's 198 ps lies past the tables' 160 ps, but the comment is out of date. Changing the file reruns both levels' ECO stages, so it waits for the next layout.
- The hand-off SDC names one reference register a clock for every corner, while sign-off takes the nearest at each corner. A port path can therefore read up to the offset stated in the file's header away from sign-off (1.5 ps for `clk_dl` at SS on run 030's layout). In run 056 `make check-sdc` read the slice's files back within 0.436 ps of sign-off, and the quad's within 0.417 ps on register paths and within the stated offset (1.166 ps at SS, 1.110 ps at FF for `clk_core`) on port paths, at both modes and corners.
- The metal-only ECO stage's slice configuration has only its trial on run 032's slice (record 011). `signoff/rae_quad_eco.toml` is release 1.2's, so a metal-only change of the current quad needs a configuration of its own.
- Survivors 12, 18 and 90 of the quad's mutants: a find-first bit of a slice's writeback tracker stuck for two writeback numbers, which shows only as a late token when such a number stays the oldest past the end of a walk, and one join entry's gate clock inverted, which nothing at the ports can tell from what the specification allows (record 017).
- With `+seed` other than the default, the quad's workload run fails in about a third of seeds on a timeout grant offered 9 to 35 cycles after every quad reached the acquire. Sign-off runs the default seed, and the cause, in the bench's rule or in the design, was not traced.
- The quad's bench runs took 49 s in run 056 and up to 60 s in run 054, with the machine loaded, against the 40 s that sign-off asks for, most of it in `timeout_saturation`, which stays in the bench so that gatesim and the mutants run it.
- Not traced: why the resizer passes the long scan-enable net (record 009), why the router reads its own finished routing as violations, and why `repair_timing -hold` leaves the port paths into `u_slice2` (RSZ-0064) even when it judges them on the right register; the ECO stage's fallback hold buffers stand in for it.
- The slice's ECO stage stops once in every clean run on DRT-1231 at `slot_epoch[197]_reg/SE` and routes again, which costs about 20 minutes.
- OpenROAD's incremental global routing took an edge's usage below zero while the resizer repaired release 1.1's quad (GRT-0228 at the same edge in runs 036, 039 and 042). The route stage works round it with its second path. The quad of run 056 routed on the first path.
- Every figure that rests on the macros' typical-only views is an estimate: all slice timing through the arrays, the register files at the top, macro power, and the IR drop.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the spares stage in `spares.tcl`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`, the metal-only ECO stage in `flow/eco.mk`, `metal_eco.tcl`, `metal_eco_route.tcl` and `metal_eco_finish.tcl`), the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`, and `flow/kit/ocv.py`, which builds the derated copies that the timing views are written from under `build/kit_ocv/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`) and list of spare cells (`build/<level>/spares.txt`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the stand-alone SDC of both modes.
- Integration notes: `doc/integration.rst`.
- Release 1.2 is built from commit 07be87e, whose `make signoff` writes the changed quad under `build/rae_quad_eco/` and its hand-off views under `build/release_1_2/handoff/`.

## Targets and results

Every figure comes from run 056, `make signoff` of commit 8e29f55, with its sign-off reports (`build/signoff/<level>/report.json`) and the project's own checks. The slice's figures equal run 042's (release 1.1). `runs/signoff.csv` holds the recorded figures, and excerpts are in `runs/excerpts/`. Release 1.2's table (run 046) is in the README of commit 07be87e, release 1.1's (run 042) in that of feebc5a and release 1.0's (run 028) in that of 8607beb. Figures through the macros and the IR drop are estimates, since the macros have typical-only views.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +18.3 ps (func), +6.84 ns (shift) | +23.6 ps (func), +6.78 ns (shift); flat timing (own check): +27 ps between registers, +24 ps on the port paths into the slices |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.4 ps SS, +16.1 ps TT, +12.1 ps FF | +15.9 ps SS, +11.6 ps TT, +10.4 ps FF; flat timing +12 ps between registers, +14 ps on ports |
| clock skew, latency, clock-pin slew | signoff's limits | 57 ps, 300 ps, 26 ps | 98 ps, 526 ps, 26 ps; the slices' clock pins at most 20.0 ps of 35 (own check, 48 pins and corners) |
| `release_idle_cycles` | <= 272 | 261 | |
| `writeback_cycles_per_line` | <= 1.0 | 1.0 | |
| `notice_cycles_same_row` | <= 1.0 | 1.0 | |
| `notice_cycles_new_row` | <= 2.0 | 2.0 | |
| `ack_token_cycles` | stated: <= 4 | 2 | |
| `grant_latency_cycles` | <= 8 | | 7 |
| `token_cycles_per_update` | <= 1.0 | | 1.0 |
| static IR drop | 0.6% slice + 1.9% top | 0.41% (2.9 mV) | 1.45% VDD (10.1 mV), 1.17% VSS; with the slice 1.86% and 1.56% of 2.5% (own check) |
| utilization, aspect | slice 52%, 1.5:1 | 54.1% as sign-off counts it, 53.7% of cells and macros (own check, 50 to 54%), 1.501 | 63.1% of the core rows, slices included; channels 11.976 um |
| die | | 131.328 x 87.48 um, 11,488.6 um2 | 416.352 x 195.21 um, 81,276 um2 (L with notch) |
| SLVT share | <= 32% of cells | 5.6% | 3.7%; 5.2% over the whole quad with four slices (own check) |
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,458 placed | 18,950 synthesized, 23,835 placed; 109,667 placed cells with the four slices |
| spare cells | about 1 to 2% of standard cells | 28 groups, 280 cells, 1.48%, every register within 14.4 um | 29 groups, 290 cells, 1.49%, every register within 26.1 um |
| timing views against flat timing and the quad's own analysis (own check) | within 5 ps, none optimistic beyond | | none more than 0.5 ps optimistic (setup into each slice at SS), the worst difference 13.5 ps pessimistic (hold into each slice at SS) |
| hand-off SDC read back in OpenSTA (own check) | within 1 ps of sign-off | within 0.436 ps at both modes and corners | within 0.417 ps on register paths, and within the stated reference offset on port paths (1.166 ps at SS) |
| `fakeram_256x128` instances | none | none | none |
| line and branch coverage | >= 90% | 99.3%, 99.1% | 99.8%, 99.3% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 17 | 28, 19 |
| faults planted in the quad (sign-off) | each caught | | 3 of 3: `dl_nak_next_new`, `slverr_removed`, `saturation_removed` |
| power, typical corner, workload | | 25.5 mW, 21.2 mW of it in the macros (estimate) | 120.0 mW, 115.1 mW of it in the slices and register files (estimate) |
| DRC, LVS, router violations | clean | clean, clean, 0 | clean, clean, 0 |
| scan chains | every flop in a chain, shift through every chain | 2 chains | 10 chains, shift through all (own check) |


## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, the reference model check, the slice's flow through global placement with its checks, the SPEF stitcher's test, the LEF check on bad inputs, and the early sign-off of both levels |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |
| `make reference` | every bench run's port trace judged against the Python reference model (`model/reference/`) |
| `make place-rae_slice`, `make place-rae_quad` | the flow through placement, one database a stage under `build/<level>/` |
| `make signoff` | every level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS, views), then `signoff run` at both levels, the hand-off views, the project's own checks and the scan shift simulations |
| `make handoff` | the hand-off views of both levels from their routed databases, under `build/handoff/` |
| `make checks` | the project's own checks on the final layouts: four-state simulation, targets, IR split, flat timing, clock pins, floorplan, bump array, the quad's LEF, the hand-off SDC read back in OpenSTA (`check-sdc`) and the timing views against flat timing (`check-views`) |
| `make metal-eco ECO_CHANGE=FILE ECO_BASE=DIR` | a metal-only change on a routed level with its spares, to GDS, the base-layer check and sign-off (`tests/cases/metal_eco/README.rst`); release 1.2's targets (`make release-1-2`, `make eco-function`, `make eco-cross`, `make check-scan-same` and the rest) run at commit 07be87e |
| `make check-bench-exit`, `make check-clock-pins-bad`, `make check-lef-bad`, `make check-sdc-bad`, `make check-views-bad`, `make check-base-layers-bad` | the benches and own checks on planted errors and bad inputs, each of which must fail |
| `make scan-sim-rae_slice` | the scan shift simulation through every chain of a level |
| `make picture LEVEL=rae_quad STAGE=final` | the layout picture above (`STAGE=place` for the placed layout) |

`build/` holds every result. A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review and the models |
| `rtl/` | `common/` wrappers of the macros, clock gate and synchronizers; `slice/` and `quad/` |
| `eco/` | release 1.2's patches of the sources, the change file of its metal-only change, its make rules and the script that applies the patches to a copy, all of which run at commit 07be87e |
| `sim/` | simulation models of the macros and the clock gate |
| `tb/` | the self-checking benches of both levels |
| `model/` | Murphi models, and the Python reference model in `model/reference/` |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Yosys and OpenROAD flow, one script a stage, and the kit set-up script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tests/` | CI script, scan shift simulation and the project's own sign-off checks |
| `runs/` | the table of runs, a record of each run that decided something, and short report excerpts in `runs/excerpts/` (each names its run; written by `runs/excerpt.py` or copied from the named report) |
