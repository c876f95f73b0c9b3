Runs
====

Each row is one run of the flow. Timing is at SS with 5% on-chip variation, 10% on the typical-only macro views and 38 ps of setup uncertainty. Before the clock tree the clocks are ideal. Figures that rest on the macros' typical-only views, or at the top on the slice's abstract, are estimates. The records below the table describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - 2963b61
     - rae_slice, RELEASE_SLOTS 16
     - place
     - +17.2
     - 0
     - not timed
     - 0
     - not run
     - 4,365 synthesized
   * - 002
     - 69d647a
     - rae_slice, RELEASE_SLOTS 32, scan
     - place
     - +2.0
     - 0
     - not timed
     - 0
     - not run
     - 5,603 placed (55% of the core)
   * - 003
     - 69d647a
     - rae_quad, slice abstract from run 002
     - place
     - +5.5
     - 0
     - not timed
     - 0
     - not run
     - 46,344 placed, slices included

   * - 004
     - 57457c8
     - rae_slice, outline 131.328 x 87.48 um
     - place
     - +3.5
     - 0
     - not timed
     - 0
     - not run
     - 5,607 placed (51% of the core)
   * - 005
     - 0b2502e
     - rae_slice
     - GDS, sign-off
     - -10.4 (signoff, func SS)
     - -13.2 (signoff)
     - +7.1 (signoff, SS)
     - 0
     - 0 router, DRC clean
     - 11,488.6 die, 53.9% utilization
   * - 006
     - 0b2502e
     - rae_quad, views of the routed slice
     - detailed route, stopped
     - -2.3 (CTS estimate)
     - -2.5 (CTS estimate)
     - +12.4 (CTS estimate)
     - 0
     - 6,678 after the first iteration, then DRT-0206
     - 50,386 placed, 63% of the core rows

   * - 007
     - 44768cf
     - rae_slice, pin access before global routing
     - GDS, sign-off
     - -3.2 (signoff, gating checks)
     - -4.4 (signoff)
     - +9.0 (signoff)
     - 0
     - 0 router, DRC clean
     - 11,488.6 die, 53.9% utilization
   * - 008
     - 44768cf
     - rae_quad, views of run 007
     - global route, crashed
     - -14.0 (global routing estimate)
     - -41.7 (global routing estimate)
     - not timed
     - 0
     - not run
     - not measured
   * - 009
     - 79a00fe
     - rae_slice, ECO stage, 20% slew margin
     - GDS, sign-off
     - +9.2 (signoff, func SS)
     - 0
     - +6.2 (signoff, SS)
     - 0
     - 0 router, DRC clean
     - 11,488.6 die, 53.9% utilization

   * - 010
     - 79a00fe
     - rae_quad, views of run 009
     - GDS, sign-off
     - +5.5 (signoff, func SS)
     - 0
     - +9.2 (signoff, FF); -64 flat (own check)
     - 0
     - 0 router, DRC clean
     - 81,276 die, 63.0% of the core rows

   * - 011
     - 0f11ee9
     - rae_quad, grid of P1, views of run 009
     - GDS, sign-off with ``--record``
     - +5.7 (signoff, func SS)
     - 0
     - +7.3 (signoff, FF)
     - 0
     - 0 router, DRC clean
     - 81,276 die; IR 1.45% VDD, 1.17% VSS

   * - 012
     - 0f8a7aa
     - rae_quad, far registers' clock buffer
     - GDS, sign-off
     - +6.0 (signoff, func SS)
     - 0
     - +8.2 (signoff, FF)
     - 0
     - 0 router, DRC clean
     - 81,276 die; clock-pin slew within 60 ps

   * - 013
     - b085348
     - rae_quad, the layout of run 012
     - sign-off
     - +6.0 (signoff, func SS)
     - 0
     - +8.2 (signoff, FF)
     - 0
     - 0 router, DRC clean
     - 81,276 die, 63.1% of the core rows; SIGNOFF PASS

   * - 014
     - 0f11ee9
     - both levels, ``make signoff`` in a fresh clone
     - GDS, sign-off, own checks
     - +5.7 (signoff); -3.1 flat (own check)
     - 0
     - +7.3 (signoff, FF)
     - 0
     - 0 router, DRC clean
     - the layouts of runs 009 and 011

   * - 015
     - a0db810
     - rae_quad, the layout of run 012, flat timing's own row pending
     - sign-off
     - +6.0 (signoff, func SS)
     - 0
     - +8.2 (signoff, FF)
     - 0
     - 0 router, DRC clean
     - SIGNOFF PASS
   * - 016
     - 7b61617
     - rae_quad, this commit's clock stage on run 012's placement (slice views for a 25 ps edge, the join before b4bef60)
     - fill, own flat timing and clock pins
     - +5.0 (own analysis after ECO); +16 flat between registers, -43.6 flat into ``u_slice2``
     - 0
     - +8.9 (own analysis); +5 flat
     - 0
     - 0 router
     - 1,075 hold buffers at the clock stage
   * - 017
     - 7b61617
     - both levels, ``make signoff`` in a fresh clone
     - slice GDS and views; quad detailed route, stopped
     - slice +9.2 (ECO stage); quad +10.6 (clock stage), -0.6 (global route)
     - quad -1.2 (global route)
     - quad +11.0 (clock stage)
     - 0
     - quad 71 router violations on M5 to M7 after ten iterations
     - no sign-off ran
   * - 018
     - ccba8a6 and a trial clock stage
     - rae_quad on run 012's placement, delay buffers to within 30 ps of the top's mean, two hold repair passes (the join before b4bef60)
     - fill, own flat timing and clock pins
     - +6.8 (own analysis after fill); +16 flat between registers, -0.8 flat from ``sl2_wn_valid`` into ``u_slice2``
     - 0
     - +8.7 (own analysis); +10 flat
     - 0
     - 0 router
     - 11 delay buffers
   * - 019
     - 45e69a1
     - both levels, ``make signoff`` in a fresh clone, delay buffers to within 30 ps
     - sign-off of both levels, hand-off views, own checks
     - slice +9.2 (signoff); quad +20.0 (signoff, func SS); flat +16 between registers, +5 on ports (own check)
     - 0
     - slice +6.2 (signoff); quad +1.7 (signoff); flat +9
     - 0
     - 0 router after twenty iterations (3 h 19 min), DRC clean
     - slice SIGNOFF PASS; quad SIGNOFF FAIL: slew at four scan-enable pins (588 ps), and the recorded wire length
   * - 020
     - d672e92
     - rae_quad clock stage on run 019's placement, delay buffers to within 10 ps; the same stage in a fresh clone of d672e92, which was stopped in the quad's detailed routing
     - clock tree
     - +3.3 (clock stage)
     - 0
     - +9.8 (clock stage)
     - not reached
     - not reached
     - 12 delay buffers, 215 hold buffers
   * - 021
     - d672e92 with the slice's L2 inputs at ``-min -50``
     - both levels in a scratch clone
     - quad detailed route, not finished in time
     - slice +11.1 (finish); quad -2.8 (clock stage)
     - 0
     - slice +10.3 (finish); quad +11.1 (clock stage)
     - 0
     - not reached
     - 9 delay buffers, 3,215 hold buffers at the quad's clock stage, almost all on scan paths into the join
   * - 022
     - 45e69a1 and a trial ECO script
     - rae_quad, run 019's ECO database, buffering for slew on the extracted routed wires
     - detailed route of the ECO, stopped by DRT-1231
     - not reached
     - not reached
     - not reached
     - 0
     - 835 router violations at 90% of the first pass
     - 8 buffers in 4 nets, 1 resize, 43 nets rerouted
   * - 023
     - 8539437
     - both levels, ``make signoff`` in a fresh clone, the ECO stage's repair on the routed database
     - slice sign-off (by hand on the run's build); quad stopped in detailed routing (21st iteration, 43 violations)
     - slice +8.9 (signoff)
     - 0
     - slice +7.1 (signoff); the slice's ECO took +0.9 to +11.0 at SS (own analysis)
     - 0
     - slice 0 router after its ECO's second attempt (the first stopped on DRT-1231), DRC clean
     - slice SIGNOFF PASS; 2 hold buffers and 154 rerouted nets in the slice's ECO
   * - 024
     - 8539437
     - rae_slice, run 023's routed database given to the detailed router again, unchanged
     - one router iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 234 router violations (metal spacing, 88 on M1 and 146 on M2) after one iteration
     - nothing changed in the database
   * - 025
     - 8539437, then 673ccdf's route stage
     - rae_quad, run 023's clock-tree database through global routing and repair in a scratch clone
     - global route
     - +9.7 (global route estimate, 8539437's stage)
     - 0
     - +0.3 (global route estimate, 8539437's stage)
     - 0
     - not run
     - scan-enable net at 822 ps untouched by repair_design; long-net buffering: 12 buffers, one repeater input left at 367.5 ps
   * - 026
     - 673ccdf
     - rae_quad, run 025's global route with the long-net buffers, detailed routing in a scratch clone at 5 threads with a violation report after each iteration
     - detailed route, stopped after two iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 10,716 and 1,713 router violations; all 160 on M5 to M7 and their vias over or beside the replay buffer's register file
     - the quad's routing hotspot located
   * - 027
     - 673ccdf with a trial M6 obstruction over the register files
     - rae_quad, run 023's clock-tree database through global routing and repair in a scratch clone
     - global route
     - -4.8 (global route estimate)
     - 0
     - -2.9 (global route estimate)
     - 0
     - not run
     - not adopted: gated clock roots went round the files and hold fell to -31.9 ps before repair
   * - 028
     - 7d803aa
     - both levels, ``make signoff`` in a fresh clone, the quad's clock tree without the roots' double spacing
     - sign-off of both levels, hand-off views, own checks, scan shift simulations (1 h 56 min)
     - slice +9.2 (signoff); quad +24.0 (signoff, func SS); flat +16 between registers, +2 on ports (own check)
     - 0
     - slice +6.2 (signoff); quad +1.9 (signoff, FF); flat +10
     - 0
     - slice and quad 0 router (the quad's in 17 iterations, 13 min), DRC clean
     - slice SIGNOFF PASS; quad SIGNOFF PASS; every own check and both scan shift simulations pass; figures recorded
   * - 029
     - 7d803aa
     - rae_quad, run 023's clock-tree database rebuilt without the roots' double spacing, route and ECO stages in a scratch clone at 4 threads
     - ECO
     - +6.5 (ECO, own analysis)
     - 0
     - +0.1 at FF (ECO, own analysis, after 1 hold buffer)
     - 0
     - 0 router in 20 iterations (29 min at 4 threads)
     - the routing hotspot gone; no slew miss on the extracted routed wires
   * - 030
     - 8607beb
     - both levels, ``make signoff`` in a fresh clone of the release commit, as a new user would run it
     - sign-off of both levels, hand-off views, own checks, scan shift simulations (1 h 57 min)
     - slice +9.2 (signoff); quad +24.0 (signoff, func SS); flat +16 between registers, +2 on ports (own check)
     - 0
     - slice +6.2 (signoff); quad +1.9 (signoff, FF); flat +10
     - 0
     - slice and quad 0 router, DRC clean
     - slice SIGNOFF PASS; quad SIGNOFF PASS; every sign-off figure equal to run 028's but the RTL simulation's run time
   * - 031
     - 071da43
     - both levels from the new spares stage on, ``make signoff`` on a copy of run 030's build (the quad from synthesis on the new slice views)
     - slice sign-off; stopped in the quad's routing when run 032 started
     - slice +21.7 (signoff)
     - 0
     - slice +3.8 (signoff)
     - 0
     - slice 0 router, DRC clean
     - slice SIGNOFF FAIL on grid and ir: 504 supply pins of the dont_touch spares on no net, fixed in 40be7bd
   * - 032
     - 40be7bd
     - both levels, ``make signoff`` in a fresh clone, with the spare cells, the views with on-chip variation and the stand-alone hand-off SDC
     - sign-off of both levels, hand-off views, own checks, scan shift simulations (3 h 36 min, exit 1)
     - slice +20.0 (signoff); quad +20.7 (signoff, func SS)
     - 0
     - slice +11.1 (signoff); quad -10.9 (signoff, FF), 6 endpoints at ``u_slice2``'s inputs
     - 0
     - slice and quad 0 router, DRC clean
     - slice SIGNOFF PASS, recorded, ``--release`` PASS; quad SIGNOFF FAIL on hold alone; own checks pass but flat timing (ports hold -3 ps) and the SDC check (could not run, fixed in 7736337); both scan shift simulations pass
   * - 033
     - f163550
     - rae_slice, the metal-only ECO stage's trial on a copy of run 032's routed slice (a spare buffer into one net), 4 threads
     - metal-only ECO to GDS and sign-off
     - +20.0 (signoff)
     - 0
     - +11.1 (signoff)
     - 0
     - 0 router, 3 nets rerouted, DRC clean
     - SIGNOFF PASS, 29 checks, ``frozen`` with no cell added or moved; base-layer check PASS, 17 layers equal
   * - 034
     - f163550 and trial edits
     - rae_quad, the ECO stage again on a copy of run 032's swapped database with a fallback hold buffer at each endpoint that ``repair_timing`` leaves, three trials at 4 threads
     - ECO
     - -19.1, +21.1, +21.2 (trials 1 to 3, the stage's own extraction)
     - 0
     - -4.1 SS, +2.6 FF (trials 1, 2); +9.5 SS, +7.9 FF (trial 3)
     - 0
     - 0 router
     - trial 3 kept as the ECO stage's fallback; trial 3 signed off in scratch: slack PASS (+20.7 setup, +7.9 hold), 27 checks, levels and record failing for the scratch build's missing slice run
   * - 035
     - e79e0f1
     - both levels, ``make signoff`` in a fresh clone
     - failed at the slice's TT view after 1 h 54 min, then stopped by hand
     - slice +17.4 (ECO stage's own extraction)
     - 0
     - slice +12.1 (ECO stage's own extraction, FF)
     - 0
     - slice 0 router
     - the view merge refused a pin capacitance rounded differently in its last digit (17.8454 against 17.8453), fixed in 2ed4462
   * - 036
     - 2ed4462
     - both levels, ``make signoff`` in a fresh clone
     - slice sign-off, recorded, ``--release``; quad stopped in its route stage (2 h 19 min, exit 2)
     - slice +18.3 (signoff); quad -16.9 at global route before the repair
     - 0
     - slice +12.1 (signoff)
     - 0
     - slice 0 router, DRC clean
     - slice SIGNOFF PASS, 28 checks, ``--record`` PASS (27), ``--release`` PASS (28), scan shift PASS; quad GRT-0228 (edge usage 65535) at the first setup move of the repair on the global route, so no quad sign-off and no own check that needs the quad's layout
   * - 037
     - 9a05274
     - rae_slice and rae_quad, the ECO and finish stages on copies of run 032's routed databases with the parasitics read before the constraints, 4 threads
     - GDS and sign-off
     - slice +18.3 (signoff); quad +9.5 (signoff, func SS)
     - 0
     - slice +12.1 (signoff); quad +11.3 (signoff, FF)
     - 0
     - slice 0 router, 300 nets rerouted; quad 0 router, 1,373 nets rerouted
     - slice SIGNOFF PASS, 28 checks; quad 0 swaps, 56 hold buffers, scratch sign-off: slack PASS (+9.5 setup, +11.3 hold at FF), 27 checks, levels and record failing for the scratch build's missing slice run
   * - 038
     - c2ba8f7 and trial edits
     - rae_quad, the route stage's second path on copies of run 036's quad, 4 threads (10 for routing)
     - detailed route, ECO, GDS and sign-off
     - +12.0 (global route, after the repair); +12.2 (signoff, func SS)
     - 0
     - -10.9 (global route); +12.0 (signoff)
     - 0
     - 0 router, 269 nets rerouted by the ECO stage, DRC clean
     - the first path stops on GRT-0228 again; repair and routing in one session stop on EST-0104; two sessions pass; 25 fallback hold buffers in the ECO stage; scratch sign-off: slack PASS, 27 checks, levels and record failing for the scratch build's missing slice run
   * - 039
     - b96244a
     - both levels, ``make signoff`` in a fresh clone
     - sign-off and every own check (3 h 03 min, exit 2)
     - slice +18.3, quad +12.2 (signoff); quad flat timing -6.0 at ``u_slice2``'s input
     - 0
     - slice +12.1, quad +12.0 (signoff, FF)
     - 0
     - slice 0 router, quad 0 router after the route stage's second path (GRT-0228 again), DRC clean
     - SIGNOFF PASS at both levels (28 and 29 checks), ``--record`` PASS at both, ``--release`` PASS at the slice; scan shift and four-state simulations PASS; own checks flat-timing and views FAIL: fallback hold buffers gave three slices' ``rel_stream[1]`` a 198 ps edge, at which the slice view's scalar setup arc reads 45 ps optimistic
   * - 040
     - 50209cf
     - rae_quad, ECO, finish and GDS on a copy of run 039's build, 4 threads (10 for routing)
     - sign-off, stopped
     - -0.7 (ECO stage's extraction); -1.1 (signoff, func SS)
     - 0
     - +12.0 (ECO stage's extraction, FF)
     - 0
     - 0 router, DRC not run
     - a ``BUFx4`` after 21 of the 25 fallback hold buffers, every one at a slice pin; at the light ``wn_sectors`` pins it only cost setup
   * - 041
     - 6fb8f69
     - rae_quad, ECO, finish, GDS, sign-off, hand-off views, own checks and scan shift on a copy of run 039's build, 4 threads (10 for routing, 8 for sign-off)
     - sign-off and every own check
     - +12.6 (ECO stage's extraction); +12.4 (signoff, func SS); flat +8 on the ports into the slices
     - 0
     - +12.0 (signoff, FF)
     - 0
     - 0 router, 276 nets rerouted by the ECO stage, DRC clean
     - a ``BUFx4`` after 7 of the 25 fallback hold buffers (``rel_stream[1:2]``, 159 to 202 ps edges alone); SIGNOFF PASS, 29 checks; ``make checks`` passed, flat timing and views among them; scan shift PASS; a scratch build, not a clean run
   * - 042
     - ccb1447
     - both levels, ``make signoff`` in a fresh clone
     - sign-off and every own check (3 h 18 min, exit 0)
     - slice +18.3, quad +12.4 (signoff); quad flat timing +8 on the ports into the slices, +27 between registers
     - 0
     - slice +12.1, quad +12.0 (signoff, FF)
     - 0
     - slice 0 router, quad 0 router after the route stage's second path (GRT-0228 again), DRC clean
     - release 1.1: SIGNOFF PASS at both levels (28 and 29 checks), ``--record`` PASS at both (27 and 28), ``--release`` PASS at both (28 and 29); every own check, both scan shift simulations and the four-state simulations PASS; the quad's ECO stage put a ``BUFx4`` after 7 of its 25 fallback hold buffers, as in run 041
   * - 043
     - feebc5a
     - both levels, ``make signoff`` in a fresh clone on a copy of run 042's build
     - sign-off and every own check (57 min, exit 0)
     - slice +18.3, quad +12.4 (signoff)
     - 0
     - slice +12.1, quad +12.0 (signoff, FF)
     - 0
     - no flow stage rerun; layouts those of run 042
     - the release commit's inputs to the flow equal ccb1447's: SIGNOFF PASS at both levels (28 and 29 checks) with every figure equal to run 042's but the RTL simulation time; every own check and both scan shift simulations PASS; not a clean run
   * - 044
     - aebc242
     - both levels, ``make signoff`` in a fresh clone on a newly installed machine
     - sign-off and every own check (3 h 20 min, exit 0)
     - slice +18.3, quad +12.4 (signoff); quad flat timing +8 on the ports into the slices, +27 between registers
     - 0
     - slice +12.1, quad +12.0 (signoff, FF)
     - 0
     - slice 0 router, quad 0 router after the route stage's second path (GRT-0228 again), DRC clean
     - release 1.1 rebuilt: SIGNOFF PASS at both levels (28 and 29 checks) with every recorded figure equal to run 042's; every own check and both scan shift simulations PASS
   * - 045
     - be77e0b to f3ce8be
     - ``rae_quad_eco``, ``make release-1-2`` on a copy of run 044's build
     - metal-only change to GDS and sign-off
     - +12.4 (the stage's extraction, SS); through the changed pins +601.3 and +351.4
     - 0
     - +12.0 (the stage's extraction, FF)
     - 0
     - the first routes left a short on M2 (group 16) and then 11 corner spacing errors with held wires; the final pass cleared them and moved 9 other nets; 0 router violations
     - 19 spares of five groups, 45 nets routed again; 18 base layers equal to release 1.1's; SIGNOFF PASS, 30 checks (the ``--record`` run; inside ``make release-1-2`` every check but record, before the figures were recorded); every own check on the changed quad and its scan shift simulation PASS
   * - 046
     - dddf3b5
     - both levels and ``rae_quad_eco``, ``make signoff`` from a fresh clone
     - GDS, sign-off, hand-offs, own checks and scan shift at both trees
     - slice +18.3, quad +12.4, changed quad +12.4
     - 0
     - slice +12.1, quad +12.0, changed quad +12.0 (FF)
     - 0
     - 0 at each level; the changed quad's final pass moved the same 9 nets as run 045
     - release 1.2's clean run (3 h 36 min, exit 0): SIGNOFF PASS 28, 29 and 31 (record compared), every recorded figure equal to run 042's and every figure of the changed quad to run 045's but the RTL simulation time; 18 base layers equal; every own check and the three scan shift simulations PASS (record 016)
   * - 047
     - 5acb823
     - ``rae_quad`` and ``rae_quad_eco``, ``make eco-cross-net`` on run 045's build
     - gatesim of each release's bench on the other's netlists
     -
     -
     -
     -
     -
     - all three cases failed at exactly the runs expected, on both netlists from all four starts (record 015)
   * - 048
     - dddf3b5
     - ``rae_quad_eco``, ``rae_slice``, ``rae_quad``; ``signoff run --release`` on run 046's build
     - release sign-off
     - +12.4 (changed quad)
     - 0
     - +12.0 (FF)
     -
     - 0
     - SIGNOFF PASS with the lock compared: the changed quad 32 checks (and 31 from a clone without the locked limits beside it), the slice 29, the base quad 30 (record 016)
   * - 049
     - 91ff674
     - ``rae_quad_eco``, checks on run 046's build
     - scan paths, cross benches on netlists, taps, picture
     -
     -
     -
     -
     -
     - ``check-scan-same`` PASS (14,415 sinks), ``eco-cross-net`` 3 of 3 cases as expected, ``eco-taps`` 21 nets and 2 pins (record 016)
   * - 050
     - 8da41aa (slice), b4a5646 (quad and its ``--record`` sign-off), 832fe46 (``make signoff``)
     - both levels, the quad laid out from RTL with the die link's mend and release 1.2's register changes
     - GDS, sign-off, hand-offs, own checks and scan shift
     - slice +18.3, quad +20.1 (signoff); quad flat timing +27 between registers, +16 on the ports into the slices
     - 0
     - slice +12.1, quad +12.0 (signoff, SS; +12.3 at FF)
     - 0
     - 0 router violations at both levels, DRC clean; the quad routed on the route stage's first path
     - SIGNOFF PASS 28 and 30 (record compared), slice figures equal to run 042's; every own check PASS but the view check (setup into ``u_slice2`` 6.8 ps optimistic through the slice's view, +20.9 ps flat); both scan shift simulations PASS (record 017)
   * - 051
     - 832fe46
     - ``rae_slice``, ``rae_quad``; ``signoff run --release`` on run 050's build
     - release sign-off
     - +20.1 (quad)
     - 0
     - +12.0
     -
     - 0
     - SIGNOFF PASS with the lock compared: the slice 29 checks, the quad 31; the slice again at 9117119, with the view check's row in ``signoff/pending``: PASS, 29 checks (record 017)
   * - 052
     - e318d03 and trial scripts, on a copy of run 050's build
     - ``rae_slice`` and ``rae_quad`` views, no new layout
     - views and ``make check-views``' script
     -
     -
     -
     -
     -
     - setup arcs grow 0.07 to 0.40 ps a ps of data edge and shrink 0.25 to 0.28 ps a ps of clock edge (SS); with setup arcs as tables over both edges the check passed on run 050's layout (record 018)
   * - 053
     - e6a08f7, on a copy of run 050's build
     - both levels, the slice's views rewritten, the quad laid out from synthesis
     - GDS, sign-off, hand-offs, own checks and scan shift
     - quad +16.0 (signoff); flat +19 between registers, +14 on the ports
     - 0
     - quad +9.4 SS, +5.8 FF
     - 0
     - 0 router violations, DRC clean
     - SIGNOFF PASS 29 and 31 (lock compared); every own check PASS but the view check (hold out of ``u_slice2`` at SS 5.3 ps optimistic); both scan shift simulations PASS (record 018)
   * - 054
     - e6a08f7, fresh clone, empty build
     - both levels from RTL
     - GDS, sign-off, hand-offs, own checks and scan shift
     - as run 053
     - 0
     - as run 053
     - 0
     - 0 router violations, DRC clean
     - the same figures and the same view check miss as run 053 (record 018)
   * - 055
     - 8e29f55's scripts, on run 053's build
     - ``rae_slice`` and ``rae_quad`` views, no new layout
     - views and ``make check-views``' script
     -
     -
     -
     -
     -
     - with clock-to-output arcs as tables over the clock edge the check passed, worst +2.4 ps (record 018)
   * - 056
     - 8e29f55, on run 053's build
     - both levels, the slice's views rewritten, the quad laid out from synthesis
     - GDS, sign-off, hand-offs, own checks and scan shift
     - slice +18.3, quad +23.6 (signoff); quad flat timing +27 between registers, +24 on the ports
     - 0
     - slice +12.1, quad +10.4 (signoff, FF; +15.9 at SS)
     - 0
     - 0 router violations at both levels, DRC clean; the quad routed on the route stage's first path
     - SIGNOFF PASS 29 and 31 (lock compared); every own check PASS, the view check within +0.5 ps; both scan shift simulations PASS (record 018)
   * - 057
     - 8e29f55, fresh clone, empty build
     - both levels from RTL
     - GDS, sign-off, hand-offs, own checks and scan shift
     - as run 056
     - 0
     - as run 056
     - 0
     - 0 router violations, DRC clean
     - SIGNOFF PASS 28 and 30 (no lock beside the clone); every sign-off figure but the bench's run time and every own check's line equal to run 056's (record 018)
   * - 058
     - 8e29f55
     - ``rae_quad``; ``signoff run --record`` on run 056's build
     - record sign-off
     - +23.6
     - 0
     - +10.4
     -
     - 0
     - SIGNOFF PASS with the lock compared, 30 checks; 15 figures written to ``runs/signoff.csv`` (record 018)

Records
-------

* :doc:`001-release-slots` sets ``RELEASE_SLOTS`` from the first synthesis.
* :doc:`003-placed-timing` gives placed timing of both levels and the decision path (R10).
* :doc:`002-slice-first-route` takes the slice to GDS and through sign-off (run 005).
* :doc:`004-quad-first-route` records why the quad's detailed routing stopped (run 006).
* :doc:`005-route-repair-and-eco` gives the route stage's crash at the top, the ECO stage and the slice's first passing sign-off, the quad's first sign-off run and RTL freeze (runs 007 to 010).
* :doc:`006-quad-grid-and-flat-timing` gives the quad's power grid, the stitched flat timing, the far clock sinks, ``make signoff`` from a clean checkout and the open flat timing miss (runs 011 to 015).
* :doc:`007-slice-clock-entry` gives the slices' clock pin buffers, the views' missing on-chip variation, flat timing of the port paths, the clean run that stopped in routing and the trials of the clock stage (runs 016 to 018).
* :doc:`008-slice-clock-arrival` gives why a port path into a slice reads about 40 ps worse flat, run 018 routed to flat timing, the clock stage's window, the clean run of commit 45e69a1 with its slew miss, the trial of an ECO that buffers a routed net, and the trial of the slice padding its own inputs (runs 018 to 022).
* :doc:`009-eco-repair` gives the clock stage's window back at 30 ps, the ECO stage's repair on the routed database, the router reading its own routing as violations, why the route stage left the scan-enable net and the long-net buffering, the clean run of commit 8539437, and the quad's routing hotspot at the replay buffer's register file (runs 023 to 027).
* :doc:`010-clean-pass` gives the quad's clock tree without the roots' double spacing, which removed the routing hotspot, the clean run of commit 7d803aa that passed sign-off at both levels with every own check, and release 1.0 at commit 8607beb (runs 028 to 030).
* :doc:`011-release-1-1` gives the spare cells, the timing views with on-chip variation, the stand-alone hand-off SDC, the metal-only ECO stage and its trial, and the clean run of commit 40be7bd, whose quad missed hold at six of ``u_slice2``'s input pins (runs 031 to 034).
* :doc:`012-release-1-1-run` gives the clean run of e79e0f1 that the view merge stopped, the ECO stages reading the constraints before the parasitics and the trials of the fix, the clean run of 2ed4462 whose slice passed sign-off, recording and the release check and whose quad stopped on an incremental global routing fault, and the route stage's second path (runs 035 to 038).
* :doc:`013-release-1-1-flat` gives the clean run of b96244a, which passed sign-off at both levels and failed the flat timing and view checks on the edges that the ECO stage's hold buffers gave the slices' pins, and the trials of the fix (runs 039 to 041).
* :doc:`014-release-1-1` gives the clean run of ccb1447, which passed sign-off, ``--record`` and ``--release`` at both levels with every own check and both scan shift simulations, and release 1.1 (runs 042 and 043).
* :doc:`015-release-1-2` gives release 1.1 rebuilt exactly on a newly installed machine and release 1.2's metal-only change of the quad, its patched sources, the mapping onto spare cells, its sign-off and each release's bench on the other's netlists (runs 044 to 047).
* :doc:`016-release-1-2` gives release 1.2's clean run of dddf3b5, the release runs of sign-off on its build, the scan path check and the cross benches on its netlists, and release 1.2 (runs 046, 048 and 049).
* :doc:`017-die-link-nak` gives the die link's negative acknowledgement of the next new number, its mend, bench run and faults, the mutants that the new checks catch, the quad laid out from its RTL with its sign-off and the view check's miss, and the release runs on its build (runs 050 and 051).
* :doc:`018-view-tables` gives the timing views' setup and clock-to-output arcs as tables over the edges at the pins, which mend the view check's misses, and the quad laid out with them (runs 052 to 058).
