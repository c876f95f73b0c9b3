017: the die link's negative acknowledgement of the next new number, and the quad laid out from its RTL
=======================================================================================================

The transmitter of the die link took a negative acknowledgement that names its next new number as a jump of the send pointer. The interface specification says that such an acknowledgement moves nothing and is not counted as a replay. This record gives the mend, the bench run that shows it, and run 050, which laid the quad out again from RTL that carries the mend and release 1.2's register changes, with the release runs of sign-off on its build (run 051).

Cause and mend
--------------

In ``rae_dl_tx`` the jump was taken for any acknowledgement inside the numbers sent and their end, but only a jump to a number already sent was counted. Three cases follow, all on release 1.1 and release 1.2 alike:

- A negative acknowledgement of number n reaches the transmitter in the cycle in which it reads n for its first sending. n leaves, the jump sends it again, and ``LINK_REPLAYS`` does not count the resend.
- One that arrives when the replay timer reaches 255 masks that cycle's timer replay, and the 8-bit timer wraps, so the next timer replay comes 512 cycles after the previous one.
- One that arrives during a timer replay ends the replay, and the numbers not yet sent again are skipped.

No token is lost, because a partner that names the next new number holds every earlier one. Commit 0604cc8 takes the jump only for a number already sent and not already being replayed from, which is exactly what is counted and what restarts the timer. The bench's partner model had the same early end in its own transmitter, and the die-link Murphi model moved its pointer on such an acknowledgement. Both now move nothing, and ``make model`` gave every case its expected result (states in the models' notes). The same commit applies release 1.2's patches of ``eco/rae_quad/`` to ``rtl/``, ``tb/`` and ``model/``.

The bench run ``dl_nak_next_new`` shuts the quad's window with the partner's receive FIFO full. It opens the window by one number 24 times, each with a negative acknowledgement of the partner's expected number 0 to 7 cycles behind the acknowledgement, and compares ``LINK_REPLAYS`` with the resends seen on ``dl_tx_flit``. It then sweeps such an acknowledgement over 29 timer periods, from 236 to 264 cycles after the previous timer replay, with one more inside every fourth replay. Each gap between timer replays must be 254 to 258 cycles, and each replay must run from the oldest number to the highest number sent. The run takes about 1.1 s.

.. list-table::
   :header-rows: 1

   * - transmitter
     - ``dl_nak_next_new``
     - first lines
   * - before 0604cc8
     - BENCH FAIL after 20 errors (the other ten runs pass)
     - ``LINK_REPLAYS reads 4, expected 5``; ``timer replay ended at 35, short of the highest number sent 42``; ``timer replay 512 cycles after the previous one, negative acknowledgement of the next new number 250 cycles after it``
   * - 0604cc8 and later
     - BENCH PASS
     -

With ``+seed`` 1 to 40 the earlier transmitter failed every time. The fault ``dl_nak_next_new`` of ``signoff/rae_quad.toml`` plants the earlier transmitter (``tests/cases/faults/dl_nak_next_new.patch``), and sign-off's faults check caught it in run 050 at this run. The faults ``slverr_removed`` and ``saturation_removed`` plant release 1.1's register behaviours and were caught by ``ro_writes`` and ``timeout_saturation``.

Mutants
-------

The first mutant check of the new sources left survivors 12, 18, 23, 24 (of 30) and 90, 99, 101 (of 20 in control logic), which passes the bars. Survivor 101 held ``replay_active`` at 0 in the changed code. Commit b4a5646 adds checks, from the interface specification, that catch four of them:

.. list-table::
   :header-rows: 1

   * - survivor
     - check
     - failure under the mutant
   * - 101, ``replay_active`` held at 0
     - ``dl_nak_next_new``: a second negative acknowledgement of the number that a running replay started from, after an exchange and during a replay, moves nothing
     - ``2 restarts and 2 replays for two negative acknowledgements of 46, expected 1``
   * - 23, a stage of the link's core-live synchronizer inverted
     - every run: the first exchange request after each reset at the edges that the specification gives
     - ``first exchange request at the clk_dl edge 6 after rst_dl_n, expected 8 or 9``
   * - 99, ``wbk_ready`` not held during the clear
     - every run: each slice ready held to the clear on its own
     - ``slice 3: ready 001 (wn, rel, wbk) 2 cycles after core reset, before its arrays can be cleared``
   * - 24, an array address bit stuck at 1
     - ``workload``: rows that differ in one address bit under two streams, released, after the random traffic
     - ``slice 1: line 14a4 sector 0 written back for stream 13 more often than it was set``

Survivors 18, 12 and 90 remain. 18 clocks one join entry from an inverted clock, so that it loads the same stable epoch half a cycle early, which nothing at the ports can tell from what the specification allows. 12 and 90 stick one bit of the writeback tracker's find-first tree, for numbers 22 and 23 of one slice and 102 and 103 of another. Each shows only as a late token when such a number stays the oldest unacknowledged past the end of a walk, which no short run reaches.

The bench's run time with all eleven runs was 41 to 52 s with the machine loaded (51.8 s in run 050's sign-off), against the 40 s that sign-off asks for, most of it in ``timeout_saturation``. With ``+seed`` other than the default, the workload run fails in 15 of 48 seeds on a timeout grant offered 9 to 35 cycles after every quad reached the acquire, on the bench before these checks as well. Sign-off runs the default seed. The cause was not traced.

The first exchange request
--------------------------

The interface specification now gives the edge of the first exchange request after each reset. A probe in a scratch copy of the bench, not committed, timed 32 link resets and 31 core resets over all runs of commit 0604cc8: after ``rst_dl_n`` the request left at the eighth (26) or ninth (6) ``clk_dl`` edge after the one that first sampled it high, and after ``rst_core_n`` at the sixth (8), seventh (13) or eighth (10) edge after the first one that followed the rise, by the phase of the two clocks. The window in which an exchange is ignored was read from ``rae_dl_tx`` and ``rae_dl_rx`` and was not probed. The bench now checks both edges in every run.

The quad laid out from its RTL (run 050)
----------------------------------------

The mend changes the quad's RTL, so the quad needed either a metal-only change of release 1.2's routed quad or a new layout. It was laid out again, once, from RTL that also carries release 1.2's register changes, so that no patch or metal-only change stands between the sources and the layout. The constraints, the flow and the slice are unchanged.

Run 050 started from a fresh clone of 8da41aa (release 1.2's code) into an empty build folder, on a newly installed machine, at 02:23 UTC, and built the slice to GDS with its views by 03:55 (1 h 32 min). Its ECO stage stopped once on DRT-1231 at ``slot_epoch[197]_reg/SE`` and routed again, as in every clean run, and read setup +18.2 ps at SS and hold +12.1 ps at FF, run 042's figures. The clone then moved to b4a5646, whose slice stage inputs are the same, and built the quad to GDS from 03:55 to 04:30 (35 min) beside the slice's sign-off:

- Synthesis gave 18,950 cells (19,019 in release 1.1), and the spares stage placed 29 groups, 290 cells, 1.49% of 19,455 standard cells, every register within 25.9 um.
- The route stage's incremental repair passed, so the quad routed on its first path, with 12 buffers on long nets in three rounds and 0 router violations. GRT-0228 did not occur.
- The ECO stage made no swap. Its extraction read setup +19.9 ps at SS and hold -6.7 ps at SS and -11.1 ps at FF before the repair. It put 22 fallback hold buffers in front of endpoints that ``repair_timing`` left, 6 of them with a ``BUFx4`` after them at ``rel_stream`` pins of the slices, whose edges would have been 156.9 to 202.1 ps. It routed 218 nets again with 0 violations and read setup +19.8 ps at SS and hold +12.2 ps at SS and +12.0 ps at FF.

``signoff run signoff/rae_quad.toml --record`` at b4a5646 then gave SIGNOFF PASS with 29 checks (04:30 to 04:56), and commit 832fe46 took its figures into ``runs/signoff.csv``. The clone moved to 832fe46, whose stage inputs are those of b4a5646, and ran ``make signoff`` from 04:58 to 06:18 (exit status 2, from the view check below). Make reran no flow stage. Run 050 is therefore not a clean run of one commit, but every stage of both levels was made once, from an empty folder, by the inputs of 832fe46.

.. code-block:: text

   run 050, make signoff of 832fe46 (make_signoff.log)
   SIGNOFF PASS rae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   CHECK xcheck PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK xcheck-netlist PASS unknown rae_slice 0/2015, rae_quad 0/10107
   CHECK targets PASS final: slvt_slice 5.6% slvt_quad 3.6% aspect 1.501 util_slice 53.7% util_quad 80.2% channel_slice 11.954um channel_quad 11.976um
   CHECK irsplit PASS VDD 1.86% VSS 1.57%
   CHECK flat-timing PASS setup +0.027 ns hold +0.012 ns ports setup +0.016 ns hold +0.012 ns
   CHECK clock-pins PASS worst u_slice3/clk_core 19.917 ps (at most 35) in func at SS, 0 of 48 over
   CHECK lef PASS rae_quad 416.352 x 195.21 um, notch 199.92 x 92.61 um, obstructions on 16 layers, pins tkn 93 dl 130 axi 98
   CHECK sdc PASS largest difference 0.436 ps (limit 1.0 ps, and on a port path its clock's reference offset more)
   view_check:   SS     setup  u_slice2         into sl2_wn_sectors[0] > u_slice2/wn_sectors[0] > u_slice2/u_release_table.work[0][50]_re      20.9      27.7    +6.8  MISS
   CHECK views FAIL worst difference 16.0 ps, 1 more optimistic than the analysis by over 5 ps
   scan_shift: PASS: 2 chains of rae_slice (verilator, 37 s)
   scan_shift: PASS: 10 chains of rae_quad (verilator, 118 s)

The floorplan and bump checks passed with exit status 0.

The slice's sign-off figures equal run 042's, all 19 recorded ones among them. The quad's sign-off compared 17 figures with ``runs/signoff.csv`` and ran the three faults (3 of 3 caught), gatesim with the new run on the routed netlist (22 of 22), and the mutants (28 of 30 and 19 of 20).

.. list-table::
   :header-rows: 1

   * - quad figure
     - release 1.1 and 1.2 (runs 042 and 046)
     - run 050
   * - setup at SS, func
     - +12.4 ps
     - +20.1 ps
   * - hold at SS, TT, FF
     - +15.5, +13.6, +12.0 ps
     - +12.0, +13.3, +12.3 ps
   * - flat timing, setup and hold between registers, on the port paths into the slices
     - +27 and +12 ps, +8 and +18 ps
     - +27 and +12 ps, +16 and +12 ps
   * - clock skew, latency, worst clock-pin transition
     - 79 ps, 567 ps, 36 ps
     - 92 ps, 565 ps, 30 ps
   * - synthesized cells, placed cells
     - 19,019 (18,976 patched), 23,997
     - 18,950, 24,047
   * - cell area, wire length
     - 3,857.0 um2, 141,918 um
     - 3,859.5 um2, 141,547 um
   * - static IR drop, VDD and VSS in the top, with the slice
     - 1.45% and 1.17%, 1.86% and 1.57%
     - 1.45% and 1.17%, 1.86% and 1.57%
   * - SLVT share of the top's cells
     - 4.3%
     - 3.6%
   * - power at TT, workload
     - 120.2 mW
     - 120.0 mW
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - the bench's run time, all runs
     - 34 to 56 s
     - 41 to 52 s, with the machine loaded

The view check's miss
---------------------

``make check-views`` holds the quad's analysis through the slices' views to flat timing, and fails where the views read more than 5 ps optimistic. In run 050 one group misses: setup into ``u_slice2`` at SS reads +27.7 ps through the view and +20.9 ps flat, on the path from ``sl2_wn_sectors[0]``. In flat timing that path passes two of the top's hold buffers (``HB1xp67``, about 30 ps each) and then, inside the slice, stages with 158 ps and 124 ps edges (a ``NAND3x1`` and an ``AND2x2`` that drives a buffered net of 20 fF) before ``u_release_table.work[0][50]_reg/D``. The view's setup arc at ``wn_sectors[0]`` is one number, taken with a sharp edge, and the 5 ps of setup uncertainty that the quad adds at the slices' clock pins covers slow first stages only up to that amount. In run 042 the same group read 4.5 ps optimistic, within the limit. It is the view limit that the README lists, met on a path that release 1.1's layout did not stress.

The path has +20.9 ps in flat timing, and the quad's own views, which the chip reads, stay within 5 ps at every port group. The miss stands in ``signoff/pending`` under ``check-views``. Mending it needs a larger setup adder at the slices' pins in the quad's constraints, or a change of the layout around that input, and neither changed with the die link's mend.

.. list-table::
   :header-rows: 1

   * - setup into ``u_slice2`` at SS
     - flat timing
     - through the slice's view
     - difference
   * - run 042 (release 1.1), ``sl2_wn_valid``
     - +7.9 ps
     - +12.4 ps
     - +4.5 ps
   * - run 050, ``sl2_wn_sectors[0]``
     - +20.9 ps
     - +27.7 ps
     - +6.8 ps, over the 5 ps allowed

The release runs of sign-off (run 051)
--------------------------------------

``signoff run --release`` ran on run 050's build from a second clone of 832fe46 beside the locked limits, each level with its own output folder at 4 jobs: the slice from 05:01 to 05:21, beside ``make signoff``'s slice sign-off, and the quad from 05:30 to 06:18, beside the end of ``make signoff``.

.. code-block:: text

   run 051, signoff run --release
   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rae_quad: 31 passed; not applicable: frozen, antenna, rebuilt

The slice's ``--release`` ran again from the same clone moved to 9117119, which lists the view check's miss in ``signoff/pending`` under the project's own key, from 06:21 to 06:45, and passed with 29 checks. Sign-off does not judge the project's own rows.

CI
--

CI passed 9 of 9 steps on 438cef7 (1,787 s), 832fe46 (1,610 s) and 9117119 (1,936 s), each in a fresh clone with an empty HOME and beside other runs, so over the 20 minutes it aims at.

Not done
--------

- No clean run of one commit from an empty folder: run 050's stages were made at 8da41aa and b4a5646, whose stage inputs equal those of 832fe46.
- The view check's miss is not mended (above).
- The window in which an exchange is ignored after a reset was read from the RTL, not probed.
- Survivors 12, 18 and 90 of the quad's mutants have no test, and the workload run's failures with other seeds were not traced.
- Release 1.2's targets that ran after its ``make signoff`` (``make check-scan-same``, ``make eco-cross-net``, ``make eco-taps``) do not apply to this layout and were not run.
