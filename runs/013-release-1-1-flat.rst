013: the clean run of b96244a, and the hold buffers in front of the slices' pins
================================================================================

The clean run of commit b96244a (run 039)
-----------------------------------------

Run 039 was ``make signoff`` from a fresh clone of b96244a into an empty build folder, started at 14:03 UTC and ended at 17:06 UTC (3 h 03 min) with exit status 2. The code is that of c2ba8f7; the commits after it change documents only. Nothing was merged in and no stamp was set by hand. The machine ran ``signoff run --record`` and ``--release`` of each level beside it, from a second clone of the same commit on run 039's build, each with its own output folder at 4 threads.

- The slice took 1 h 32 min to GDS. Its stages gave run 036's layout: the ECO stage swapped 11 cells (setup +1.1 to +19.9 ps at SS), its first detailed route stopped on DRT-1231 at ``slot_epoch[197]_reg/SE``, and the second attempt routed clean with 5 cells added, 2 of them fallback hold buffers. The stage's own extraction read setup +18.2 ps at SS, hold +14.9 ps at SS and +12.1 ps at FF.
- The slice's sign-off gave SIGNOFF PASS with 28 checks, setup +18.3 ps and hold +12.1 ps at FF, the same figures as run 036. ``--record`` passed with 27 checks and wrote the same figures that ``runs/signoff.csv`` already held. ``--release`` passed with 28 checks.
- The quad's route stage stopped on GRT-0228 at the same edge as run 036 (``(257, 179) usage=65535``), and ``flow/scripts/route.sh`` took its second path for the first time inside a clean run: a repair on placement parasitics (44 hold buffers, RSZ-0064 for the rest), then the whole stage on the repaired database. Global route read setup -13.1 ps before the repair and +12.0 ps after it; detailed routing ended with 0 violations after 15 iterations. The route stage took 17 minutes in all.
- The quad's ECO stage made no swap; ``repair_timing`` left endpoints under 12 ps, and the fallback put 25 hold buffers in front of them. Its own extraction read setup +12.6 ps at SS, hold +15.6 ps at SS and +12.0 ps at FF, as in run 038.
- The quad's sign-off gave SIGNOFF PASS with 29 checks: setup +12.2 ps (``sl2_wn_valid`` to ``u_slice2/wn_valid``), hold +12.0 ps at FF, and every other check passed, DRC, LVS, IR and the levels check among them. ``--record`` passed with 28 checks and wrote the quad's figures to ``runs/signoff.csv`` (cell area 3,856.3 um2, setup slack 12.244 ps, hold slack 11.987 ps, wire length 141,914 um, power 120.17 mW). ``--release`` then passed with 29 checks, on the second clone whose ``runs/signoff.csv`` held those figures, uncommitted. ``runs/signoff.csv`` carries them since this record.
- The four-state simulations of both levels, both scan shift simulations (2 chains of the slice, 10 of the quad), and the own checks targets, irsplit, clock-pins, lef and sdc (largest difference 0.436 ps) passed.
- Two own checks failed: ``make check-flat-timing`` and ``make check-views``.

Run 039 is therefore not the release run of 1.1.

.. code-block:: text

   flat_timing:   u_slice1  into      sl1_rel_stream[1] > u_slice1/rel_stream[1] > u_slice1/u_token_port.older[1][480]_reg/D          6.9     47.4    -40.5  over 10 ps
   flat_timing:   u_slice2  into      sl2_rel_stream[1] > u_slice2/rel_stream[1] > u_slice2/u_token_port.older[1][480]_reg/D         -6.0     34.5    -40.5  over 10 ps
   flat_timing:   u_slice3  into      sl3_rel_stream[1] > u_slice3/rel_stream[1] > u_slice3/u_token_port.older[1][480]_reg/D          5.7     46.2    -40.5  over 10 ps
   flat_timing: FAIL: setup -0.006 ns from inputs in func at SS
   view_check: MISS: SS setup into u_slice2: view +34.5 ps, flat -6.0 ps

Why flat timing read 40 ps worse than the slices' views
-------------------------------------------------------

Both failures are the same three paths. Each starts at a quad port ``sl*_rel_stream[1]``, passes the port buffer and one of the ECO stage's fallback hold buffers (``HB1xp67``), and enters the slice. The hold buffer drives the slice's input pin alone, 8.6 fF with the slice's own wire to a ``BUFx6f`` inside it, so the pin sees a 198 ps edge (201 ps flat):

.. code-block:: text

   run 039, func at SS, flat timing (build/checks/flat/final/func_SS/input_setup_paths.txt)
     1    0.5    8.8   19.1 1126.0 ^ input1803/Y (BUFx2_ASAP7_75t_L)
     1    8.6  201.1  105.9 1232.0 ^ eco_hold_225943/Y (HB1xp67_ASAP7_75t_R)
    35   35.5  106.4   92.6 1324.6 ^ u_slice2/wire860/Y (BUFx6f_ASAP7_75t_R)
   ...
                              -6.0   slack (VIOLATED)

   the quad's own analysis through the slice's view, same path
     1    8.6  197.6  109.0 1235.0 ^ eco_hold_225943/Y (HB1xp67_ASAP7_75t_R)
               197.6    0.9 1235.9 ^ u_slice2/rel_stream[1] (rae_slice)
                     -215.8 1270.4   library setup time
                              34.5   slack (MET)

The slice's views have scalar check arcs: ``write_timing_model`` writes one setup and one hold value for each input pin, taken with a sharp edge at the pin. The slow edge makes the slice's first buffer slower (92.6 ps) and its output edge slower too, which the scalar arc does not follow. Read from the flat path, the setup arc at this edge is 261 ps against the view's 216 ps, 45 ps optimistic; the 5 ps of setup uncertainty that the quad adds at the slices' clock pins leaves 40.5 ps. At ``u_slice0``, whose worst path in has no hold buffer, the view read 4.5 ps optimistic, within the check's 5 ps. The views' hold arcs read 4.7 to 45.1 ps pessimistic at every slice input (the view check's per-pin table, SS and FF). Sign-off times the quad through the views and cannot see this; the flat timing and view checks exist for it.

Of the 25 fallback hold buffers, 21 drive a slice's input pin directly (``wn_sectors`` and ``rel_stream`` of all four slices). The three paths above are the worst into their slices; behind the hold buffers at ``rel_stream[2]`` the views read 17.5 to 22.4 ps optimistic with more slack (below).

Run 038, which made the same 25 buffers on run 036's quad, had no flat timing or view check, because its scratch build had no sign-off run of the slice; so this was first seen in run 039.

The fix and its trials (runs 040 and 041)
-----------------------------------------

Both trials ran the quad's ECO, finish and GDS stages on a copy of run 039's build in a clone of the commit under trial, 4 threads (10 for routing), followed by the quad's sign-off at 8 threads. The slice's ECO stamp was held old with ``make -o build/rae_slice/eco.stamp`` so that the slice's stages were not rerun, since the change does not reach the slice (it has no hardened block). These are scratch builds, not clean runs.

- Run 040, commit 50209cf: a ``BUFx4`` between every fallback hold buffer and the pin, wherever the endpoint is an input of a block hardened in this project (``hard_blocks``). The ECO stage put in the same 25 hold buffers, 21 of them with a ``BUFx4``, and routed clean, but its own extraction read setup -0.7 ps at SS. Setup then failed in sign-off by 1.1 ps at SS at ``u_slice2/wn_sectors[1]``: that pin has 0.7 fF, the hold buffer alone gave it a sharp edge already, and the ``BUFx4`` only added 41 ps to a path that had about 40 ps of setup slack. The run was stopped in its sign-off.
- Run 041, commit 6fb8f69: the ``BUFx4`` only where the hold buffer gives the block's pin an edge slower than 50 ps. The ECO stage put it at 7 pins, ``rel_stream[1]`` and ``rel_stream[2]`` of the slices, whose edges read 159 to 202 ps with the hold buffer alone. It routed 276 nets again with 0 violations, and its own extraction read setup +12.6 ps at SS, hold +15.6 ps at SS and +12.0 ps at FF, as in run 039.

Run 041 then went on through the quad's sign-off, its hand-off views, ``make checks`` and the quad's scan shift simulation, all on the same scratch build. The ``handoff`` target's inner make does not pass ``-o`` on, so a first try restarted the slice's ECO stage; it was stopped, run 039's slice ECO files were copied back, and ``make -o build/rae_slice/eco.stamp ABSTRACT_FROM=final handoff-views-rae_quad`` wrote the quad's views alone.

- Sign-off: SIGNOFF PASS with 29 checks, setup +12.4 ps at SS (``sl2_wn_valid`` to ``u_slice2/wn_valid``), hold +15.4 ps at SS and +12.0 ps at FF; the record check passed against run 039's figures. The quad has 7 cells more than in run 039 (23,997 placed cells, 3,857.0 um2).
- ``make checks``: every own check passed, the flat timing and view checks among them. Flat timing read setup +27 ps between registers and +8 ps on the port paths into the slices, and every slice's worst path in is now through ``wn_valid`` into ``u_release_table.work[0][50]_reg``, which the views read 4.4 to 4.5 ps optimistic, within the check's 5 ps. The view check's worst difference is 16.0 ps, pessimistic (hold into ``u_slice0`` at SS).
- The quad's scan shift simulation passed (10 chains).
- The edge at every slice input on the routed quad with its extracted parasitics (an OpenROAD session at SS and FF, ``get_property slew_max`` at each pin): ``rel_stream[1:2]`` are no longer among the slow pins. The slowest apart from ``scan_en`` (205 ps, held constant in ``func``) are ``tok_ready`` and ``rel_epoch[11]`` at 113 to 115 ps, each driven by a port buffer (``BUFx2``) as in run 039.

.. code-block:: text

   flat_timing:   u_slice2  into      sl2_wn_valid > u_slice2/wn_valid > u_slice2/u_release_table.work[0][50]_reg/D                   7.9     12.4     -4.5
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.008 ns hold +0.018 ns
   CHECK views PASS worst difference 16.0 ps, 0 more optimistic than the analysis by over 5 ps

Setup at every slice input
--------------------------

The view check judged setup only on each slice's worst path, as the specification asks, and so missed how the views read at pins with slack to spare. Commit b71a5f3 makes it show the setup slack at every slice input, through the view against flat, in ``pins_setup_SS.txt`` and ``pins_setup_FF.txt``, without judging it. Flat timing judges every path at its real edge. Run on run 039's build with the check of that commit: at SS 64 of 199 slice inputs read more than 5 ps optimistic through the views, the three ``rel_stream[1]`` pins by 40.5 ps and ``rel_stream[2]`` by 17.5 to 22.4 ps behind the hold buffers, and ``rel_epoch[8:15]`` by 10 to 19 ps behind port buffers' edges of 46 to 115 ps, where setup has 230 to 330 ps of slack. On run 041's build the ``rel_stream`` pins read at most 9.7 ps optimistic, with 34 ps of setup slack or more; 64 inputs at SS and 3 at FF still read more than 5 ps optimistic, the worst ``rel_epoch[9]`` by 19.5 ps with 227 ps of slack. These figures include the 5 ps of setup uncertainty that the quad adds at the slices' clock pins, so the views' own arcs read up to 24.5 ps optimistic at such pins, more than the 10 ps that their headers stated from each slice's worst path. The headers now give both.

The views' headers and the integration notes state that the check arcs are scalar and read optimistic at a slow edge.

CI
--

CI (``bash .ci/run`` in a fresh clone of 1483d45 with an empty HOME) passed 9 of 9 steps in 1,635 s.

What stays open
---------------

- A clean ``make signoff`` of 6fb8f69 or later, with ``--record``, ``--release`` at both levels and CI, to declare release 1.1.
- The slices' pins that port buffers drive with slower edges, where the views read up to 19.5 ps optimistic (24.5 ps without the quad's 5 ps) with ample slack.
- The slice's ECO stage still stops once on DRT-1231 at ``slot_epoch[197]_reg/SE`` in every run (about 20 minutes).

