005: repair at global routing, and the ECO stage
================================================

Route-stage crash at the top
----------------------------

The quad's route stage (commit 44768cf, on views of the routed slice) crashed twice at the same point, in the first setup repair after global routing:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -14.001 | -23334.5 | -41.7 | 38 | u_regs.acquire_timeouts\[15\]_reg/D
   Signal 11 received
   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   11# drt::FlexPA::updateDirtyInsts()
   14# est::EstimateParasitics::updateParasitics()
   15# rsz::Resizer::journalRestore()

The stage ran the detailed router's pin access ahead of global routing. Once that data exists, every move that the resizer tries and undoes marks its cells dirty, and the parasitic update recomputes their pin access, which crashed on the quad's database. A single thread crashed in the same place, and so did a repair outside the incremental global routing. Without the pin-access step the same database went through global routing, repair and into detailed routing: setup +2.6 ps and hold +15.0 ps on the global-routing estimate after 157 resizes, 12 buffers and 81 hold buffers. Detailed routing computes pin access itself, so nothing else changes. The slice's route is redone by this change.

ECO stage
---------

The slice's sign-off run on the routed database of commit 44768cf failed setup on two clock-gating checks alone:

.. code-block:: text

   Endpoint: u_release_table.g_slot[26].u_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
   -0.0032   slack (VIOLATED)
   fail setup/func/SS: -0.003156 ns, 2 of 7110 endpoints miss, by 0.004362 ns in all

The enable of a clock gate is due before the gate's own clock edge, which comes about 125 ps ahead of the registers that it feeds, and the resizer does not repair the gating checks that the timer infers on the gates' enables. The flow's final report showed the same -3.2 ps, so the miss was measured but not repaired. The electrical miss of the earlier run (one BUFx10 with 92 loads) was gone on this route.

The new ``eco`` stage (``flow/scripts/eco.tcl``) runs between routing and fill on the routed database. It extracts the parasitics, reads the constraints after them, and swaps the threshold flavour of every cell on each path with less than +5 ps of setup at SS (RVT to LVT, LVT to SLVT). A swap keeps the footprint and the pins, so the routing stands. The stage fails if hold gets worse than before and below zero. On the routed slice above:

.. list-table::
   :header-rows: 1

   * - routed slice, commit 44768cf
     - setup at SS
     - hold (worst corner)
   * - before the ECO
     - -3.2 ps
     - +4.4 ps
   * - after 14 swaps
     - +20.0 ps
     - +4.4 ps

Extraction and the router's patches
-----------------------------------

The first slice built with the ECO stage failed sign-off's routing check with about 12,000 markers (``Min_Area`` on M2 to M5 and ``Corner_Spacing``), spread over the whole block. The ECO session had written its database after extracting the parasitics, and extraction rewrites the routed wires: a DEF of the routed database holds 39,699 patch rectangles of the detailed router, the final DEF after that ECO 118. The stage now writes its swaps to ``eco_swaps.txt`` and a second session (``flow/scripts/eco_apply.tcl``) applies them to the routed database as the router left it. The final stage already wrote its database before extracting.

The same slice also failed the slew limit again on the 92-load net of the merge datapath (392 ps at SS, 418 ps at FF, against 320 ps), which had passed on the earlier route. At the global-routing estimate the net read about 300 ps. The route stage's design repair now keeps 20% margin on slew and capacitance, and inserted 6 buffers in 5 nets of the slice.

The slice signed off
--------------------

``make signoff`` at commit 79a00fe rebuilt the slice and the ECO swapped 11 cells (setup +0.2 ps before, +9.2 ps after, on the flow's extracted timing). The whole sign-off run of that slice, with ``--record``, failed only on the three pending rows of the earlier misses, under which nothing failed any more, so the rows were removed and its figures recorded in ``runs/signoff.csv``. Figures of that run (run 009):

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (commit 44768cf)
     - run 009 (commit 79a00fe)
   * - setup, func SS
     - -3.2 ps (two gating checks)
     - +9.2 ps
   * - hold, worst corner
     - +9.0 ps (SS)
     - +6.2 ps (SS)
   * - slew over 320 ps
     - none
     - none
   * - placed cells, cell area
     - 21,220, 3,075.5 um2
     - 21,214, 3,076.5 um2
   * - utilization of the core
     - 53.9%
     - 53.9%
   * - IR drop
     - 0.41%
     - 0.41% (2.9 mV)
   * - clock skew, latency, clock-pin slew
     - 61 ps, 303 ps, 25 ps
     - 61 ps, 303 ps, 27 ps
   * - power (typical, workload)
     - 25.5 mW
     - 25.5 mW, 21.2 mW of it in the macros (estimate)
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Timing through the macros rests on their typical-only views and is an estimate. The slice's die is 131.328 x 87.48 um (11,488.6 um2). At the requirements' utilization of 52% the routed cells and macros (5,885 um2) would need 11,318 um2 of core, so the present outline is the one to enter into the limits.

The quad's first sign-off run
-----------------------------

``make signoff`` was started in a fresh clone at commit 79a00fe. It rebuilt both levels from synthesis to GDS and signed off the slice (SIGNOFF PASS, 29 checks). Commits that changed only the pending list, ``runs/signoff.csv`` and the quad's bump array (``signoff/rae_quad.bumps.toml``) were pulled into the clone before its sign-off runs began; no stage input changed. The quad routed with 0 violations in about 70 minutes on 6 threads, and the ECO stage found nothing under +5 ps (setup +9.7 ps, hold +9.2 ps on the flow's extracted timing). Sign-off run 010 of the quad passed 25 checks and failed five:

.. code-block:: text

   FAIL  structure    23 constant outputs and 18 unread inputs not listed under [[allow]]
   FAIL  crossings    5534 crossings with no [[crossing]] entry
   FAIL  ir           drop/VDD: 13.236 % (at most 1.9), 92.7 mV at clkbuf_regs_2_clk_dl (202.662, 93.69)
                      drop/VSS: 6.5307 % (at most 1.9), 45.7 mV at u_token_vector.u_macro (182.444, 158.112)
   FAIL  gatesim      synth/test=workload: BENCH FAIL, ERROR 0.625 ns core 0: slice 0: wb_valid during core reset or clear
   FAIL  record       no rae_quad rows in runs/signoff.csv

The constant outputs and unread inputs are the AXI data's upper halves, the responses' low bit and the die-link flit's reserved bits, which the specification leaves constant; they are now allowed with their reasons, and a run of the structure check alone passes. The gate-level failure is the bench's: from a random start the slices' outputs hold any value until the power-up reset has passed the quad's reset synchronizer, and the bench judged them from the first edge. Its core-side monitors now start at the edge at which the reset acts. The quad's configuration listed no crossings; they are now entered by scheme with their reasons (synchronizers, resets, the AXI request and response held behind their toggles, the receive FIFO behind its Gray pointer, and the static ``cfg_quad_id``), and a run of the crossings check alone passes. The drop and the record stand as pending rows.

Of the project's own checks on this build, the four-state simulations of RTL and netlists, the targets (SLVT 5.4% in the slice and 4.0% at the top), the bump array and the scan shift simulations (2 chains of the slice, 10 of the quad) pass. The IR split fails with the top's drop. Flat timing of the whole quad, with both final netlists and each copy's parasitics, meets setup (+9 ps at SS) but fails hold by 64 ps at SS and 52 ps at FF on 10 paths from a slice's ``tok_epoch`` registers to the join's entries. There the slices' flops are clocked 385 ps after the clock port and the join's 583 ps, while the quad's own analysis on the slice's views passed hold by +21 ps at SS, so the two disagree by about 180 ps on the clock at the slices' pins. The cause was not found in this pass. The floorplan check fails on the finished slice because it counts the fill cells into the utilization (97%); it holds at placement.

RTL freeze
----------

The RTL is frozen at commit 31d49eb. Its last change, the acquire queue's read order and timeout (review row T1), came from the reference model's check of the quad's workload trace. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit and in a run record.

The quad's die is 416.352 x 195.21 um (81,276 um2), an L with the notch for the L2 crossbar switch. Sign-off counts 63.0% of the core rows used with the four slices; the targets check finds cells, register files and slices on 80.1% of the L's own area (the die less the notch). These outlines, and the slice's, are the ones to enter into the limits.
