010: the quad's clock roots without double spacing, the clean run of commit 7d803aa, and release 1.0
====================================================================================================

The clock roots' spacing at the quad
------------------------------------

Record 009 located the quad's late routing violations at the replay buffer's register file, where the root nets of the acquire queue's gated clocks, which the tree builder gives its non-default rule (double spacing), meet the file's own M6 straps. Commit 7d803aa builds the quad's tree with ``clock_tree_synthesis -apply_ndr none`` (``set clock_ndr none`` in ``flow/levels/rae_quad.tcl``; ``flow/scripts/cts.tcl`` passes it on where a level sets it). The slice keeps the builder's default.

- The builder's wire model does not read the rule. The quad's clock stage, run on run 023's placement with and without the option, wrote the same log line for line apart from the file paths: the same insertion delays and skews by clock (``clk_core`` 603.2 ps source and 302.7 ps target latency in the skew report), setup -5.0 ps and hold +3.8 ps at the stage's end.
- Run 029 took that clock-tree database, in a scratch clone of commit 7d803aa, through the route stage at 4 threads. The long-net buffering put in 8, 2 and 2 buffers, as in run 025, and left one slew miss on the global route's parasitics. Detailed routing went 9,487, 1,264, 919, 27, 15, 15, 5 and 3 violations in its first eight iterations, and reached zero in its 20th, after 29 minutes. With the double spacing, run 023 had gone 10,618, 1,636, 1,242, 159, 122, 117, 108 and 96 at 10 threads and stalled between 38 and 57 for two more hours. Wire: 142,850 um after routing.
- The ECO stage on that routed database (same clone, 4 threads): no threshold swap was needed (setup +12.0 ps at SS); no slew or capacitance miss on the extracted routed wires, so the scan-enable net that failed run 019 is mended by the long-net buffers after detailed routing; hold -0.2 ps at FF, repaired with 1 hold buffer, 2 nets routed again and 0 violations at the first attempt. Afterwards the flow's analysis read setup +6.5 ps at SS and hold +25.4 ps at SS and +0.1 ps at FF. The stage took 8 minutes.

Run 029 used 4 router threads and the clean run uses 10, so their routings differ in detail.

The clean run of commit 7d803aa (run 028)
-----------------------------------------

``make signoff`` started at 19:38 UTC in a fresh clone of commit 7d803aa, with an empty build folder, nothing merged in while it ran and no stamp set by hand, and ended at 21:34 UTC with exit status 0 (1 h 56 min). Times below are the stages' stamps.

- The slice: synthesis to the clock tree in 6 minutes; the route stage 43 minutes (detailed routing at 10 threads to zero violations; long-net buffering inserted nothing). The ECO stage's threshold swaps (11) took setup from +0.2 to +9.2 ps at SS; hold stood at +0.9 ps at SS and +5.3 ps at FF with no slew or capacitance miss, so its repair had nothing to do. Commit 673ccdf lowered the repair's hold trigger from 3 ps to zero, which is why run 023's slice got 2 hold buffers and this one none. The slice's layout and figures equal those of run 009.
- The slice's sign-off ran beside the quad's flow (4 threads): SIGNOFF PASS, 28 checks, setup +9.2 ps, hold +6.2 ps at SS, +7.7 ps at TT and +7.9 ps at FF, record within 2%.
- The quad: synthesis to the clock tree in 8 minutes (the tree without the roots' double spacing). The route stage took 18 minutes. The long-net buffering inserted 8, 2 and 2 buffers in three rounds and left one slew miss on the global route's parasitics. Detailed routing at 10 threads went 9,500, 1,170, 912, 60, 11, 11, 2 and then 2 or 1 until zero in the 17th iteration, in 13 minutes. Run 023's had stalled for over three hours at this point.
- The quad's ECO stage: 3 threshold swaps took setup from +3.2 to +11.0 ps at SS. On the extracted routed wires hold stood at +15.4 ps at SS and +6.5 ps at FF, with no slew or capacitance miss: the scan-enable net that failed run 019 is within its limit after detailed routing with the long-net buffers, and the repair had nothing to do.
- The quad's sign-off (8 threads, 21 minutes): SIGNOFF PASS, 29 checks, setup +24.0 ps at SS, hold +10.8 ps at SS, +12.3 ps at TT and +1.9 ps at FF, clock skew 99 ps, record within 2% (wire 142,605 um against 143,206 recorded).
- The hand-off views of both levels, then the project's own checks, all passing: four-state simulation of RTL and netlists, targets, IR split (VDD 1.87%, VSS 1.57% of 2.5%), flat timing (setup +16 ps and hold +10 ps between registers, port paths +2 ps setup and +11 ps hold), clock pins (worst ``u_slice3/clk_core`` 20.8 ps of 35), floorplan, bump array and the quad's LEF. Both scan shift simulations passed: 2 chains of the slice and 10 of the quad.

Across each slice's edge, flat timing against the quad's own analysis through the slice's views (``runs/excerpts/rae_quad_flat_slice_edges_func_SS.txt``): out of the slices, ``tok_valid_reg`` to ``u_join.dirty[14]_reg`` reads 6.6 to 6.8 ps better in flat timing, within 10 ps. Into the slices, ``slN_wn_valid`` to ``u_release_table.work[0][50]_reg`` reads 44.5 ps worse flat (+2.4 to +8.3 ps against +47.0 to +52.8 ps), the difference that record 008 explains: the view's arcs, written by OpenSTA's ``write_timing_model``, leave out the 5% late derate on the path inside the slice and the 5% early derate on the slice's own clock tree (about 26 and 12.6 ps in run 016), and about 6 ps come from edges and parasitics at the pin. The flat check judges these port paths against the quad's budgets and they pass.

Clock arrival in flat timing (``func``, run 028), against run 018 before the slices' pin buffers were delayed to the top's mean (record 008):

- At SS the join's 1,530 registers are clocked at 567.6 to 654.3 ps (mean 613.3), and the slices' token registers at a mean of 597.6, 598.6, 595.1 and 602.4 ps (``u_slice0`` to ``u_slice3``), within 18 ps below the join's mean. In run 018 the join's registers were clocked at 537 to 604 ps (mean 575.2) and the slices' token registers at 583.8, 587.4, 553.6 and 563.7 ps.
- At FF the join's registers are clocked at 327.1 to 377.8 ps (mean 355.4), and the token registers at a mean of 350.9, 351.1, 357.6 and 352.9 ps.

Each figure of both levels was then written to ``runs/signoff.csv`` by ``signoff run --record`` on the same build, and the README's table, pictures and excerpts were brought to run 028.

Release 1.0 at commit 8607beb (run 030)
---------------------------------------

Commit 8607beb records run 028: ``runs/signoff.csv`` as ``signoff run --record`` wrote it for both levels on run 028's build, with this record, the README, the plan's size table, the integration notes, the picture and the excerpts. It changes no file that a stage or a sign-off check reads besides the recorded figures.

- ``signoff run --release`` on commit 8607beb, on run 028's build: SIGNOFF PASS at the slice (29 checks, 2 threads) and at the quad (30 checks, 3 threads). The record check passed at both levels against the recorded figures.
- CI on commit 8607beb (``bash .ci/run`` in a fresh clone with an empty HOME): 9 of 9 steps passed in 1,445 s.
- Run 030: ``make signoff`` started at 22:06 UTC in a fresh clone of commit 8607beb with an empty build folder, as a new user would run it, and ended at 00:03 UTC with exit status 0 (1 h 57 min). Both levels gave SIGNOFF PASS, every own check and both scan shift simulations passed. Against run 028:
  - every figure of both sign-off reports is equal (95 at the slice and 101 at the quad), except the RTL simulation's run time;
  - the own checks' verdict lines, the flat clock arrivals and the slice-edge table are the same line for line;
  - the GDS files of both levels have the same records in the same order, and differ only in the time stamps of the library's and the structures' begin records (BGNLIB, BGNSTR: 143 records at the slice, 194 at the quad), compared record by record.

Release 1.0 is declared in the README at commit 8607beb.
