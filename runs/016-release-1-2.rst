016: release 1.2
================

Release 1.2 is release 1.1's routed quad with the metal-only change of record 015, beside release 1.1's slice. This record gives the clean run of its code, the release runs of sign-off and the checks that ran on that run's build afterwards.

The clean run (run 046)
-----------------------

Run 046 was ``make signoff`` from a fresh clone of dddf3b5 into an empty build folder, from 13:55:41 to 17:32:09 UTC (3 h 36 min), exit status 0. Run 047 and a CI run of 8a514fc ran beside its first hour, each at a fixed thread count. dddf3b5 is the last commit before it; its code is that of 5f12195, on which CI passed. The run built release 1.1's slice and quad, applied the change with ``make release-1-2``, wrote both hand-offs, ran every own check on both trees and the three scan shift simulations.

- The slice's ECO stage stopped once on DRT-1231 and routed again, and the quad's route stage took its second path on GRT-0228, as in runs 042 and 044.
- The slice and the base quad gave SIGNOFF PASS with 28 and 29 checks. Every figure that ``runs/signoff.csv`` records for them, 17 at the slice and 15 at the quad, equals run 042's to the file's six digits. Every figure of the slice's report equals run 044's but the RTL simulation time.
- The metal-only stage printed the same lines as run 045: 105 edits, 19 spares, 45 nets routed again, 0 violations, the same 9 other nets moved by the final pass, and the same slack before and after. Its report equals run 045's line for line (``runs/excerpts/rae_quad_eco_run045_metal_eco_report.txt``), and its netlist equals run 045's byte for byte. ``make check-base-layers`` found the 18 layers under M1 equal to release 1.1's (34,719,729 shapes).
- The changed quad's sign-off gave SIGNOFF PASS with 31 checks, record among them (17 of 17 items within 2% of ``runs/signoff.csv``). Every one of its 106 figures equals those of run 045's ``--record`` run but the RTL simulation time, 35.2 s against 56.7 s with the machine loaded.

.. code-block:: text

   run 046, make signoff (make_signoff.log)
   SIGNOFF PASS rae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK base_layers PASS 18 base layers of rae_quad equal, 34719729 shapes
   SIGNOFF PASS rae_quad_eco: 31 passed; not applicable: lock, antenna, rebuilt

The lock is not applicable there because the clone has no locked limits beside it; the release run below compares them.

The own checks printed the same lines on build/ (release 1.1's slice and quad) and on build/release_1_2 (the changed quad with release 1.1's slice), and the floorplan and bump checks passed on both with exit status 0:

.. code-block:: text

   run 046, make checks and make release-checks (each line printed once for each tree)
   CHECK xcheck PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK xcheck-netlist PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK targets PASS final: slvt_slice 5.6% slvt_quad 4.3% aspect 1.501 util_slice 53.7% util_quad 80.2% channel_slice 11.954um channel_quad 11.976um
   CHECK irsplit PASS VDD 1.86% VSS 1.57%
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.008 ns hold +0.018 ns
   CHECK clock-pins PASS worst u_slice3/clk_core 19.917 ps (at most 35) in func at SS, 0 of 48 over
   CHECK lef PASS rae_quad 416.352 x 195.21 um, notch 199.92 x 92.61 um, obstructions on 16 layers, pins tkn 93 dl 130 axi 98
   CHECK sdc PASS largest difference 0.436 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   CHECK views PASS worst difference 16.0 ps, 0 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 2 chains of rae_slice (verilator, 20 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 70 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 66 s)        (build/release_1_2, the changed quad)

The release tree's four-state simulation reads the patched RTL and its synthesis (``XCHECK_ROOT``).

The release runs of sign-off (run 048)
--------------------------------------

``signoff run --release`` ran on run 046's build from second clones of dddf3b5, each with its own output folder at 4 jobs:

- the changed quad from a clone in the build's cache folder, 16:12 to 16:49, beside the tail of run 046: SIGNOFF PASS, 31 checks, with the lock not applicable there;
- the changed quad again from a clone beside the locked limits, 17:03 to 17:39: SIGNOFF PASS, 32 checks, lock among them;
- the slice and the base quad from the same clone, side by side from 17:40: SIGNOFF PASS with 29 checks at the slice (to 17:56) and 30 at the quad (to 18:07), the lock among them.

.. code-block:: text

   run 048, signoff run signoff/rae_quad_eco.toml --release (the clone beside the locked limits)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  gatesim      20 of 20 items passed, 1021 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 83 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rae_quad_eco: 32 passed; not applicable: antenna, rebuilt

   run 048, signoff run signoff/rae_slice.toml --release and signoff/rae_quad.toml --release
   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks on run 046's build after the run (run 049)
-------------------------------------------------

From a clone of 91ff674 on run 046's build, after ``make signoff`` had ended its sign-off of the changed quad:

- ``make check-scan-same`` (``tests/checks/scan_same.py``) traced the cones of 14,415 scan sinks in both routed quads, the ``SI``, ``SE`` and ``CLK`` pins of 4,795 scan flip-flops, 20 scan and clock pins of the slices and register files and the 10 scan outputs, and found them the same: ``CHECK scan-same PASS``, with 9,033 cells on the cones. The chains of the changed quad are therefore release 1.1's, cell for cell. ``make check-scan-same-bad`` failed the check on each of six planted faults, on release 1.1's routed quad of run 044 (in run 045's build) as on the small netlist that CI uses.
- ``make eco-cross-net`` passed its three cases with the lines of run 047 (record 015): gatesim of release 1.2's bench on release 1.1's netlists failed ``axi``, ``ro_writes`` and ``timeout_saturation`` (280 s), release 1.1's bench on the changed netlists failed ``axi`` (128 s), and release 1.1's rules with the new runs failed all three there (304 s), each on both netlists from all four starts.
- ``make eco-taps`` listed the 21 nets of release 1.1's quad that the change taps and the 2 pins that it disconnects, each with its driver and loads (``runs/excerpts/rae_quad_eco_run046_taps.txt``), with the lines of run 045's build.
- ``make picture LEVEL=rae_quad_eco STAGE=final`` drew ``doc/images/rae_quad_eco_final.png`` with the change's 21 cells in green (commit a942d8d).

CI and the release
------------------

CI passed 14 of 14 steps in 1,194 s on 1b21933, in a fresh clone with an empty HOME, and 14 of 14 in 1,446 s on 8a514fc beside run 046. The release commit of 1.2, 07be87e, differs from 1b21933 in documents only. Release 1.2 is declared at it, with run 046's figures; the commits after it change documents only.

Not done
--------

- ``make check-scan-same``, ``make eco-cross-net`` and ``make eco-taps`` are not part of ``make signoff``; they ran after it on its build.
- The quad's bench runs took 35.2 s together in run 046's sign-off of the changed quad and 33.8 s in run 048's, beside one other sign-off run each, and 45 to 56 s in run 045 with more of the machine loaded (record 015), against the 40 s that sign-off asks for; under load they pass that mark.
