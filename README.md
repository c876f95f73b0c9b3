# Carrara-RAE

Carrara-RAE is the release-acquire ordering engine of one L2 quad of a two-die GPU, built for ASAP7 at 800 MHz. Each of the quad's four L2 slices has a slice engine, `rae_slice`, which tracks the dirty sectors and stream tags of its 8,192 lines in four `fakeram_256x64` macros. On a release it writes back every dirty line of the stream and returns a completion token. The top, `rae_quad`, places the hardened slice engine four times, joins the slices' tokens, keeps the latest epoch of every stream from all 16 quads of the chip in a `fakeregfile_64x64`, grants acquires, and talks to the partner quad on the other die over a 64-bit die link with a `fakeregfile_128x64` replay buffer. An AXI4-Lite slave sets the stream enables and timeouts.

![rae_quad of release 1.2 after routing](doc/images/rae_quad_eco_final.png)

The picture shows release 1.2's routed quad top of run 046 (commit dddf3b5, made by `make picture LEVEL=rae_quad_eco STAGE=final` on that run's build, commit a942d8d): the three slices along the south edge, the fourth at the north-west, the top's logic and both register files in the elbow, the notch left for the die's L2 crossbar switch (tan), and in green the 21 cells of the metal-only change, 19 spares and the two cells whose input it moves. `doc/images/rae_quad_final.png` is release 1.1's quad of run 042 (commit ccb1447), and `doc/images/rae_slice_final.png` the routed slice of run 042: the four macros in one row along the north edge, the merge and compare logic in the two channels and south of the row.

## Status

**Release 1.2 is declared at commit 07be87e**, the current release, with run 046's figures. It is release 1.1's routed quad with a metal-only change, beside release 1.1's slice: a write to a read-only register answers SLVERR, and `ACQUIRE_TIMEOUTS` holds at 0xFFFF (interface specification, section Registers). `rtl/`, `tb/`, `model/`, the constraints and the flow's stages stay as release 1.1 has them. The RTL, bench and reference-model changes are patches in `eco/rae_quad/`, and the change itself is `eco/rae_quad/release_1_2.eco`, 19 spare cells of five groups wired by hand into release 1.1's netlist (plan, section ECOs and spare cells). `make signoff` builds release 1.1's slice and quad, applies the change with `make release-1-2`, signs off the slice, the base quad and the changed quad, and runs every own check and the scan shift simulation on both quads. Records 015 and 016 give the runs.

- Run 046 is `make signoff` from a fresh clone of dddf3b5 into an empty build folder, nothing merged in and no stamp set by hand (3 h 36 min, exit status 0). SIGNOFF PASS at all three configurations with `signoff/pending` empty: the slice with 28 checks, the base quad with 29 and the changed quad with 31, record among them. Every figure recorded for the slice and base quad equals run 042's, and every figure of the changed quad equals run 045's but the RTL simulation time. Every own check passed on both trees, and all three scan shift simulations passed.
- `signoff run --release` (run 048, on run 046's build, from a second clone of dddf3b5 beside the locked limits) gave SIGNOFF PASS at all three configurations: the slice with 29 checks, the base quad with 30 and the changed quad with 32, the lock among them. The changed quad's checks include equivalence with the patched RTL and its synthesis, the frozen base layers, placement, ports, pins and outline, gatesim with the saturation run, both faults, the goals (no cell added, moved, removed or resized, 54 nets rerouted of at most 60) and record.
- On run 046's build (run 049): the changed quad's scan paths, scan enables and scan clocks have release 1.1's cells and connections in both routed netlists (`make check-scan-same`, 14,415 sinks), and each release's bench fails on the other's netlists at the runs expected (`make eco-cross-net`, three cases in sign-off's gatesim).
- CI passed 14 of 14 steps in 20 minutes on 1b21933, whose code 07be87e carries unchanged, in a fresh clone with an empty HOME.

| release | commit | what changed | how to build it |
|---|---|---|---|
| 1.0 | 8607beb | the first signed-off release of both levels, with hand-off views and integration notes | `git checkout 8607beb`, then `make signoff` |
| 1.1 | feebc5a | spare cells at both levels; timing views whose check arcs carry the on-chip variation, with what they leave out stated in their headers; hand-off SDC that stands alone; the metal-only ECO stage; the ECO stage's hold repair with a fallback buffer, timed with the parasitics read before the constraints, and with a `BUFx4` after a fallback buffer that would give a slice's pin a slow edge; a second path of the route stage for a fault of the incremental global router; the RTL unchanged | `git checkout feebc5a`, then `make signoff` |
| 1.2 | 07be87e | a metal-only change of release 1.1's quad, with its slice and every layer under M1 unchanged: SLVERR on a write to a read-only register, and `ACQUIRE_TIMEOUTS` held at 0xFFFF; 19 spare cells, 54 nets rerouted; the patches, the change file and its sign-off configuration in `eco/` and `signoff/rae_quad_eco.toml` | `git checkout 07be87e`, then `make signoff` (the changed quad is `build/rae_quad_eco/`, its views `build/release_1_2/handoff/`) |

The code of 07be87e is that of dddf3b5 with `make signoff` unchanged. The commits after dddf3b5 add targets that run after `make signoff` on its build (`make check-scan-same`, `make eco-cross-net`, `make eco-taps`), the picture of the changed quad with its generator, a CI step (`make check-scan-same-bad` on a small netlist), documents and excerpts.

Release 1.1 stays at commit feebc5a and release 1.0 at 8607beb, and each builds from its commit. Release 1.1's sign-off and checks are in record 014: run 042 was `make signoff` from a fresh clone of commit ccb1447 (3 h 18 min, exit status 0), with SIGNOFF PASS at both levels (28 and 29 checks), and `signoff run --release` passed at both levels on its build. Run 044 rebuilt release 1.1 from a fresh clone of aebc242 on a newly installed machine with every recorded figure equal to run 042's (record 015).

Commit feebc5a differs from ccb1447 only in documents, excerpts, the pictures and `runs/signoff.csv`; the commits after it up to aebc242 change documents only. No second clean run of feebc5a was made. Run 043, `make signoff` from a fresh clone of feebc5a on a copy of run 042's build, reran no flow stage and passed sign-off at both levels, every own check and both scan shift simulations, with every sign-off figure equal to run 042's but the RTL simulation time.

Four clean runs toward release 1.1 came before run 042 (records 011 to 013). Run 032 (commit 40be7bd) missed hold at six of `u_slice2`'s input pins at FF; run 035 (e79e0f1) stopped at the slice's TT view on a rounding in the view merge; run 036 (2ed4462) stopped in the quad's route stage on an incremental global routing fault (GRT-0228); run 039 (b96244a) passed sign-off at both levels but failed flat timing and the view check on 198 ps edges that the ECO stage's hold buffers gave three slices' `rel_stream[1]`. Each led to a change of the flow that run 042 carries.

What release 1.2 adds, all in the repository:

- The register changes in the interface specification (section Registers and the quad's implementation choices): what a write to a read-only register answers with each `wstrb` and with a read waiting beside it, and which releases answer OKAY and wrap.
- The patches of the RTL, the bench (the runs `ro_writes` and `timeout_saturation`, and release 1.2's rules) and the reference model in `eco/rae_quad/`, which `eco/apply.py` applies to a copy under `build/eco/`; `make eco-function`, `make eco-reference` and `make eco-cross` judge the copy.
- The change file `eco/rae_quad/release_1_2.eco` and the metal-only stage's final pass (`flow/scripts/metal_eco_finish.tcl`), whose report gives the spares taken with the distance to each pin they drive, the nets rerouted and moved, and the changed paths' slack before and after (`runs/excerpts/rae_quad_eco_run045_metal_eco_report.txt`).
- `signoff/rae_quad_eco.toml`: the quad's limits, a `[frozen]` table on release 1.1's quad, the patched RTL's synthesis as `files.synth`, goals on the cells and nets changed, and two faults that drop one change each.
- The release tree `build/release_1_2/`, with the changed quad's hand-off views beside release 1.1's slice, every own check and the scan shift simulation on it.
- Checks after `make signoff`: `make check-scan-same` (the scan paths against release 1.1's), `make eco-cross-net` (each release's bench on the other's netlists) and `make eco-taps` (the nets tapped, with drivers and loads).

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
- Release 1.2's change: made with spare cells and placed cells alone, every layer under M1 equal to release 1.1's, equivalent to the patched RTL and its synthesis, the changed paths timed before and after, the scan chains unchanged (`make check-scan-same`), and each release's bench failing on the other's RTL and netlists; all in run 046, 048 or 049 (record 016).
- RTL freeze was declared at commit 31d49eb. The one change since (commit b4bef60, the join) names the flat timing report as its reason. Equivalence and the RTL match passed on it in run 042's sign-off.
- The quad's clock tree gives each slice's `clk_core` pin a `BUFx12` beside it, and `make check-clock-pins` holds the slices' and register files' clock pins to their limits (the slices' views are written for a 35 ps edge). `BUFx4` delay buffers bring the slices' registers to within 30 ps below the top's mean clock arrival, and the root nets carry no double spacing.
- The route stage buffers every net that is over its slew limit on the global route's parasitics (`flow/scripts/long_nets.tcl`).
- The integration notes' worst IR point and the plan's split of the top's cells by region are from run 042 (`runs/regions.py`).
- The quad's hold at FF is +12.0 ps in run 042 (+1.9 ps in release 1.0), with the clock's 8 ps of hold uncertainty kept.
- Every testbench run exits non-zero on a failure (`make check-bench-exit` plants an error in a copy of each level's RTL).
- The locked limits give `cells = 56000` for the slice and `36000` for the quad, twice the requirements' estimates of 28,000 and 18,000. The size check passes either way, and the plan's size table gives the measured sizes. The outlines are held to the die-area goals of 11,500 and 81,300 um2 (11,488.6 and 81,276 um2), and the spare cells did not change them.
- The quad's LEF states the L on layer OVERLAP with the notch free (`make check-lef`). The kit's technology LEF has no OVERLAP layer, so a chip-level LEF must define one to read the L. The kit has one extraction corner, so one SPEF is written per level.

Open and weaknesses:

- No clean run of the release commits feebc5a (1.1) and 07be87e (1.2) themselves was made; their code is that of ccb1447 and dddf3b5, whose clean runs are runs 042 and 046 (for release 1.2, with the targets after `make signoff` added, which ran on run 046's build).
- The timing views leave out two parts that no single Liberty table can carry: a clock-to-output arc holds the latest path, so hold out of a block reads up to 23 ps optimistic (17 ps at the quad's `tkn_*` outputs), and setup into a slice reads optimistic where the slice's first stage is slow. Each view's header states this by port group with what the reader adds, and the quad and the chip add it. With those additions the views read up to 16 ps pessimistic at some port groups (record 011 gives the causes).
- The views' check arcs are scalar, taken with a sharp edge at each pin, and a slower edge makes a setup arc optimistic (45 ps at a 198 ps edge in run 039). The quad's own port buffers drive some slice pins with edges up to 115 ps (`rel_epoch[11]`, `tok_ready`). The view check shows setup at every slice input without judging it: in run 042, 64 of 199 inputs read more than 5 ps optimistic at SS, up to 19.5 ps at `u_slice3/rel_epoch[9]` (24.5 ps without the 5 ps that the quad adds), where setup has over 200 ps of slack. Flat timing judges every path at its real edge. Each view's header and the integration notes state this.
- The hand-off SDC names one reference register a clock for every corner, while sign-off takes the nearest at each corner. A port path can therefore read up to the offset stated in the file's header away from sign-off (1.5 ps for `clk_dl` at SS on run 030's layout). In run 042 `make check-sdc` read the files back within 0.436 ps of sign-off at both levels, modes and corners.
- The metal-only ECO stage's slice configuration has only its trial on run 032's slice (record 011). The quad's configuration carries release 1.2's change.
- Not traced: why the resizer passes the long scan-enable net (record 009), why the router reads its own finished routing as violations, and why `repair_timing -hold` leaves the port paths into `u_slice2` (RSZ-0064) even when it judges them on the right register; the ECO stage's fallback hold buffers stand in for it.
- The slice's ECO stage stops once in every clean run on DRT-1231 at `slot_epoch[197]_reg/SE` and routes again, which costs about 20 minutes.
- OpenROAD's incremental global routing takes an edge's usage below zero while the resizer repairs the quad (GRT-0228 at the same edge in runs 036, 039 and 042). The route stage works round it with its second path; the first path stays for every level where it passes.
- `make check-scan-same`, `make eco-cross-net` and `make eco-taps` run after `make signoff` on its build and are not part of it. The scripts that found the tapped nets' functions were not kept; `make eco-taps` lists the nets' drivers and loads without deriving their functions, and sign-off's equivalence check is what proves the mapping.
- The metal-only stage's router holds the new wires to the held nets' shapes but not to their corner spacing. The stage's final pass clears it by moving a few nearby wires (the same 9 nets in runs 045 and 046), which the report lists.
- With the saturation run, the quad's bench runs took 34 to 35 s together in runs 046 and 048 and 45 to 56 s with more of the machine loaded (run 045), against the 40 s that sign-off asks for. The saturation run stays in the bench, so that gatesim and the mutants run it.
- Not in release 1.2, because it changes base layers: the timing views' scalar check arcs read up to 24.5 ps optimistic at slice inputs behind the quad's slow port-buffer edges (item above). The next base-layer release also folds release 1.2's patches into `rtl/`, `tb/` and `model/` and places fresh spares (plan, section ECOs and spare cells).
- Every figure that rests on the macros' typical-only views is an estimate: all slice timing through the arrays, the register files at the top, macro power, and the IR drop.

## Deliverables

What the quad hands to chip integration, all from this repository or built by `make signoff` from it:

- RTL: `rtl/common/`, `rtl/slice/` and `rtl/quad/`, with the macros' simulation models in `sim/`.
- Testbenches: `tb/`, with the Python reference model in `model/reference/` and the Murphi models in `model/`.
- Constraints by mode: `constraints/<level>.sdc` (`func`) and `constraints/<level>_shift.sdc` (`shift`) for both levels.
- The flow and ECO scripts: `flow/` (one script a stage in `flow/scripts/`, the spares stage in `spares.tcl`, the ECO stage in `eco.tcl`, `eco_apply.tcl`, `eco_repair.tcl` and `eco_repair.sh`, the metal-only ECO stage in `flow/eco.mk`, `metal_eco.tcl` and `metal_eco_route.tcl`), the kit set-up script `flow/kit/setup.sh`, which builds the run-time copy of the ASAP7 views under `build/kit/`, and `flow/kit/ocv.py`, which builds the derated copies that the timing views are written from under `build/kit_ocv/`.
- Built by make and not committed: each level's routed database (`build/<level>/final.odb`) and list of spare cells (`build/<level>/spares.txt`), and under `build/handoff/<level>/` its GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist with and without physical cells, SPEF and the stand-alone SDC of both modes.
- Integration notes: `doc/integration.rst`.
- Release 1.2: the patches and the change in `eco/rae_quad/`, and, built by `make signoff`, the changed quad under `build/rae_quad_eco/` and its hand-off views under `build/release_1_2/handoff/rae_quad/`, beside release 1.1's slice views (`build/release_1_2/handoff/rae_slice/` links to them).

## Targets and results

The table is release 1.2's: the slice column is release 1.1's slice, and the quad column the changed quad. Every figure comes from run 046, `make signoff` from a fresh clone of commit dddf3b5, with its sign-off reports (`build/signoff/<level>/report.json`, the changed quad's in `build/signoff/rae_quad_eco/`) and the project's own checks on the release tree, except the scan path row (run 049 on that build). `runs/signoff.csv` holds the recorded figures. Excerpts are in `runs/excerpts/`. Release 1.1's table (run 042) is in the README of commit feebc5a; its quad figures are the changed quad's except where the quad column names release 1.1. Release 1.0's table (run 028) is in the README of commit 8607beb. Figures through the macros and the IR drop are estimates, since the macros have typical-only views.

| target | limit | rae_slice | rae_quad |
|---|---|---|---|
| setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +18.3 ps (func), +6.84 ns (shift) | +12.4 ps (func), +6.76 ns (shift); flat timing (own check): +27 ps between registers, +8 ps on the port paths into the slices |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.4 ps SS, +16.1 ps TT, +12.1 ps FF | +15.5 ps SS, +13.6 ps TT, +12.0 ps FF; flat timing +12 ps between registers, +18 ps on ports |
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
| cells | estimate 28,000 and 18,000 | 18,745 synthesized, 21,458 placed | 18,976 in the patched RTL's synthesis (19,019 in release 1.1's); release 1.1's 23,997 placed cells, none added; 109,829 placed cells with the four slices |
| spare cells | about 1 to 2% of standard cells | 28 groups, 280 cells, 1.48%, every register within 14.4 um | 29 groups, 290 cells, 1.48%, every register within 27.6 um; 19 cells of groups 3, 4, 8, 9 and 19 taken by the change, every pin they drive within 61.2 um |
| timing views against flat timing and the quad's own analysis (own check) | within 5 ps, none optimistic beyond | | worst difference 16.0 ps, none more than 5 ps optimistic |
| hand-off SDC read back in OpenSTA (own check) | within 1 ps of sign-off | within 0.436 ps at both levels, modes and corners | |
| `fakeram_256x128` instances | none | none | none |
| line and branch coverage | >= 90% | 99.3%, 99.1% | 99.8%, 99.3% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 17 | 26, 17 |
| power, typical corner, workload | | 25.5 mW, 21.2 mW of it in the macros (estimate) | 120.2 mW, 115.1 mW of it in the slices and register files (estimate) |
| DRC, LVS, router violations | clean | clean, clean, 0 | clean, clean, 0 |
| metal-only change (release 1.2) | no cell added, moved, removed or resized; at most 60 nets rerouted | | 0, 0, 0, 0; 54 nets rerouted (45 of the change, 9 moved by the final pass); every layer under M1 equal to release 1.1's (own check, 18 layers, 34,719,729 shapes) |
| changed paths, the stage's extraction, before and after | slack >= 0 | | AXI response (`response_error_reg/D`) setup +641.1 to +601.3 ps; the count's grant leg (`_28089_/A`) setup +672.3 to +351.4 ps, hold +86.5 to +109.4 ps |
| scan chains of the changed quad | release 1.1's | | 14,415 scan sinks with release 1.1's cones (own check, run 049); scan shift through all 10 chains |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, release 1.2's patched bench with coverage and its reference model, the reference model check, the slice's flow through global placement with its checks, the SPEF stitcher's test, the LEF and scan path checks on bad inputs, and the early sign-off of both levels |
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
