011: spare cells, timing views with on-chip variation, stand-alone hand-off SDC, the metal-only ECO stage, and release 1.1
=========================================================================================================================

Spare cells
-----------

The spares stage (plan, section ECOs and spare cells) was first run on run 030's placed databases in a scratch folder. It placed 28 groups in the slice and 29 in the quad, 280 and 290 cells or 1.48% of each level's standard cells, with every register within 14.4 um of a group in the slice and 27.7 um in the quad. Detailed placement moved the cells under the groups by at most 0.9 um.

Run 031 took commit 071da43 through ``make signoff`` on a copy of run 030's build, so that the slice ran again from the spares stage and the quad from synthesis on the new slice views. The slice routed to zero violations. Its ECO stage read setup +27.6 ps at SS and hold +5.7 ps at SS and +3.5 ps at FF on the extracted wires and had nothing to repair. Sign-off of the slice failed two checks:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 383 s
           fail pins: 504 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_0_inv/VDD, ...
   ERROR ir           0 of 1 items passed, 469 s
           error run: the current of spare_0_inv, spare_0_buf, spare_0_nand2 and 249 more cannot be counted, since their supply pins are on no supply net

The stage had marked the logic spares and tie cells dont_touch before ``global_connect``, and OpenDB refuses to connect a pin of a dont_touch instance, so only the 28 flops (which stay unmarked) reached the supplies. Commit 40be7bd connects the supplies first. On run 030's placement every spare then has both supply pins connected at both levels. Every other check of the slice passed, with setup +21.7 ps and hold +3.8 ps. That hold margin is below the 4 to 6 ps by which hold inside a slice reads worse in flat timing, so the same commit makes the slice's ECO stage repair hold under 6 ps, to 9 ps. Run 031 was stopped in the quad's routing when the clean run started.

Timing views with on-chip variation
-----------------------------------

A model written with ``set_timing_derate`` is byte for byte the one written without it (record 008). With separate libraries read as ``-max`` (delay tables scaled by 1.05, the macros by 1.10) and ``-min`` (0.95 and 0.90), and the SPEF's resistances scaled the same way, the writer's check arcs grow: at SS the slice's setup arcs by 17 to 40 ps and its hold arcs by 16 to 28 ps. The nominal model written in the same session is byte for byte the release 1.0 view. ``view_merge.py`` keeps the derated check arcs and the nominal delay arcs, which the parent derates itself.

.. list-table:: Arcs on run 030's layout at SS, in ps
   :header-rows: 1

   * - pin
     - arc
     - release 1.0
     - with the variation
   * - slice ``wn_valid``
     - setup
     - 217.9
     - 252.8
   * - slice ``wn_valid``
     - hold
     - 130.6
     - 151.9
   * - slice ``tok_ready``
     - setup
     - 212.7
     - 248.9
   * - slice ``wb_valid``
     - clock to output
     - 414.9
     - 414.9
   * - quad ``sl0_wn_valid``
     - setup
     - 62.9
     - 115.2
   * - quad ``tkn_acq_valid``
     - hold
     - 378.6
     - 416.5

``make check-views`` on run 030's layout with these views and the quad's hold uncertainty at the slices' pins at the clock's 8 ps found that two parts are still missing from the views. Setup into each slice read 9.6 ps better through the view than flat. About 3 ps of it comes from the clock pin's edge, since the views are written for 35 ps and the quad delivers about 21 ps, and the rest from the pins' parasitics. Hold out of each slice read 21 to 23 ps better at SS and 11 to 12 ps at FF, and hold at the quad's ``tkn_*`` outputs 16.7 ps better through the quad's view. A clock-to-output arc holds the latest path to its output, while the earliest path to ``tok_epoch[8]`` is about 15 ps shorter. Liberty gives an arc one delay table, so no method of writing the model carries both. Each view's header now states these parts by port group, and the reader adds them: the quad derates the slices' early delays by 0.90 and gives their clock pins 43 ps of setup uncertainty, and the integration notes ask the chip for the same early derate on ``rae_quad``. With these additions the check passed on run 030's layout:

.. code-block:: text

   SS     setup  u_slice0  into sl0_wn_valid > u_slice0/wn_valid > u_slice0/u_release_table.work[0][50]_reg/D    3.9    8.6   +4.6
   SS     hold   u_slice0  out  u_slice0/tok_epoch[8]_reg > u_slice0/tok_epoch[8] > u_join.entry_epoch[56]_reg/D  54.1   55.7   +1.6
   SS     hold   u_slice0  into sl0_wn_sectors[3] > u_slice0/wn_sectors[3] > u_slice0/u_notice_queue.entry[49]_reg/D  53.1  44.1  -9.0  pessimistic
   SS     hold   quad tkn_*  out  ports tkn_* outputs                                                           -65.2  -78.3  -13.1  pessimistic
   CHECK views PASS worst difference 13.1 ps, 0 more optimistic than the analysis by over 5 ps

The rows that read more than 5 ps pessimistic have these causes. Hold into the slices (6.2 to 9.1 ps) and setup out of them (6.6 to 6.8 ps) read worse because the views are written for a 35 ps edge at the clock pin, which makes the slice's inner clock later than the 21 ps edge that the quad delivers. Hold at the quad's ``sl*`` and ``tkn_*`` outputs (5.9 to 13.1 ps) reads worse because the 0.90 early derate takes more off the clock-to-output arcs than their shortest paths need. On views written the old way the check failed with 321 rows more than 5 ps optimistic (``make check-views-bad``), among them setup into the slices at +44.5 ps.

Hand-off SDC
------------

``make check-sdc`` on run 030's layout, the hand-off SDC against sign-off's worst slack (ns, difference in ps):

.. code-block:: text

   rae_slice  func   SS  setup  0.009236  0.009236  +0.000
   rae_slice  func   SS  hold   0.005875  0.006191  -0.316
   rae_quad   func   SS  setup  0.023363  0.024028  -0.665
   rae_quad   func   SS  hold   0.012301  0.010753  +1.548  ok, port path of clk_dl, reference offset 1.547 ps
   rae_quad   func   FF  hold   0.001512  0.001878  -0.366

Sign-off's worst SS hold path of the quad starts at ``scan_in[9]``, whose budget counts from the ``clk_dl`` register nearest the mean clock arrival. Sign-off takes that register at each corner anew. One file can name one register, and for ``clk_dl`` none lies within 1 ps of sign-off's at both SS and FF: the best lies 1.547 ps early at SS and 1.641 ps late at FF. With sign-off's SS registers put in, SS agreed to 0.000 ps at both levels and the quad then missed by 3 ps at FF. The writer states each clock's offset in the file's header, and the check allows that offset on a worst path that starts or ends at a port of that clock. It failed on a copy with one hold budget 10 ps lower, on one that sources the sign-off helper, and on the committed constraints as they are (``make check-sdc-bad``).

The clean run of commit 40be7bd (run 032)
-----------------------------------------

``make signoff`` started at 03:46 UTC in a fresh clone of commit 40be7bd, with an empty build folder, nothing merged in while it ran and no stamp set by hand. Times below are the stages' stamps.

- The slice: synthesis to the spares stage in 3 minutes, which placed its 28 groups as in run 031. The route stage took 45 minutes at 10 threads, to zero violations. The ECO stage's 11 threshold swaps left setup +27.8 ps at SS and hold +4.9 ps at SS and +2.7 ps at FF, under the slice's new floor of 6 ps, so it put in 3 hold buffers and routed 183 nets again. Its first attempt stopped on a pin that had lost its access (DRT-1231 at ``slot_epoch[197]_reg/SE``) and the second routed clean, for 45 minutes in all. After it setup stood at +17.5 ps and hold at +15.9 ps at SS and +11.1 ps at FF.
- The slice's sign-off (4 threads, beside the quad's flow): SIGNOFF PASS, 28 checks, setup +20.0 ps, hold +11.1 ps, record within 2% of release 1.0's figures. ``signoff run --record`` on the same build (27 checks passed) wrote the slice's figures to ``runs/signoff.csv``, and ``signoff run --release`` on it then passed with 28 checks. The quad's row stays release 1.0's.
- The quad: synthesis to the clock tree in 11 minutes on the new slice views, 29 spare groups, 251 hold buffers from the clock stage. The route stage took 26 minutes to zero violations. The ECO stage's 9 swaps left setup +9.5 ps at SS and hold +3.9 ps at SS and -7.0 ps at FF, at six input pins of ``u_slice2``. ``repair_timing -hold`` found the six endpoints and put in nothing (RSZ-0064), and on its own extraction the stage then read hold -7.4 ps at SS and -10.7 ps at FF.
- The quad's sign-off (8 threads): SIGNOFF FAIL on ``slack`` alone (30 of 36 items), 28 checks passed, ``record`` among them within 2% of release 1.0's figures. Setup +20.7 ps at SS, hold -10.9 ps at FF, cell area 3,850.4 um2, wire 141,370 um, power 120.15 mW.

.. code-block:: text

   fail hold/func/SS: -0.007641 ns (at least 0), sl2_rel_stream[2] to u_slice2/rel_stream[2]; 3 of 10078 endpoints miss, by 0.01463 ns in all
   fail hold/func/TT: -0.010082 ns (at least 0), sl2_rel_stream[2] to u_slice2/rel_stream[2]; 2 of 10078 endpoints miss, by 0.01099 ns in all
   fail hold/func/FF: -0.010874 ns (at least 0), sl2_rel_stream[2] to u_slice2/rel_stream[2]; 6 of 10078 endpoints miss, by 0.03824 ns in all

The hand-off views and the own checks followed. Four-state simulation of RTL and netlists, targets (slice utilization 53.7%), IR split (1.86% and 1.57%), clock pins (19.9 ps of 35), floorplan, bump array, the quad's LEF and the views (worst difference 13.6 ps, none more than 5 ps optimistic) passed. Flat timing failed on the same port paths as the quad's hold (``ports ... hold -0.003 ns``), with +27 ps setup and +9 ps hold between registers. The SDC check could not run: ``write_sdc`` had named the slice view's SS library in the quad's derate on the slices (``get_lib_cells {rae_slice_SS/rae_slice}``), which OpenSTA does not find at FF. Commit 7736337 leaves the library open, and the check then read run 032's files back within 0.351 ps of sign-off at both levels, modes and corners. The slice's scan shift simulation passed through its 2 chains. The quad's passed through its 10 chains. ``make signoff`` ended at 07:23 UTC with exit status 1, after 3 h 36 min. The slice's route and ECO stages took longer than in run 028 (45 minutes each, against 43 and a few), because the ECO stage now repaired hold and routed again.

The quad's hold miss
--------------------

The six pins are ``u_slice2``'s ``rel_stream[1:2]`` and ``wn_sectors[0:3]``. Each is fed from its quad port through the port buffer only, so its hold path is the port's zero minimum budget at the reference register's mean arrival (315 ps at FF) against the slice's clock pin (206 ps) and the slice's hold arc. The new view's hold arc at ``rel_stream[2]`` is 127 ps at FF. The views' hold arcs grew by 16 to 28 ps at SS against release 1.0's, because they now carry the slice's early data and late clock, while the pins' hold uncertainty came down from 25 to 8 ps. The check of the views on run 030's layout had found hold into the slices 6 to 9 ps pessimistic through the views. Slice views written for a 21 ps clock edge, the edge that the quad delivers, in place of 35 ps, gained only 1.7 ps of hold at FF and 3.1 ps at SS on run 032's database, so the edge alone does not mend it. The same paths have 85 to 144 ps of setup slack, so a hold buffer fits.

The resizer gave no reason for leaving them. Three trials of a fallback that puts a hold buffer beside each endpoint that ``repair_timing`` leaves were run on a copy of run 032's swapped database at 4 threads:

.. list-table:: The quad's ECO stage on its own extraction, ps
   :header-rows: 1

   * - run
     - fallback
     - setup at SS
     - hold at SS
     - hold at FF
   * - 032
     - none
     - +21.1
     - -7.4
     - -10.7
   * - trial 1
     - ``HB4xp67`` at endpoints under 0 ps on the ECO's parasitics
     - -19.1
     - -4.1
     - +2.6
   * - trial 2
     - ``HB1xp67`` at the same endpoints, only where setup slack is over 40 ps
     - +21.1
     - -4.1
     - +2.6
   * - trial 3
     - ``HB1xp67`` at every endpoint under 12 ps on the ECO's parasitics, where setup slack is over 40 ps
     - +21.2
     - +9.5
     - +7.9

``HB4xp67`` delays a path by about 105 ps at SS and broke setup at the four ``wn_sectors`` pins. ``HB1xp67`` mended FF, but ``u_slice1/rel_stream[2]`` (-4.1 ps) and ``u_slice3/rel_stream[2]`` (-2.4 ps) then missed at SS on the stage's fresh extraction, while the parasitics that the stage repairs on (extracted by the ECO's timing session from the routed database) read them above zero. That difference of up to 11 ps at SS between the two extractions of the same wires was not traced. Trial 3 therefore puts the buffer at every endpoint under 12 ps on the ECO's parasitics: 39 buffers, 1,130 nets routed again with zero violations in 13 minutes, and every corner met on the stage's own extraction. Commit b351cd7 keeps that fallback in the ECO stage (``hold_fallback_margin`` in ``flow/scripts/eco_repair.tcl``). The copy of trial 3 was then taken through the finish stage and the GDS and signed off at 6 threads: ``slack`` passed, 36 of 36 items, with setup +20.7 ps and hold +7.9 ps, and 27 checks passed, DRC and LVS among them. It failed ``levels`` (``rae_slice: no run of its own has judged this GDS``) and ``record`` (``power_mw: 18.215, recorded as 120.16``), because the scratch build held no sign-off run of the slice, whose figure the quad's power counts for each slice. A clean run of that commit, with ``--record``, ``--release`` at both levels and CI, is what release 1.1 still needs.

The metal-only ECO stage and its trial
--------------------------------------

The stage (``make metal-eco``, ``tests/cases/metal_eco/README.rst``) was built on run 031's routed slice. There the plain incremental route of the ECO traps in ``signoff help closing`` rerouted the whole die for 27 minutes and stopped on DRT-1231. The stage therefore holds every untouched net as a special net for the detailed router's run and gives its wire back afterwards, computes pin access in one OpenROAD session and routes in a second, and fails on any held wire that changed. On a change that edits nothing the DEF came back identical outside the touched net.

The trial ran on a copy of run 032's routed slice at 4 threads. ``tests/cases/metal_eco/trial_change.tcl`` wrote the change (``tests/cases/metal_eco/trial.eco``): take ``spare_0_buf`` and put it between net ``_15709_`` and its one load ``_19750_/B``, 1.3 um away, on a path with 330 ps of setup slack. The change keeps the function.

.. code-block:: text

   metal_eco: 6 edits, 1 spares taken (spare_0_buf)
   metal_eco: 3 nets routed again: _15709_, eco__15709_, spare_0_tie_net
   metal_eco: 21516 nets held
   metal_eco: detailed route, 0 violations, 0 held nets changed
   metal_eco: after, through _19750_/B setup 307.1 ps, hold 114.6 ps
   CHECK base_layers PASS 17 base layers of rae_slice equal, 6102162 shapes

.. list-table:: Timing on each database's own extraction, ps
   :header-rows: 1

   * - figure
     - base
     - after the change
   * - worst setup at SS
     - +18.2
     - +18.2
   * - worst hold at SS and FF
     - +15.3 and +11.1
     - +15.3 and +11.1
   * - setup through ``_19750_/B``
     - +330.0
     - +307.1
   * - hold through ``_19750_/B``
     - +104.8
     - +114.6

The trial's sign-off (``make metal-eco-signoff``, ``signoff/rae_slice_eco.toml``, 4 threads, 28 minutes) ran after run 032's slice figures were recorded, so that its ``record`` check holds the changed slice to them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 129 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rae_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``frozen`` counted no cell added, removed, resized or moved and 3 nets rerouted. Setup (+20.0 ps) and hold (+11.1 ps), cell area and wire length equal those of the base's own sign-off to the figures' precision.

The route, GDS and base-layer check took 7 min 23 s, most of it pin access for the spare's output, which the base never routed. On run 031's routed slice ``make check-base-layers-bad`` failed as it must: the stage refused ``move.eco``, and the check failed on a copy with one cell moved by four sites (14 of 17 base layers differ), on a copy with a cell added and on a missing file. It was not run again on run 032's slice.
