015: release 1.1 rebuilt, and release 1.2's metal-only change
=============================================================

Release 1.1 rebuilt (run 044)
-----------------------------

Run 044 was ``make signoff`` from a fresh clone of aebc242, the last commit of release 1.1's code, into an empty build folder on a newly installed machine of the same kind, from 08:09 to 11:29 UTC (3 h 20 min), exit status 0. Both levels gave SIGNOFF PASS, the slice with 28 checks (setup +18.3 ps at SS, hold +12.1 ps at FF) and the quad with 29 (setup +12.4 ps, hold +12.0 ps). Every figure that ``runs/signoff.csv`` records equals run 042's to its last digit, 17 at the slice and 15 at the quad, and the synthesized netlists, the placements and every own check's verdict line are the same. The slice's ECO stage stopped once on DRT-1231 at ``slot_epoch[197]_reg/SE`` and the quad's route stage took its second path on GRT-0228, as in run 042. Release 1.1's databases are therefore rebuilt exactly by ``make``, and run 044's build is the base of release 1.2.

.. code-block:: text

   run 044, make signoff (make_signoff.log)
   SIGNOFF PASS rae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.008 ns hold +0.018 ns
   CHECK sdc PASS largest difference 0.436 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   CHECK views PASS worst difference 16.0 ps, 0 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 2 chains of rae_slice (verilator, 42 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 143 s)

The patched sources
-------------------

The patched RTL passed the patched bench (10 runs), the reference model on every run, coverage (lines 99.8%, branches 99.3%) and mutants (26 of 30, 17 of 20 in control logic, the draw and verdicts of release 1.1's RTL). No drawn mutant fell in the two changed lines. The faults ``saturation_dropped`` and ``slverr_dropped`` of ``signoff/rae_quad_eco.toml``, each the patched quad without one RTL patch, were caught by the runs ``timeout_saturation`` and ``ro_writes`` (``signoff run --only faults``, 2 of 2). ``make eco-cross`` passed its five cases, each a bench that must fail at the runs listed.

.. list-table::
   :header-rows: 1

   * - case
     - runs that failed
     - first error
   * - saturation dropped
     - ``timeout_saturation``
     - ``ACQUIRE_TIMEOUTS reads 0, expected 65535``
   * - SLVERR dropped
     - ``axi``, ``ro_writes``
     - ``write of read-only 04 answers 0, not SLVERR``
   * - release 1.1's rules with the new runs, on release 1.2's RTL
     - ``axi``, ``ro_writes``, ``timeout_saturation``
     - ``write of 04 answers 2``; ``ACQUIRE_TIMEOUTS reads 65535, expected 65536``
   * - release 1.1's bench, on release 1.2's RTL
     - ``axi``
     - ``write of 04 answers 2``
   * - release 1.2's bench, on release 1.1's RTL
     - ``axi``, ``ro_writes``, ``timeout_saturation``
     - ``answers 0, not SLVERR``; ``ACQUIRE_TIMEOUTS reads 0, expected 65535``

Release 1.1's bench has no run that takes the count past 0xFFFF, so it sees only the first change; with the new runs under release 1.1's rules it sees both. ``timeout_saturation`` runs 328,889 core cycles and 65,538 timeout grants, 30 to 33 s at RTL, and all ten runs take 45 to 56 s together, over the 40 s that sign-off asks for. It stays in the bench so that gatesim and the mutants run it, and gatesim on the synthesized netlist took 152 s for all runs from four starts. The cross cases above run on RTL; the section below runs them on the netlists.

The change (run 045)
--------------------

Run 045 is ``make release-1-2`` in fresh clones of the commits below, on a copy of run 044's build (the kit's copies, both levels' databases, the slice's sign-off and its hand-off views). The first attempts decided the mapping.

- be77e0b put the hold term at the chain's grant net. Before routing, timing on the base showed the ``tkn_gnt_ready`` port's leg through the chain at +40.2 ps, with the grant's complement driven 76 um to the counter by the ``BUFx10`` ``place1204``, so an inverter and an OAI21 there would have cost the critical path. The run was stopped before routing.
- 30f5f8f moved the term to the OR3's timeout leg, which has +672 ps. Its detailed routing left one short on M2 between ``_01150_`` and the held net ``net1078`` at (156.1, 121.4) um, at the input of group 16's NOR2.
- Bits 8 to 11 and the second NAND moved to group 19 (13 um from the OR3), and the route was clean. A trial that kept group 16 with its NOR2 inputs swapped was stopped unfinished.
- d733629 routed clean and passed the base-layer check, and its sign-off passed equivalence, frozen, slack, LVS and the bench, but failed the routing check with 11 corner spacing errors on M2 and M3 between new wires and held ones (``_01144_`` and ``_12923_`` at (141.972, 87.111) um, among others). The detailed router holds new wires to the held nets' shapes, which are special wires for its run, but not to their corner spacing.
- f3ce8be adds the stage's final pass, three iterations with every net in place in an openroad run of its own. It cleared all 11 and moved the wires of 9 other nets nearby (``_12923_``, ``_15676_``, ``_16359_``, ``_17177_``, ``net1012``, ``net1031``, ``net1257``, ``net1475``, ``net1480``).

The change, ``eco/rae_quad/release_1_2.eco`` with its 105 edits, takes 19 spares of five groups (4, 8, 3, 19 and 9) and routes 45 nets again, plus the 9 that the final pass moved. The stage's report (``runs/excerpts/rae_quad_eco_run045_metal_eco_report.txt``):

.. list-table::
   :header-rows: 1

   * - path
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - through ``response_error_reg/D`` (AXI response, ``clk_axi`` to ``clk_core``)
     - +641.1
     - +601.3
     - none (no hold check across the two clocks)
     - none
   * - through ``_28089_/A`` (the counter's grant leg)
     - +672.3
     - +351.4
     - +86.5
     - +109.4
   * - worst of the quad
     - +12.6 (SS)
     - +12.4 (SS)
     - +15.6 (SS), +12.0 (FF)
     - +15.5 (SS), +12.0 (FF)

The slack figures are those of the stage's own extraction at SS and FF. The farthest connection is the NAND term of group 4 to the OAI21 of group 9 (61.2 um), and every pin that the change drives lies within 61.2 um of its spare. Every layer under M1 of the changed quad's GDS equals release 1.1's (``make check-base-layers``: 18 layers, 34,719,729 shapes). The 4,795 scan flops keep their ``SI``, ``SE`` and ``CLK`` nets, compared pin by pin between the two routed netlists, so the chains are release 1.1's.

Sign-off of the changed quad
----------------------------

``make release-1-2`` of f3ce8be ran the sign-off of ``signoff/rae_quad_eco.toml`` after the base-layer check. It passed 30 checks and failed record only, since ``runs/signoff.csv`` had no row for ``rae_quad_eco`` yet. ``signoff run --record`` of the same configuration ran beside it, from a second clone of the same commit on the same build with its own output folder at 4 threads, gave SIGNOFF PASS with 30 checks and wrote the 15 figures that ``runs/signoff.csv`` now carries.

.. code-block:: text

   run 045, signoff run signoff/rae_quad_eco.toml --record
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  frozen       6 of 6 items passed, 128 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  gatesim      20 of 20 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 3173 s
   PASS  rtl          6 of 6 items passed, 3248 s
   PASS  mutants      2 of 2 items passed, 3392 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 228 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rae_quad_eco: 30 passed; not applicable: lock, antenna, rebuilt, record

Its figures: setup +12.4 ps at SS and hold +12.0 ps at FF (+15.5 ps at SS, +13.6 ps at TT), as release 1.1's quad within 0.05 ps; no cell added, moved, removed or resized; 54 nets rerouted against a goal of at most 60; wire length 143,024 um against 141,918; IR drop 1.45% of VDD; 18,976 cells in the patched RTL's synthesis against 19,019. The 20 gatesim items include the saturation run on both netlists from four starts each.

The hand-off views of the changed quad were written by ``make release-handoff`` into ``build/release_1_2/handoff/rae_quad``. Every own check then ran on the release tree, each as its own ``make BUILD=build/release_1_2`` target rather than as one ``make release-checks``, so that the early ones could run beside the sign-off, and ``make release-scan-sim`` ran the shift simulation.

.. code-block:: text

   run 045, own checks on build/release_1_2
   CHECK xcheck PASS unknown rae_slice 0/2015, rae_quad 0/10107            (the patched RTL)
   CHECK xcheck-netlist PASS unknown rae_slice 0/2015, rae_quad 0/10107    (the patched RTL's synthesis)
   CHECK targets PASS final: slvt_slice 5.6% slvt_quad 4.3% aspect 1.501 util_slice 53.7% util_quad 80.2% channel_slice 11.954um channel_quad 11.976um
   CHECK irsplit PASS VDD 1.86% VSS 1.57%
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.008 ns hold +0.018 ns
   CHECK clock-pins PASS worst u_slice3/clk_core 19.917 ps (at most 35) in func at SS, 0 of 48 over
   CHECK lef PASS rae_quad 416.352 x 195.21 um, notch 199.92 x 92.61 um, obstructions on 16 layers, pins tkn 93 dl 130 axi 98
   CHECK sdc PASS largest difference 0.436 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   CHECK views PASS worst difference 16.0 ps, 0 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 10 chains of rae_quad (verilator, 123 s)

The floorplan and bump checks passed too (exit status 0). The figures equal release 1.1's, because the changed paths have hundreds of picoseconds of slack and lie inside the top.

Each release's bench on the other's netlists (run 047)
-----------------------------------------------------

``make eco-cross-net`` runs sign-off's design and gatesim checks with one release's bench and the other release's netlists: ``files.synth`` and the netlist of ``files.odb`` are release 1.1's quad (``build/rae_quad``) or the changed quad (``build/rae_quad_eco``). A case passes only if gatesim fails at exactly the runs listed, on both netlists, and every start that fails (three random starts and all ones) holds the case's text in its first error; ``eco/rae_quad/expect_bench_fail.py --check gatesim`` judges it. Run 047 ran its three cases from a clone of 5acb823 on run 045's build, whose base quad is run 044's, at 4 jobs each, one after the other. Each passed.

.. list-table::
   :header-rows: 1

   * - case
     - netlists
     - runs that failed, on both netlists from all four starts
     - first error
     - gatesim time
   * - release 1.2's bench
     - release 1.1's quad
     - ``axi``, ``ro_writes``, ``timeout_saturation``
     - ``write of read-only 04 answers 0, not SLVERR``; ``ACQUIRE_TIMEOUTS reads 0, expected 65535``
     - 393 s
   * - release 1.1's bench as it is
     - the changed quad
     - ``axi``
     - ``write of 04 answers 2``
     - 156 s
   * - release 1.1's rules with the new runs
     - the changed quad
     - ``axi``, ``ro_writes``, ``timeout_saturation``
     - ``write of 04 answers 2``; ``ACQUIRE_TIMEOUTS reads 65535, expected 65536``
     - 370 s

Release 1.2's bench therefore fails on release 1.1's netlists at both changes. Release 1.1's bench as it is fails on the changed netlists at the first change only, since none of its runs takes the count past 0xFFFF; release 1.1's rules with the two new runs fail there at both. The judge was seen to fail on bad expectations against the first case's output: with ``answers 2`` expected of ``axi`` it reported the eight logs whose first error does not hold it, and with ``timeout_saturation`` left out of the list it reported that run's failure as unexpected on both netlists. Against run 045's sign-off output, where gatesim passed, it reported that gatesim did not fail.

Not done
--------

- Release 1.2 is not declared. It needs one uninterrupted ``make signoff`` from a fresh clone of the release-1.2 code, which now runs release 1.1's flow, ``make release-1-2``, both hand-offs, both sets of own checks and both scan shift simulations. Run 044 and run 045 together cover those steps, but run 045 ran on a copy of run 044's build from later commits, and its own checks ran as single targets.
- ``signoff run --release`` of the changed quad was not run.
- ``make eco-cross-net`` is not part of ``make signoff``; run 047 ran it on run 045's build, not on the build of a clean run of the release-1.2 code.
- The scripts that found the tapped nets' functions were not kept (plan, section ECOs and spare cells). ``make eco-taps`` lists each tapped net's driver and loads in release 1.1's netlist, without deriving the functions.


Record 016 gives the clean run of the release-1.2 code (run 046), the release runs of sign-off on its build (run 048) and the checks after it (run 049), which close the first two items and run ``make eco-cross-net`` on the clean run's build.
