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
- Detailed routing went from 10,131 violations to 62 in four iterations, then to 24, 11, 9 and 8, all on M5 and M6 (spacing and shorts). Each late iteration took 5 to 20 minutes. The run was still routing when this record was written.

Flat timing of run 018 makes it likely that this layout misses a port path into a slice by a few picoseconds, since its slices lie as far below the top's mean as run 018's did. The project's own row ``flat-timing`` therefore stands in ``signoff/pending`` again, with run 018's figure.

A second clean run, of commit d672e92 (10 ps window), was started at 10:40 UTC and stopped at 11:58 UTC in the quad's first detailed routing iteration, so that run 019 had the machine: at the quad's routing times seen here, it could not have reached sign-off within the working day. Its quad clock stage gave the same figures as the scratch run in the section above, to the picosecond.

The slice pads its own inputs (run 021)
---------------------------------------

A scratch clone of commit d672e92 with the slice's L2 inputs at ``set_input_delay -min -50`` (in place of ``-min 0``) was built to the quad's detailed routing. The slice closed at setup +11.1 ps and hold +10.3 ps after its finishing stage (the flow's own analysis), with 2,044 hold-class buffers against 1,968 in run 019's slice. The quad's clock stage put 9 delay buffers (pins 0 to 10 ps from the target, one 9 ps past it) and then 3,215 hold buffers, nearly all on scan paths into the join's registers, which this placement's tree clocks about 50 ps after the registers that feed them. Run 020's clock stage inserted 215 on run 019's placement; why this tree clocks the join later was not looked at. Its detailed routing did not finish within the working day, so it has no flat timing yet.

The flat check's warnings
-------------------------

Each flat session logs 18 pairs of OpenSTA warnings (``object 'NULL' not found``, ``net 'NULL' not found``). They come from the unannotated-driver count: the 18 drivers that OpenSTA lists without parasitics and that are ports with no net in the flat netlist are ``axi_wdata[16]`` to ``axi_wdata[31]``, ``axi_wstrb[2]`` and ``axi_wstrb[3]``, which the AXI slave does not read. They have no load, so the count leaves them out, as it should. A session that ran the count alone on run 018's flat netlist gave the same 36 warnings, and none before it. The count's code was not changed.
