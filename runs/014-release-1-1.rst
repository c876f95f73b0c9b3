014: the clean run of ccb1447, and release 1.1
=============================================

The clean run of commit ccb1447 (run 042)
-----------------------------------------

Run 042 was ``make signoff`` from a fresh clone of ccb1447 into an empty build folder, started at 19:43 UTC and ended at 23:01 UTC (3 h 18 min) with exit status 0. Its flow and check code is that of 6fb8f69 with the view check's per-pin table of b71a5f3; the commits after that change only the views' header notes and documents. Nothing was merged in and no stamp was set by hand. Beside it the machine ran ``signoff run --record`` and then ``--release`` of each level, from a second clone of the same commit on run 042's build, each with its own output folder at 4 threads, each level's pair starting once the run's own sign-off of that level had begun.

- The slice reached GDS at 21:30 (1 h 47 min). Its ECO stage's first detailed route stopped on DRT-1231 at ``slot_epoch[197]_reg/SE``, as in every clean run since run 032, and the second attempt routed clean with 5 cells new or resized, 2 of them fallback hold buffers. The stage's own extraction read setup +18.2 ps at SS, hold +14.9 ps at SS and +12.1 ps at FF. These are run 039's figures, and the slice's sign-off figures are the same to the last digit.
- The slice's sign-off gave SIGNOFF PASS with 28 checks: setup +18.3 ps at SS, hold +12.1 ps at FF. ``--record`` passed with 27 checks and wrote the same figures that ``runs/signoff.csv`` held. ``--release`` passed with 28 checks.
- The quad's route stage stopped on GRT-0228 at the same edge as runs 036 and 039 (``(257, 179) usage=65535``), and ``flow/scripts/route.sh`` took its second path: a repair on placement parasitics (44 hold buffers), then the whole stage on the repaired database, with 0 violations after detailed routing.
- The quad's ECO stage made no swap. Its extraction read setup +12.6 ps at SS and hold -2.2 ps at SS and +3.4 ps at FF before the repair. ``repair_timing`` left endpoints under 12 ps and the fallback put 25 hold buffers in front of them. Seven of them got a ``BUFx4`` after them, at ``rel_stream[1]`` of ``u_slice1`` to ``u_slice3`` and ``rel_stream[2]`` of all four slices, where the hold buffer alone would give the slice's pin an edge of 159.4 to 202.1 ps. It routed 276 nets again with 0 violations and read setup +12.6 ps at SS, hold +15.6 ps at SS and +12.0 ps at FF afterwards, as in run 041.
- The quad's sign-off gave SIGNOFF PASS with 29 checks: setup +12.4 ps at SS (``sl2_wn_valid`` to ``u_slice2/wn_valid``), hold +12.0 ps at FF, DRC, LVS, IR, equivalence, scan and the levels check among them. ``--record`` passed with 28 checks and wrote the quad's figures in ``runs/signoff.csv``: cell area 3,857.02 um2, setup slack 12.445 ps, hold slack 11.986 ps, wire length 141,918 um, power 120.166 mW. ``--release`` then passed with 29 checks, on the second clone whose ``runs/signoff.csv`` held those figures, uncommitted. ``runs/signoff.csv`` carries them since this record.
- Every own check of ``make signoff`` passed: the four-state simulations of both levels (no control output unknown in 2,015 and 10,107 samples after reset), targets, irsplit (VDD 1.86%, VSS 1.57% of 2.5%), flat timing, clock-pins (worst 19.9 ps of 35), lef, sdc (largest difference 0.436 ps) and views (worst difference 16.0 ps, none more than 5 ps optimistic). Both scan shift simulations passed, 2 chains of the slice and 10 of the quad.

.. code-block:: text

   run 042, make signoff (make_signoff.log)
   SIGNOFF PASS rae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.008 ns hold +0.018 ns
   CHECK sdc PASS largest difference 0.436 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   CHECK views PASS worst difference 16.0 ps, 0 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 2 chains of rae_slice (verilator, 34 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 106 s)

The slice edges in flat timing (``runs/excerpts/rae_quad_flat_slice_edges_func_SS.txt``) read within 4.5 ps of the quad's own analysis into each slice and within 6.7 ps out of it. The view check's per-pin table, which is shown and not judged, reads 64 of 199 slice inputs more than 5 ps optimistic at SS, up to 19.5 ps at ``u_slice3/rel_epoch[9]``, where setup has over 200 ps of slack, the figures of run 041. The views' headers and the integration notes state this.

Release 1.1
-----------

Run 042 meets every item that release 1.1 asks of its clean run: SIGNOFF PASS at both levels with ``signoff/pending`` empty, every own check passing with the view and SDC checks among them, both scan shift simulations passing, ``--record`` at both levels and ``--release`` passing at both. Release 1.1 is the commit that carries these figures, the README's targets table, the layout pictures and the excerpts of run 042; it changes no file that the flow or the checks read except ``runs/signoff.csv``, which ``signoff run`` compares, and whose figures it takes from run 042's ``--record``. That commit is feebc5a. ``signoff run --release`` was run again at both levels on it, in a fresh clone on run 042's build, each level with its own output folder at 4 threads, and passed with 28 checks at the slice and 29 at the quad. CI passed on it, 9 of 9 steps in 1,342 s, in a fresh clone with an empty HOME. The commit after it declares release 1.1 at feebc5a in the README.

Not done in this record: a second clean run of the release commit itself. Its code is that of ccb1447, and run 042's build is the one handed off.

Run 043 was ``make signoff`` from a fresh clone of feebc5a on a copy of run 042's build (00:06 to 01:03 UTC). It is not a clean run. Since a stage is redone when its inputs' content changes, the run shows which flow inputs feebc5a changed: make reran no flow stage, only the two sign-off runs, the hand-off steps that follow them and the own checks. Both levels gave SIGNOFF PASS (28 and 29 checks), with the record check against feebc5a's ``runs/signoff.csv``. Their figures equal run 042's in every figure but the RTL simulation's run time (95 figures at the slice and 101 at the quad compared). Every own check and both scan shift simulations passed, with the same verdict lines as run 042.

What stays open is listed in the README: the views' scalar check arcs, which read optimistic behind slower edges; the slice's ECO stage stopping once on DRT-1231 in every clean run; the route stage's second path at the quad for OpenROAD's incremental global routing fault; and the causes not yet traced (the resizer passing the long scan-enable net, the router reading its own routing as violations, RSZ-0064 at the port paths into ``u_slice2``).
