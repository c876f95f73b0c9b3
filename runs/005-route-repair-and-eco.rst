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
