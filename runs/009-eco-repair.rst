009: the ECO stage's repair on the routed database, and the clean run of commit 8539437
======================================================================================

The window back at 30 ps
------------------------

Commit 2c0a22a returns the clock stage to the 30 ps window of commit 45e69a1. With that window, run 019 passed flat timing on its own routed layout, between registers (+16 ps) and on the port paths into the slices (+5 ps), and the quad's setup and hold passed sign-off. The 10 ps window of commit d672e92 was only ever judged at the clock stage (run 020, setup +3.3 ps), and no run had routed it.

The ECO stage's second part
---------------------------

Run 019 failed the quad's sign-off on slew at four scan-enable pins, on one long net that only the routed wire shows (record 008), and run 022 showed that ``repair_design`` on the extracted routed wires mends it. Commit 7ca94fb makes that repair a scripted part of the ECO stage (``flow/scripts/eco_repair.tcl``, driven by ``flow/scripts/eco_repair.sh``; the plan's section Sign-off describes it). After the threshold swaps it times the routed database on the SPEF that the ECO's timing session extracted from the same wires, at SS and FF. It repairs slew and capacitance with ``repair_design`` (limits less 5%) and hold with ``repair_timing -hold`` where either corner is under 3 ps (commit 673ccdf later lowers that trigger to zero, below). The new and resized cells are legalized with every other cell locked. The wires of every net on them, and on every cell within a micron of them, are destroyed and routed again with ``global_route -start_incremental`` and ``-end_incremental`` and ``detailed_route``. When the router stops on a pin without an access point (DRT-1231, as in run 022), the stage starts again from the swapped database and routes that pin's net as well, up to four attempts. Commit 7ca94fb also raises the detailed router's threads from 6 to 10, since the quad's routing took 3 h 19 min in run 019.

Commit 8539437 empties ``signoff/pending`` and sets the quad's recorded wire length to run 019's 143,206 um, from that run's sign-off report. Run 019 was the first routed layout of the present RTL and clock stage, and its wire differed from run 013's recorded figure by 2.6%, more than the 2% that the record check allows.

The router on a routed database (run 024)
-----------------------------------------

Every ECO routing attempt took several iterations to clear hundreds of violations, for a few new cells. To find where they come from, the slice's routed database of run 023 was read into a fresh OpenROAD session and given ``detailed_route -droute_end_iter 1`` with nothing changed. After the first iteration the router counted 234 violations, all metal spacing: 88 on M1 and 146 on M2. The routing stage that wrote the database had ended with none, and sign-off's DRC of the same layout passes. So most of an ECO's routing work is the router clearing what it reads back from its own database, and the pins that lose their access (DRT-1231) can lie away from the changed cells. Why the router reads its own finished routing as violations was not found.

Why the route stage left the scan-enable net (run 025)
-----------------------------------------------------

Run 023's quad clock-tree database was taken, in a scratch clone, through the route stage's global routing and repair, and stopped before detailed routing. The net from ``wire2400`` (a ``BUFx24`` at 212.6, 93.7 um, just north of ``u_slice1``) to ``u_join.cleared[0..3]_reg/SE`` (x = 184 to 193 um, y = 3 um, in the strip south of the slices), ``u_slice1/scan_en`` (212, 5 um) and ``u_slice2/scan_en`` (343, 5 um) is the net that failed in run 019 (``net2393`` there, driven by ``wire2402`` at 213, 94 um).

- Timing on the global route's parasitics reads 822 ps at the four registers against 320, before and after the stage's ``repair_design``, which reported 14 slew misses and none remaining. The net was not touched.
- ``repair_design -max_wire_length 100`` treated 48 long wires and left this net as it was, at 822 ps.
- On placement parasitics with the platform's average wire (0.0323 kohm/um), timing reads no miss on the net (43 fF of wire). With the wire's resistance raised to 0.06 kohm/um, timing reads 574 ps at the registers, and ``repair_design`` still inserts nothing on the net while it buffers 42 others.

So the resizer's own estimate of the load slew passes the net, whatever the parasitics that timing reads, and the route stage cannot mend it with the resizer's settings. Why the resizer passes it was not traced into its source. Commit 673ccdf adds ``flow/scripts/long_nets.tcl`` to the route stage, after its repair: every net with a load over the slew limit on the global route's parasitics gets buffers at the centres of its load groups, with repeaters back toward the driver. On the same database:

- With repeaters every 100 um, three rounds inserted 5 and 2 buffers and left one repeater's input at 324 ps.
- With repeaters every 50 um, three rounds inserted 8, 2 and 2 buffers and left one repeater's input at 367.5 ps. The slices fill the die from y = 5.1 to 92.6 um, so the legalizer puts every repeater in the strip north of the slices or south of them, and the hop between the two stays about 90 um long.
- On run 023's slice it inserted nothing, so the slice's route is unchanged.

No detailed route has run with it. The routed slew of run 019 (588 ps) was 0.72 of the 822 ps that the global route's parasitics give; if the remaining hop routes alike, it would read about 265 ps, which only a routed run can show. If it stays over, the ECO stage's ``repair_design`` on the extracted wires mends it, as run 022 showed, at the cost of a rerouting.

The clean run of commit 8539437 (run 023)
-----------------------------------------

``make signoff`` started at 14:06 UTC in a fresh clone of commit 8539437, with nothing merged in and no stamp set by hand.

- The slice's detailed routing reached zero violations in its stubborn-tile iterations, at 10 threads beside a CI run.
- The slice's ECO stage: the threshold swaps (11) took setup from +0.2 to +9.2 ps at SS; hold stood at +0.9 ps at SS and +5.3 ps at FF in the flow's analysis, with no slew or capacitance miss, so the repair ran for hold. ``repair_timing -hold`` found 3 endpoints and inserted 2 hold buffers; 72 cells were new, moved or beside them, and 153 nets were routed again. The first attempt stopped in the router's third iteration (854, 279 violations before) with DRT-1231 on ``u_array_port.forward_dirty[102]_reg/D``. The second attempt, with that pin's net routed again too, went 854, 273, 249, 5, 2 and reached zero violations. Afterwards the flow's analysis read setup +8.9 ps, hold +11.0 ps at SS and +7.2 ps at FF, with no slew or capacitance miss. The stage took about 40 minutes.
- ``signoff run signoff/rae_slice.toml`` on that build, started by hand beside the run (the run's own sign-off of the slice comes after the quad's GDS): SIGNOFF PASS, setup +8.9 ps, hold +7.1 ps, wire 136,420 um, record within 2%.
- The quad's clock stage ended at 15:47 UTC, 101 minutes into the run (the slice's ECO took 42 of them). Detailed routing at 10 threads went 10,618, 1,636, 1,242, 159, 122, 117, 108 and 96 violations in its first eight iterations (16, 23, 16, 10, 5, 4, 3 and 4 minutes). From there it alternated between stubborn-tile iterations (14 to 17 minutes each), which took 96 to 70 and 70 to 50, and guides-tile iterations, which ran on one thread for 8 to 10 minutes and removed none. The violations left were metal spacing and shorts on M6 (27 and 29 of 70), a few cut-spacing violations on V5 and V6 and end-of-line keep-outs on M7. Where they lie was not found, since the router writes its report only at the end.
- Iterations 13 to 19 then gave 40, 40, 40, 38, 57, 45 and 43. The run was stopped at 19:11 UTC in the quad's 21st routing iteration, with 43 violations left after 3 h 24 min of detailed routing, so that its results could be written down. It reached neither the quad's ECO stage nor its sign-off. Run 023 therefore gives no quad verdict and is not the clean pass.

Where the quad's router spends its last iterations (run 026)
------------------------------------------------------------

Run 025's database with the long-net buffers of commit 673ccdf was given to the detailed router in a scratch clone at 5 threads, with a violation report after every iteration, and stopped after two iterations (10,716 and 1,713 violations), since it could not end in the time left. Of the 1,713, 160 lay on M5 to M7 and their vias, and every one of those lay between x = 170 and 190 um and y = 100 and 130 um: over and beside the replay buffer's register file ``u_die_link.u_replay_buffer.u_macro`` (``fakeregfile_128x64`` at 178.3 to 186.6 um by 104.6 to 138.2 um). They were 98 spacing and short violations on M6, 22 on M7 and 15 cut-spacing violations on V5 and V6, nearly all between signal nets, most of them the root nets of the acquire queue's gated clocks (``clknet_0_u_acquire_queue.g_entry[N].entry_clock``), which carry the clock tree's double spacing. The register file's own M5 and M6 straps, at a pitch of 2.16 um, leave little M6 over it. Run 023's router ended its first eight iterations with the same mix (M6 spacing and shorts, V5 and V6 cut spacing, M7 end-of-line keep-outs), and run 019's late violations were all on M5 and M6. That run 023's last violations lie at the same file is likely but was not seen, since the router writes no report before its end.

A trial of the cause (run 027) put a routing obstruction on M6 over both register files of the quad before the route stage's global routing, on run 023's clock-tree database in the scratch clone, and ran the stage to the end of its global-route repair. Global routing had no overflow, and M6's demand fell from about 8,500 to 3,093 and M7's rose to 200. Timing on the global route's parasitics got worse: before the stage's repair, setup -40.7 ps and hold -31.9 ps (-22.3 and -3.6 without the obstruction, run 025), and after it setup -4.8 ps and hold -2.9 ps (+9.7 and +0.3 without). The hold misses were on scan paths into the acquire queue, whose gated clocks' root nets now went round the files, so the obstruction moved the clock tree's arrivals as well. The obstruction is therefore not in the flow. The remedy still open is to keep the gated clocks' root nets, or the register file's M6 straps, out of each other's way without lengthening the paths around the file, judged by a detailed route.
