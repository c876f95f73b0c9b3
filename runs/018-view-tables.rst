018: timing views as tables over the pins' edges, and the quad laid out with them
=================================================================================

Run 050's quad missed ``make check-views`` at one group: setup into ``u_slice2`` at SS read 6.8 ps optimistic through the slice's view (record 017). This record gives the cause, the two changes of the timing views that mend it, and the quad laid out with them (runs 052 to 058).

Setup arcs (runs 052 to 054)
----------------------------

OpenSTA's ``write_timing_model`` takes every check arc as one value, at the edges that the session has set on the ports. The slice's views were written with a sharp edge at each data pin and a 35 ps edge at ``clk_core``. Run 052 rewrote the slice's models on run 050's layout at other edges: a setup arc grew by 0.07 to 0.40 ps for each ps of a slower data edge (median 0.30 at SS) and shrank by 0.25 to 0.28 ps for each ps of a slower clock edge (0.14 to 0.19 at FF). At ``sl2_wn_sectors[0]`` the slice's first stages see 124 to 158 ps edges and the quad delivers 20 ps at the clock pin, so the scalar arc left out more than the 5 ps of setup uncertainty that the quad added at the slices' clock pins. The quad's own model writer also drops uncertainty set on pins, so that adder made the quad's hand-off view read 4.6 ps optimistic at its ``sl*`` inputs.

Commit e6a08f7 writes the derated model again at each point of a grid of edges (0, 20, 40, 80 and 160 ps at the data inputs, 0, 20 and 40 ps at the clock inputs), and ``view_merge.py`` makes each setup arc a table over ``constrained_pin_transition`` and ``related_pin_transition``. The hold arcs stay the values written at the level's own edges, which bound them. The slices' clock pins take the clock's own 38 ps of setup uncertainty.

``make signoff`` of e6a08f7 on a copy of run 050's build (run 053, 09:05 to 10:52 UTC) rewrote the slice's views and laid the quad out from synthesis. Run 054 repeated it from a fresh clone into an empty build folder (09:05 to 12:35 UTC) and gave the same figures. Both passed sign-off at both levels (29 and 31 checks with the lock compared in run 053) and every own check but the view check. Setup into the slices now read within 1.7 ps of flat timing, but one new group missed:

.. code-block:: text

   run 053, make check-views
   SS  hold  u_slice2  out  u_slice2/wb_line[6]_reg > u_slice2/wb_line[6] > sl2_wb_line[6]   98.6   103.8   +5.3  MISS
   CHECK views FAIL worst difference 13.5 ps, 1 more optimistic than the analysis by over 5 ps

Clock-to-output arcs (runs 055 and 056)
---------------------------------------

The writer's clock-to-output arcs are tables over the load alone, and the slice's were taken at the 35 ps clock edge that bounds the hold arcs. For a clock-to-output arc that edge is the wrong bound, since a slower edge delays the slice's tree and so makes the arc later, which is optimistic for hold out of the block. At ``wb_line[6]`` the nominal arc read 372.4 ps at 35 ps and 369.2 ps at 20 ps (0.9 fF). The rest of the gap is the one that the quad's 0.90 early derate on the slice's cells covers: the writer takes the max analysis (369.6 ps at a 20 ps edge in the slice's own session) where the min analysis gives 350.6 ps.

Commit 8e29f55 writes the nominal model at each of the grid's clock edges, and ``view_merge.py`` makes each rising-edge arc's delay and transition tables two-dimensional, over ``input_net_transition`` and ``total_output_net_capacitance``. Any other delay arc than a clock-to-output or clock-tree latency arc stops the merge. ``rae_quad_shift.sdc`` still gave the slices' clock pins 43 ps of setup uncertainty, and now gives 38 ps as well.

Run 055 wrote both levels' views so on run 053's layout, with no new layout, and ran the view check's script on them: PASS, worst +2.4 ps on the same path, setup out of the slices 1.4 to 1.6 ps pessimistic (6.3 ps before).

``make signoff`` of 8e29f55 (run 056, on run 053's build, 15:28 to 16:56 UTC) rewrote the slice's views and laid the quad out from synthesis once more. The slice's stage inputs were unchanged, so its layout is run 050's (and run 042's). Sign-off passed at both levels with the lock compared, every own check passed, and so did both scan shift simulations.

.. code-block:: text

   run 056, make signoff of 8e29f55
   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 31 passed; not applicable: frozen, antenna, rebuilt
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.024 ns hold +0.014 ns
   CHECK clock-pins PASS worst u_slice2/clk_core 20.001 ps (at most 35) in func at SS, 0 of 48 over
   CHECK sdc PASS largest difference 1.166 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   CHECK views PASS worst difference 13.5 ps, 0 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 10 chains of rae_quad (verilator, 96 s)

The view check's full table is in ``runs/excerpts/rae_quad_views.txt``. The worst difference of 13.5 ps is pessimistic (hold into each slice at SS, from the hold arcs' 35 ps clock edge).

.. list-table::
   :header-rows: 1

   * - view check, most optimistic difference (view minus analysis)
     - run 050
     - run 053
     - run 056
   * - setup into a slice, worst path
     - +6.8 ps (``u_slice2``), FAIL
     - +1.7 ps
     - +0.5 ps
   * - hold out of a slice, SS and FF
     - within 5 ps
     - +5.3 ps (``u_slice2``, SS), FAIL
     - -0.4 ps at SS, -0.6 ps at FF (pessimistic)
   * - setup out of a slice
     - -6.3 ps (pessimistic)
     - -6.3 ps (pessimistic)
     - -1.4 to -1.7 ps
   * - setup at every slice input, shown and not judged
     - +19.5 ps
     - +2.6 ps
     - +2.6 ps
   * - the quad's hand-off views at its port groups
     - +4.6 ps (``sl*`` setup in)
     - +0.5 ps
     - +0.3 ps

.. list-table::
   :header-rows: 1

   * - quad figure
     - run 050
     - run 053
     - run 056
   * - setup at SS, func
     - +20.1 ps
     - +16.0 ps
     - +23.6 ps
   * - hold at SS, TT, FF
     - +12.0, +13.3, +12.3 ps
     - +9.4, +8.0, +5.8 ps
     - +15.9, +11.6, +10.4 ps
   * - flat timing, setup and hold between registers, on the ports
     - +27 and +12 ps, +16 and +12 ps
     - +19 and +12 ps, +14 and +13 ps
     - +27 and +12 ps, +24 and +14 ps
   * - clock skew, latency, worst clock-pin transition
     - 92 ps, 565 ps, 30 ps
     - 90 ps, 537 ps, 27 ps
     - 98 ps, 526 ps, 26 ps
   * - placed cells, spare groups
     - 24,047, 29 (within 25.9 um)
     - 23,913, 29 (within 26.2 um)
     - 23,835, 29 (within 26.1 um)
   * - static IR drop, VDD in the top, with the slice
     - 1.45%, 1.86%
     - 1.60%, 2.01%
     - 1.45%, 1.86%
   * - power at TT, workload (estimate)
     - 120.0 mW
     - 120.0 mW
     - 120.0 mW

``make check-views-bad`` writes both levels' views the old way (plain ``write_timing_model``, without on-chip variation or tables) and runs the check on them. On run 056's build the check failed on them, as it must:

.. code-block:: text

   CHECK views FAIL worst difference 48.5 ps, 311 more optimistic than the analysis by over 5 ps
   bad_views: PASS: view_check fails on the old-style views with 311 misses
 ``signoff run signoff/rae_quad.toml --record`` on run 056's build (run 058, 17:21 to 18:20 UTC, beside other runs) passed with the lock compared and wrote the quad's 15 recorded figures to ``runs/signoff.csv``:

.. code-block:: text

   run 058, signoff run --record
   figures: ... cell_area_um2=3839.8 wire_length_um=1.4148e+05 power_mw=120.02 period_ns=1.25 setup_slack_ns=0.023646 hold_slack_ns=0.010353 ...
   SIGNOFF PASS rae_quad: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make signoff`` of 8e29f55 from a fresh clone into an empty build folder (run 057, 16:41 to 19:49 UTC) rebuilt both levels from the RTL. Every sign-off figure of both levels equals run 056's but the bench's run time, and every own check printed the same line, the view check's full table included.

CI passed 9 of 9 steps on 8e29f55 (1,873 s) and 49052bd (1,558 s), each in a fresh clone with an empty HOME and beside other runs.

Not done
--------

- The comment over the ECO stage's ``BUFx4`` rule in ``flow/scripts/eco_repair.tcl`` still names the views' scalar setup arcs as its reason. Changing the file reruns both levels' ECO stages, so it was left for the next layout.
- The views' tables span 0 to 160 ps at the data pins and 0 to 40 ps at the clock pins. Beyond them the reader extrapolates, and that was not measured.
- The 0.90 early derate on the slices' cells was not rederived. On ``wb_line[6]`` in run 055 the view still read 2.4 ps optimistic with it, within the check's 5 ps, and in run 056 no hold group out of a slice read optimistic.
