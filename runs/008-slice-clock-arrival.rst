008: the slices' clock arrival, the port paths into the slices, and the clean runs
==================================================================================

Why a path into a slice reads worse flat than through the slice's view
----------------------------------------------------------------------

In run 016 the port path from ``sl2_rel_valid`` into ``u_slice2/u_token_port.older[0][393]_reg`` had +39.1 ps in the quad's own analysis through the slice's view and -43.6 ps in flat timing at SS (``func``), a difference of 82.7 ps. Read from the two reports:

- 38 ps is the setup uncertainty that the slices' clock pins lost in commit 7b61617 and regained in commit ccba8a6.
- 26 ps is the 5% late derate on the 520 ps of the path inside the slice (545.7 ps derated), which the view's setup arc leaves out.
- 12.6 ps is the 5% early derate on the 252 ps of the slice's own clock tree up to the register (239.1 ps derated), which the view's arc also leaves out.
- About 6 ps is left, from edges and parasitics at the pin.

The view's arcs come from OpenSTA's ``write_timing_model``, which ignores ``set_timing_derate`` (review row P3). The port budget counts from the top's register nearest the mean clock arrival (568.7 ps in that run), while the slice's registers were clocked 60 to 100 ps earlier at SS, so the capture edge came early as well.

Run 018 to the end
------------------

Run 018 (commit ccba8a6 with a trial clock stage, run 012's placement, slice views from run 009's layout) was routed to the end and checked flat. Its clock stage put ``BUFx4`` delay buffers in front of each slice's pin buffer until the slice's registers lay within 30 ps of the top's mean. Figures are the flow's own after the finishing stage, flat timing by ``tests/checks/flat_timing.py`` on the routed database with its own SPEF, and the clock-pin check with the same SPEF.

- Flow: setup +6.75 ps, hold +8.70 ps.
- Flat, between registers: setup +16 ps (SS), hold +10 ps (FF), both modes.
- Flat, ports: inputs setup -0.8 ps at SS (``sl2_wn_valid`` into ``u_slice2/u_release_table.work[0][50]_reg``), hold +13 ps; outputs setup +111 ps, hold +23 ps.
- Clock arrival at SS: the join's registers 537 to 604 ps (mean 575.2), the slices' token registers at 583.8, 587.4, 553.6 and 563.7 ps; the port budgets' reference register at 535.9 ps.
- The worst path into each slice reads 41.5 ps worse flat than in the quad's own analysis, and the token path out of each slice 3.3 to 3.7 ps better.
- Clock pins: worst ``u_slice3/clk_core`` 20.8 ps of 35; 0 of 48 over.

The missed path carries a hold buffer of the top (``HB4xp67``, 102 ps at SS) between the port and its input buffer. The quad's hold repair put it there against the slice's view, the 25 ps hold uncertainty at the slice's pin and the repair's 15 ps margin. The slice's own constraints assume data at its pins no earlier than its mean clock arrival (``-min 0``), and the slice pads its own short paths against that. A later slice clock therefore buys nothing on a path into the slice that the top pads for hold: the pad grows with the clock.

The clock stage with a 10 ps window
-----------------------------------

Commit d672e92 narrows the window to 10 ps below the top's mean. The clock stage of that commit, run on the placement of run 019 (run 020), put 12 delay buffers in front of the four pin buffers, which brought the pins to 1 to 11 ps past their target of 366.8 ps (placement parasitics, SS). Hold repair inserted 215 buffers; setup +3.3 ps, hold +9.8 ps after the stage. With the 30 ps window, run 019's own clock stage had put 8 delay buffers, with the pins 14 to 25 ps short of the same target, 81 hold buffers, setup -0.6 ps and hold +0.9 ps.

The clean run of commit 45e69a1 (run 019)
-----------------------------------------

``make signoff`` started at 08:45 UTC in a fresh clone of commit 45e69a1 (delay buffers to within 30 ps, pending list empty), with nothing merged in and no stamp set by hand.

- The slice was rebuilt with the figures of run 009 (setup +9.24 ps after the finishing stage), so the second hold repair pass changed nothing there.
- The quad's clock stage put 8 delay buffers in front of the four pin buffers, with the pins 14 to 25 ps short of their target; it inserted 81 hold buffers and ended at setup -0.6 ps and hold +0.9 ps.
- Global routing had no overflow. Repair at global route ended at setup +11.7 ps and hold +0.4 ps.
- Detailed routing went from 10,131 violations to 62 in four iterations, then to 24, 11, 9, 8 and 3, all on M5 and M6 (spacing and shorts), and to none after about twenty iterations: 3 h 19 min at 6 threads, beside other runs. Each late iteration took 5 to 20 minutes.
- The ECO stage and the finishing stage left the flow's own analysis at setup +8.1 ps and hold +5.7 ps.
- ``signoff run`` of the slice: SIGNOFF PASS, with the figures of run 009 (setup +9.2 ps, hold +6.2 ps).
- ``signoff run`` of the quad: SIGNOFF FAIL. Setup +20.0 ps and hold +1.7 ps; DRC, LVS, IR drop, clocks and every other check passed. Two checks failed:

  - ``electrical``: ``slew/func`` and ``slew/shift`` at SS, TT and FF, four pins over, worst ``u_join.cleared[0]_reg/SE`` at 0.5878 ns against 0.32. The net is ``net2393``. One ``BUFx24`` in the elbow, at (213, 94) um, drives 46 fF of wire to ``u_slice1/scan_en`` and ``u_slice2/scan_en`` on the slices' south edges and to the four ``u_join.cleared`` registers. The placer put those registers in the 5 um strip between the slices and the die's south edge, at y = 3.3 um. The slew is almost the same at every corner, so it comes from the wire's resistance. The flow's own analysis of the final database shows the same four misses (591.6 ps). The route stage repairs slew against global routing only, and the finishing stage does not report it.
  - ``record``: the wire length, 143,210 um, is not within 2% of run 013's 147,000 in ``runs/signoff.csv``. It is a new layout, and its figures are not recorded, since it did not pass.

- ``make handoff`` built the hand-off views of both levels, and the quad's LEF check passed on them.
- Every own check passed: four-state simulation of the RTL and of the netlists, targets, IR split (VDD 1.87%, VSS 1.57%), flat timing, clock pins (worst ``u_slice3/clk_core`` 20.8 ps of 35), floorplan, bump array and LEF. Flat timing read sign-off's netlists and parasitics: ``CHECK flat-timing PASS setup +0.016 ns hold +0.009 ns ports setup +0.005 ns hold +0.013 ns``. A run by hand on the flow's final databases had given the same line 25 minutes earlier. With this placement the 30 ps window was enough, with 5 ps to spare on the port paths.
- Clock arrival at SS in flat timing: the join's registers 561 to 645 ps (mean 606.6), the slices' token registers at 592.7, 592.0, 590.6 and 597.6 ps, the port budgets' reference register at 563.3 ps.
- Across each slice's edge, the worst path into the slice reads 44.5 to 44.6 ps worse flat than in the quad's own analysis (+5.4 to +11.0 ps flat), which is the missing derate and edge effects of the first section. The token path out of each slice reads 6.5 to 6.9 ps better flat (+42.9 to +151.0 ps flat); the cause of that difference was not looked into.
- The scan shift simulations passed: 2 chains of the slice and 10 of the quad.
- ``make signoff`` ended at 13:48 UTC, after 302 minutes, with exit status 2 from the quad's sign-off.

Both misses stand in ``signoff/pending`` with their reasons. The project's row ``flat-timing`` was taken out, since the latest layout passes it.

A second clean run, of commit d672e92 (10 ps window), was started at 10:40 UTC and stopped at 11:58 UTC in the quad's first detailed routing iteration, so that run 019 had the machine. At the quad's routing times seen here, it could not have reached sign-off within the working day. Its quad clock stage gave the same figures as the scratch run in the section above, to the picosecond.

An ECO that buffers a routed net (run 022)
------------------------------------------

A trial script took run 019's ECO database and the extracted SPEF of the routed wires at SS and FF. It listed four slew misses, the same four. It then ran ``global_route -start_incremental``, ``repair_design -slew_margin 20 -cap_margin 20``, which inserted 8 buffers in 4 nets and resized 1 instance (with OpenROAD's warning EST-0027 that no estimated parasitics were set), and ``detailed_placement``. It destroyed the wires of the 43 nets whose pins changed or whose cells moved, then ran ``global_route -end_incremental`` and ``detailed_route``. The router stopped after 14 minutes with DRT-1231, a pin without an access point, on the scan-enable pins of ``u_acquire_queue.g_entry[3].limit[3]_reg`` and ``u_acquire_queue.reads_pending[4]_reg``. Whether their nets were among the 43 was not looked at. The script is not part of the flow. The next step is to destroy the wires of those pins' nets too and route again.

The slice pads its own inputs (run 021)
---------------------------------------

A scratch clone of commit d672e92 with the slice's L2 inputs at ``set_input_delay -min -50`` (in place of ``-min 0``) was built to the quad's detailed routing. The slice closed at setup +11.1 ps and hold +10.3 ps after its finishing stage (the flow's own analysis), with 2,044 hold-class buffers against 1,968 in run 019's slice. The quad's clock stage put 9 delay buffers (pins 0 to 10 ps from the target, one 9 ps past it) and then 3,215 hold buffers, nearly all on scan paths into the join's registers, which this placement's tree clocks about 50 ps after the registers that feed them. Run 020's clock stage inserted 215 on run 019's placement; why this tree clocks the join later was not looked at. Its detailed routing did not finish within the working day, so it has no flat timing yet.

The flat check's warnings
-------------------------

Each flat session logs 18 pairs of OpenSTA warnings (``object 'NULL' not found``, ``net 'NULL' not found``). They come from the unannotated-driver count: the 18 drivers that OpenSTA lists without parasitics and that are ports with no net in the flat netlist are ``axi_wdata[16]`` to ``axi_wdata[31]``, ``axi_wstrb[2]`` and ``axi_wstrb[3]``, which the AXI slave does not read. They have no load, so the count leaves them out, as it should. A session that ran the count alone on run 018's flat netlist gave the same 36 warnings, and none before it. The count's code was not changed.
