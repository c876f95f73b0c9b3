012: the ECO stages' reading order, the views' rounding, and the release run of 1.1
==================================================================================

The clean run of commit e79e0f1 (run 035)
-----------------------------------------

Run 035 was ``make signoff`` from a fresh clone of e79e0f1, which adds the ECO stage's hold fallback (b351cd7) and the hand-off SDC's open library name (7736337) to run 032's commit. It started at 08:02 UTC. The slice's stages to GDS gave the same layout as run 032 up to routing. Its ECO stage then read hold +4.9 ps at SS and +2.7 ps at FF, repaired it, and the fallback put 2 more hold buffers in front of endpoints that ``repair_timing`` left under 12 ps. The stage's own extraction read setup +17.4 ps and hold +15.6 ps at SS and +12.1 ps at FF.

The slice's TT view then stopped the run at 09:56:

.. code-block:: text

   Error: views.tcl, 20 view_merge.py: line 537 differs beyond its values:
           capacitance : 17.8454;
           capacitance : 17.8453;

``view_merge.py`` takes the check arcs from the derated model and everything else from the nominal one, and refused any difference outside a values table. The two sessions rounded one input pin's capacitance differently in its last digit. Commit 2ed4462 lets numbers outside the tables differ by a part in 10^4. The merge then wrote the TT view from run 035's two models (112 check arcs derated, 57 delay arcs nominal), wrote run 032's SS view byte for byte as before, and still failed on a copy with that capacitance changed to 17.9453. Run 035 was stopped by hand at 09:59.

The ECO stage's two readings of the same wires
----------------------------------------------

In run 032 the quad's ECO repair read hold 11 ps better at SS before its repair than its own extraction read afterwards, although it had changed no cell and routed no net:

.. code-block:: text

   eco_repair: before, setup 9.5 ps at SS, hold 3.9 ps at SS and -7.0 ps at FF, 0 slew and 0 capacitance misses
   eco_repair: 0 cells new, resized or moved, 0 beside them, 0 nets routed again (0 from earlier attempts)
   eco_repair: after, setup 21.1 ps at SS, hold -7.4 ps at SS and -10.7 ps at FF, 0 slew and 0 capacitance misses

The two SPEF files differ only in the cell names of some ``*D`` lines, where the ECO's threshold swaps had changed a master. The difference lies in the constraints. Each port budget refers to the register nearest the clock's mean arrival (``at_mean_arrival``), and the constraints pick that register from the arrivals that the timer has when they are read. The ECO stages and the final report read the constraints before the parasitics, in the belief that extraction annotates the timer, which it does not. So the register was picked on bare wires. Read both ways on run 032's swapped quad and ``eco.spef``:

.. list-table:: run 032's quad, read in one session at 2 threads
   :header-rows: 1

   * - order
     - ``clk_core`` reference register
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - constraints, then parasitics
     - ``u_acquire_queue.entry_epoch[28]_reg``
     - +9.5
     - +3.9
     - -7.0
   * - parasitics, then constraints
     - ``u_join.g_quad[6].epoch[15]_reg``
     - +21.1
     - -7.4
     - -10.7

The second row agrees with sign-off's figures for the same database (setup +20.7 ps, hold -7.6 ps at SS and -10.9 ps at FF) within 0.4 ps. So the ECO stage had swapped 9 cells for a setup miss of -2.4 ps that sign-off does not see, and judged the six port paths into ``u_slice2`` on the wrong register. Commit 9a05274 reads the parasitics before the constraints, and again after them, in ``eco.tcl``, ``eco_repair.tcl`` and ``finish.tcl``, as the view and hand-off scripts already did.

Run 037 ran the ECO, finish and GDS stages of that commit on copies of run 032's routed levels, at 4 threads, started by hand:

.. list-table:: run 037 against run 032, the flow's own readings (ps)
   :header-rows: 1

   * - level and reading
     - run 032
     - run 037
   * - slice, ECO stage before the swaps, setup SS
     - +1.1
     - +1.1
   * - slice, after the swaps, setup SS
     - +27.8 (11 swaps)
     - +19.9 (11 swaps)
   * - slice, ECO repair before, hold SS / FF
     - +4.9 / +2.7
     - +7.5 / +3.1
   * - slice, final report, setup / hold
     - +25.8 / +11.1
     - +18.2 / +12.1
   * - slice, sign-off, setup / hold
     - +20.0 / +11.1
     - +18.3 / +12.1
   * - quad, ECO stage before the swaps, setup SS / hold
     - -2.4 / -7.0
     - +9.2 / -10.7 (no swap)
   * - quad, after the ECO repair, setup SS / hold SS / hold FF
     - +21.1 / -7.4 / -10.7
     - +9.4 / +14.5 / +11.3

With the fix the slice's final report equals its sign-off within 0.1 ps. The slice of run 037 passed sign-off (28 checks, 4 threads). In the quad ``repair_timing -hold`` again found the port paths (RSZ-0046, 9 endpoints) and left them all (RSZ-0064). The fallback put 56 hold buffers in front of them and of the other endpoints under 12 ps, and 1,373 nets were routed again with no violation. Sign-off of run 037's quad (6 threads, in a scratch build without a sign-off run of the slice) passed ``slack`` at every mode and corner, setup +9.5 ps at SS and hold +11.3 ps at FF, with 27 checks passing. It failed ``levels``, since no run of the slice's own had judged that GDS, and ``record`` on power alone, since without that run the slices' power is not counted (18.2 mW against 120.2 mW). Why the resizer leaves these endpoints is still not traced.

The clean run of commit 2ed4462 (run 036)
-----------------------------------------

Run 036 was ``make signoff`` from a fresh clone of 2ed4462, with both fixes, started at 09:59 UTC. The slice's ECO stage read and repaired as run 037's slice had (setup +19.9 ps, hold +7.5 ps at SS and +3.1 ps at FF before the repair, 2 fallback buffers, 300 nets routed again in the second attempt after DRT-1231 at ``slot_epoch[197]_reg/SE``). Its three views were written. The slice's sign-off passed with 28 checks, setup +18.3 ps and hold +12.1 ps, the same figures as run 037's slice. ``signoff run --record`` on run 036's build, from a second clone of the same commit, passed (27 checks) and gave the slice's rows of ``runs/signoff.csv``.

The quad stopped in its route stage at 11:53, at the first move of the setup repair on the global route:

.. code-block:: text

   [INFO RSZ-0094] Found 89 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -16.895 |   -23473.7 |     -171.8 |     89 | u_acquire_queue.g_entry\[9\].limit\[10\]_reg/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (257, 179) usage=65535 limit=3300
   Error: route.tcl, 28 GRT-0228

A usage of 65535 is a count of zero taken down by one. The global route before it had no overflow (7.03% used, 17 extra iterations, as in run 032), and the repair runs in incremental global routing. The resizer undoes moves that do not help, and OpenROAD's incremental router has lost track of edge usage on such an undo before (OpenROAD issues "grt: routing congestion with 3D edge usage underflow" and "GRT: make incremental mode journaling aware regarding guides"). Run 032's quad, whose slice views differed only by the slice's ECO, passed the same step with 42 setup endpoints. With no quad database, the quad's sign-off, its hand-off views and its own checks could not run, and run 036 does not qualify as a release run.

The route stage now runs through ``flow/scripts/route.sh`` (commit c2ba8f7). When the stage's log holds GRT-0228 or GRT-0229, it runs again in two sessions. The first repairs slew, setup and hold on placement parasitics and writes ``route_repaired.odb``. The second takes that database through the whole stage, so its repair on the global route starts with less to do. A level whose incremental repair passes runs the same commands as before, so the slice's route is unchanged.

Run 038 built this on copies of run 036's quad at 4 threads (10 for routing), started by hand:

- The first path stopped on the same GRT-0228 at the same edge, and the wrapper found it in the log.
- Repairing on placement parasitics and routing globally in the same session stopped at the long-net buffering with ``[ERROR EST-0104] inconsistent parasitics state``. Repairing there and then going straight to global routing without the incremental repair stopped the same way in a new session. Hence the two sessions.
- The repair on placement parasitics found 13 setup endpoints and 67 hold endpoints (44 hold buffers, RSZ-0064 for the rest). The second session's global route read setup -13.1 ps, and its incremental repair then passed without a fault (92 setup endpoints, 72 hold buffers), the long-net buffering put in 12 buffers in three rounds, and the global route read setup +12.0 ps and hold -10.9 ps, the same hold as before the repair. Its endpoint was not read.
- The second session's detailed route ended with 0 violations after 12 minutes of routing at 10 threads.
- The ECO stage of commit 2ed4462 on that route read setup +12.6 ps and hold -2.2 ps at SS and +3.4 ps at FF. ``repair_timing -hold`` found 3 endpoints and left them (RSZ-0064), the fallback put in 25 hold buffers, 269 nets were routed again with 0 violations, and the stage's own extraction read setup +12.6 ps and hold +15.6 ps at SS and +12.0 ps at FF.
- Sign-off of that quad (8 threads, in the scratch build without a sign-off run of the slice) passed ``slack`` at every mode and corner, setup +12.2 ps at SS and hold +12.0 ps, with 27 checks passing, DRC, LVS, IR and the scan modes' timing among them. It failed ``levels``, since no run of the slice's own had judged that GDS, and ``record`` on power alone (18.2 mW without the slices against 120.2 mW).

The quad has therefore passed every check that a scratch build can pass with the fallback path, but only in pieces started by hand. The wrapper's whole sequence, and the quad's own checks and scan shift simulation on such a layout, have not run. That is for the next clean run.
