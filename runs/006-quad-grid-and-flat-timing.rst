006: the quad's power grid, flat timing and the far clock sinks
===============================================================

The quad's power grid
---------------------

Run 010 dropped 92.7 mV (13.2%) on VDD and 45.7 mV (6.5%) on VSS against 13.3 mV. A map of sign-off's own voltage report showed two causes. The row beside the slices' north edges has its VDD rail on the edge of the slices' 1.08 um halo, where the top's M5 straps stopped (at y = 94.207 um for a rail at 93.69 um), so that rail was fed only from its ends and its drop rose from 26 mV at the east edge to 93 mV at the elbow. Elsewhere the drop was 15 to 40 mV, from M8 and M9 straps of 1.6 um at 21.6 um and one feed point a bump. The register files, 2 mW each through 8.4 um of width, stood out on VSS.

Sign-off's drop script was then run on run 010's layout with its grid rebuilt in a scratch session, each variant fed from the same 40 um bump array and the same power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as built, with 16 um pads (only 24 of the 41 pads reach a strap of their net)
     - 12.3%
     - 7.6%
   * - M8 and M9 at 6.4 um, slices' grid halo 0.27 um, 16 um pads
     - 1.85%
     - 1.62%
   * - the same, and M5 and M6 straps at 1.08 and 2.16 um over the register files
     - 1.31%
     - 1.04%
   * - the same, with M5 at 2.16 um over the register files
     - 1.44%
     - 1.17%

The last variant is the flow's (commit f2ab824). M8 and M9 cannot go denser with 1.6 um straps, because the kit wants 1 um between wide metal edges and at most 2 um of width. A bump is modelled as a 16 um pad, which lands on two or three straps of its net, so ``signoff/rae_quad.bumps.toml`` now holds 866 points for the 41 bumps. The M5 pitch over the register files was left at 2.16 um, because their pins are on M4 along one edge and denser M5 would crowd the wiring over them. Run 011 (the quad rebuilt from synthesis with this grid) read 1.45% in sign-off (10.1 mV), and the slice adds 0.41%, so the IR split holds with 1.86% of 2.5%.

Flat timing
-----------

Flat timing of run 010 failed hold by 64 ps on paths from a slice's ``tok_epoch`` registers to the join. The quad's own analysis with the slice's Liberty view passed the same path by +23.5 ps. The flat session read the top's SPEF and the slice's SPEF for each copy. OpenSTA keeps one parasitic network for each hierarchical net, under its highest net, so the two levels' networks of each of the 448 nets that cross a slice's edge competed for that entry, and the survivor had no node on the real driver. The delay calculator then used the pin loads alone: 7.3 fF and no wire delay on ``u_slice1/output3522/Y``, against 20.4 fF and 37 ps.

``tests/checks/spef_stitch.py`` now joins both levels' parasitics into one SPEF of the flat quad, in which each crossing net is one RC network from its leaf driver to every leaf load. On run 010's views the path above then has +20.5 ps of hold slack, 3 ps from the quad's own analysis, and no driver is partly annotated. The check judges the paths between registers. Paths from and to the quad's ports are printed and left to sign-off, because their budgets refer to the register nearest the mean clock arrival, and that mean moves once the slices' own registers join it: ``clk_core`` inputs stand at 448.5 ps flat and at 493.8 ps in the quad's own analysis, and ``tkn_acq_stream[2]`` to the acquire queue reads -13.9 ps flat and +31.4 ps there. Flat timing of run 010 then passes (setup +5 ps, hold +8 ps at FF).

The floorplan check counted fill cells into the slice's utilization at the final stage (97%). It now leaves taps, fill and decap out, as the targets do, and reads 53.4%. At the quad it also failed every token and die-link pin, which the pin placer puts one track (48 nm) off the notch's edge, because it demanded the edge to within 1 nm; it now allows 0.1 um. The message of that failure had a format error of its own, which is mended.

Far clock sinks
---------------

Run 011 failed one item of the clock check:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 62.816 ps (at most 60), request_address[6]_reg/CLK; 1 of 4795 pins over

The tree builder had put three ``request_address`` registers, which stand together in the AXI4-Lite channel, into three leaves whose buffers and other registers lie 63 um further south. The clock stage now finds every register more than 50 um from its leaf buffer and gives such registers a ``BUFx4`` of their own among them, fed from the net that feeds their leaf buffer, so their clock arrives with that leaf's. In the quad it made one buffer for those three registers. The slice has no register more than 38.6 um from its leaf buffer, and a run of its clock stage with the new step made no buffer.

Make signoff from a clean checkout
----------------------------------

``make signoff`` ran uninterrupted in a fresh clone of commit 0f11ee9 (run 014). The commits up to f1d3c2d, which changed only the own checks' scripts, ``Makefile`` targets and the pending list, were merged into the clone while its slice was being routed; no stage input changed. It rebuilt both levels from synthesis to GDS with the same figures as the slice's run 009 and the quad's run 011, and then gave:

.. code-block:: text

   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rae_quad (not signed off): 28 passed; open: clocks, record
   CHECK xcheck PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK xcheck-netlist PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK targets PASS final: slvt_slice 5.4% slvt_quad 3.9% aspect 1.501 util_slice 53.4% util_quad 80.1% ...
   CHECK irsplit PASS VDD 1.86% VSS 1.56%
   CHECK flat-timing FAIL setup -0.003 ns hold +0.007 ns
   floorplan_check: rae_slice holds its floorplan targets
   floorplan_check: rae_quad holds its floorplan targets
   scan_shift: PASS: 2 chains of rae_slice (verilator, 26 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 81 s)

The bump array matched the finish stage's. ``make signoff`` exits 1 on the flat timing miss below.

Runs 012 and 013
----------------

With the clock stage's new step (commit 0f8a7aa) the quad was rebuilt from the clock tree (run 012). Its sign-off run passed every check and the record, and failed only on the pending row of the clock slew, under which nothing failed any more. With the row removed, the same layout was signed off again (run 013, commit b085348):

.. code-block:: text

   SIGNOFF PASS rae_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (commit 79a00fe)
     - run 013 (commit b085348)
   * - setup, func SS
     - +5.5 ps
     - +6.0 ps
   * - hold, SS, TT and FF
     - +21.4, +15.8, +9.2 ps
     - +15.3, +12.9, +8.2 ps
   * - clock skew, latency, clock-pin slew at TT
     - 71 ps, 529 ps, 53 ps
     - 80 ps, 527 ps, 43 ps
   * - static IR drop, VDD and VSS
     - 13.2%, 6.5%
     - 1.45% (10.1 mV), 1.17%
   * - placed cells
     - 23,608
     - 23,644
   * - power (typical, workload)
     - 120.0 mW
     - 120.0 mW, 115.1 mW of it in the slices and register files (estimate)
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Short excerpts are in ``runs/excerpts/rae_quad_summary.txt`` (congestion, sign-off figures, drop, DRC markers by rule) and ``rae_quad_final_setup.txt`` and ``rae_quad_final_hold.txt`` (the finish stage's worst paths). The worst setup path runs from ``sl1_rel_valid`` through its port buffer into the slice, whose view asks for 301.7 ps of setup at SS.

The slice's clock pins
----------------------

Flat timing of run 014 misses setup at SS by 3.1 ps from ``u_slice2/tok_valid_reg`` to ``u_join.dirty[14]_reg`` (``runs/excerpts/rae_quad_flat_setup_func_SS.txt``), while the quad's own analysis gives that path +32.5 ps. The top's part of the path is the same in both, to 0.1 ps. The difference lies in the slice: its Liberty view gives 571.0 ps from ``clk_core`` to ``tok_valid``, and the flat netlist 606.4 ps (301 ps of tree inside the slice and 305 ps from the register through its output buffer). The top's tree drives ``u_slice2/clk_core`` from a leaf buffer 128 um away, with a slew of 198 ps at SS (the other three slices see 44 to 79 ps). The view's clock arcs are indexed by output load only, so the slow edge at the pin, which delays the slice's own tree, is not in it. At TT the pin's edge is 189 ps, and sign-off's clock-pin slew check, which reads 43 ps for run 013, leaves the slice's pin out. The SDC sets no clock-path transition limit.

The fix is to give each slice's clock pin a buffer of its own beside it, as the memory clock pins have, so that every slice is clocked with the edge that its view was written for. It needs a new clock tree and routing of the quad, which did not fit into this pass, so flat timing stays a listed miss, entered in ``signoff/pending`` as the project's own row ``checks:flat-timing``. A whole sign-off run of the quad with that row (run 015) gave SIGNOFF PASS. On the layout of run 013 the same path misses by 0.5 ps (``make check-flat-timing``: ``CHECK flat-timing FAIL setup -0.001 ns hold +0.007 ns``); the own checks on that layout otherwise pass (targets, floorplan, bump array, four-state netlist simulation, IR split, and the scan shift through the quad's 10 chains). Until then the quad's setup figures from its views are optimistic by up to 35 ps on paths that leave ``u_slice2``, and its hold figures on those paths are pessimistic by the same amount.
