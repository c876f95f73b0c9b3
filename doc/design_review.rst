Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Findings R1 to R11 come from that review and were fixed in the plan. A second review of the fixed plan, by the same method, gave S1 to S6. Their fixes changed the die link, the register clocking, the reset rules and the writeback numbers, and are part of the interface specification. No requirement was eased. T1 was found in the RTL when the Python reference model first judged the benches' port traces, T2 in the RTL of release 1.2 by a bench of the die link with flits corrupted, P1 in the first whole sign-off run of the quad, P2 in flat timing of the signed-off quad, and P3 when flat timing first judged the quad's port paths.

The last column names the test or run that covers each case. Slice and quad tests are runs of the slice and quad testbenches (``+test=NAME``), and the models are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A release of stream 2 is walking. The walker reads row 20, which holds a dirty line tagged 2, in cycle t, and a stream 5 notice to row 33 issues in t+1. Row 20 takes the write at t+2 and only walker reads were issued again, so the notice merged row 20's old word into row 33 or was lost.
     - serious
     - Whatever was issued in t+1 is cancelled and issued again, and a notice leaves its queue only when its read or forwarded row is taken.
     - slice ``test=r1``, ``model/slice_pipeline.m``
   * - R2
     - Three of the four conflict entries are full and ``wb_ready`` is low. Two stream 5 notices to lines 3 and 4 of row 7, both dirty under stream 2, issue back to back, and both find a free entry at issue because a conflict shows only in the second stage. The second one's stream 2 sectors were lost.
     - serious
     - A merge issues only while the free entries outnumber the merges in the second stage.
     - slice ``test=r2``, ``model/slice_pipeline.m``
   * - R3
     - A stream 2 notice takes line L, dirty under stream 1, and L's old sectors wait in the conflict queue under back-pressure. A stream 1 release then walked all 256 rows without a match and sent its token before L was written back.
     - serious
     - At the end of its walk a release notes the conflict queue's tail, and records its last writeback number only after every entry up to that tail has been issued.
     - slice ``test=r3``, ``model/release_acquire.m``
   * - R4
     - The token vector's power-up contents could count a quad as reached (a stale 0x0100 satisfies epochs 1 to 0x0100). After one quad's core reset with stream 2 at 0x9000, its zeroed join entries had reached 0x9001 by serial arithmetic, and the quad token left while slices were still writing back.
     - serious
     - Every join and vector entry has a valid flop that core reset clears. An invalid entry never counts as reached, and the join sends only when all four entries are valid.
     - quad ``test=core_reset``, ``test=resets``, ``model/release_acquire.m`` (valid bits only; the model has no epoch wrap)
   * - R5
     - Flit 40 fails its CRC. Every flit behind it drew its own negative acknowledgement and sent the transmitter back again, so under a backlog the link fell to one new flit per round trip.
     - serious
     - One negative acknowledgement for each gap and silent drops until the expected flit. The transmitter ignores a negative acknowledgement for a number that it is already replaying, and a dropped flit costs no credit.
     - quad ``test=dl_errors``, ``model/die_link.m``
   * - R6
     - A die-link reset at one end alone restarted its receiver while the partner's transmitter stood at 57, so every flit was dropped and replayed for ever. A flush of the receive FIFO also lost tokens that were acknowledged on receipt.
     - serious
     - After a reset of either end the ends exchange before any token is sent, and a token is acknowledged only after the core side has taken it.
     - quad ``test=dl_reset``, ``model/die_link.m``
   * - R7
     - A token for stream 3 is compared one cycle before an acquire of stream 3 is queued. The acquire's first read then meets the token's write on the same row and gets the old word, the token is in neither forwarding stage, and the acquire misses that quad until its timeout.
     - serious
     - Every read also takes forwarded fields from the write at its own edge.
     - quad ``test=r7``, ``model/token_vector.m``
   * - R8
     - Two stacked macros with their halos need 88 um of core height. A 1.5:1 core at 52% keeps that height only with at least about 3,230 um2 of cells, which the plan could not assure.
     - serious
     - The four macros stand in one row 42 um tall, and each half's datapath lies in its own channel.
     - first synthesis (outline), floorplan check
   * - R9
     - A die-link token spends up to about 1.8 core cycles in ``clk_dl`` stages and 2 to 3 in the synchronizer. With the crossbar register the grant came about 8.8 cycles after arrival, over the 8-cycle bound.
     - serious
     - Die-link tokens are held to the 8-cycle bound, and the synchronized receive FIFO head goes straight to the vector's read port.
     - quad ``test=workload`` (``grant_latency_cycles`` over many ``clk_dl`` phases)
   * - R10
     - The choice of write or read at t+2 waits for the 32-line OR of the tag matches. With two crossings of a macro column the estimate missed by about 40 ps in RVT at SS.
     - minor
     - The plan names the path, places the OR tree and the address multiplexer beside the macros' address pins, takes both candidate addresses from flops, and allows LVT or SLVT cells on it.
     - placed timing run of the slice at SS
   * - R11
     - A 10 um channel gives about 104 pin slots on M5, and AXI4-Lite with 32-bit data needs about 100 signals.
     - minor
     - The channel is 12 um wide, the pins use M3 and M5, and the address is 8 bits.
     - floorplan check, pin placement report
   * - S1
     - A second corrupted flit, either the negative acknowledgement or the replayed flit, leaves the receiver dropping silently and the transmitter waiting, and the die link stops.
     - serious
     - A replay timer sends again from the oldest unacknowledged token when no acknowledgement has advanced for 256 ``clk_dl`` cycles.
     - quad ``test=dl_errors``, ``model/die_link.m``
   * - S2
     - Acknowledgements of writebacks issued before a core reset arrive after it. Numbers restart at 0, so they retire new writebacks, and a new release completes before its own writebacks are acknowledged.
     - serious
     - The L2 never presents an acknowledgement of a writeback issued before a core reset once the reset has ended. The testbenches assert this at the port.
     - slice ``test=reset``, quad ``test=core_reset``
   * - S3
     - After one end's full reset its transmitter numbers tokens from 0 with an empty replay buffer, while the partner's receiver expects 57. An exchange of expected numbers cannot move the partner's receiver back, and every new token is dropped.
     - serious
     - The exchange carries the sender's oldest unacknowledged number, and the receiver adopts it as its expected number.
     - quad ``test=dl_reset``, ``model/die_link.m``
   * - S4
     - The exchange after a reset announced the free receive entries as credits while credits for flits still in flight were counted, so a transmitter could send more tokens than the receive FIFO holds.
     - serious
     - Credits are the window of 16 numbers after the latest acknowledgement, and no separate credit count exists.
     - quad ``test=dl_reset``, ``model/die_link.m``
   * - S5
     - With the stream enables and timeouts held in ``clk_axi``, a reset of that domain alone changed the values seen in ``clk_core``, and waiting acquires could be granted at once as on a disabled stream.
     - serious
     - The enables and timeouts are ``clk_core`` registers, changed only by a completed AXI write or a core reset.
     - quad ``test=axi_reset``
   * - S6
     - At one writeback a cycle with acknowledgements returned more than 64 cycles late, all 64 writeback numbers are outstanding and the slice falls below one line a cycle.
     - serious
     - 128 writeback numbers (``wb_id[6:0]``), which keep the full rate with acknowledgements up to 112 cycles late.
     - slice ``test=workload`` (``writeback_cycles_per_line``) and ``test=ackrate``
   * - M1
     - Model counterexample. The partner's core holds a token past the replay timer, the copy draws a negative acknowledgement that carries the new ``ack`` and is corrupted, and the receiver then never sends again. The token never retires and the window closes.
     - serious
     - A copy draws no negative acknowledgement but a repeat of ``ack``, and a side that has sent nothing for 256 ``clk_dl`` cycles sends an idle flit with its ``ack``.
     - ``model/die_link.m`` (case without the refresh fails), quad ``test=dl_errors``
   * - M2
     - Model counterexample. A link reset alone restarts the receiver at 0, its exchange request carries ``ack`` 0, and the partner retires token 255 that was never received.
     - serious
     - The ``ack`` of an exchange request is ignored.
     - ``model/die_link.m`` (case with the request's ``ack`` taken fails), quad ``test=dl_reset``
   * - M3
     - Model counterexample. Two resets of one end closer together than the round trip let the partner answer the first request after the second, and the receive FIFO overflows.
     - serious
     - A link reset lasts 40 ns, and the link's round trip must stay under it. The integration notes state the bound.
     - ``model/die_link.m`` (short-reset case fails)
   * - M4
     - Model counterexample. The die link sends epochs 1 and 2 again after an exchange, and the partner passes epoch 1 to its token network after epoch 2.
     - serious
     - A die-link token is passed on to ``tkn_out`` only when it changed its vector entry.
     - ``model/release_acquire.m`` (forward-all case fails), quad ``test=dl_reset``
   * - T1
     - Reference model check of the quad workload trace. Acquire 74 (stream 14, epoch 3824) was complete when it was accepted into entry 15, but the read sequencer always started the lowest pending entry, and the lower entries kept being granted and refilled. Entry 15 had no vector read for 67 cycles, its 64-cycle timeout fell due first, and it was granted with the timeout status. Four more acquires of the run went the same way.
     - serious
     - The read sequencer takes pending entries in turn from the one after the last read. A timeout waits for the entry's reads, so the status is judged on the vector. A granted entry drops the reads it has not started, which frees the read port for tokens.
     - quad ``test=workload``, ``make reference``
   * - T2
     - Die link with the partner corrupting 10% of this quad's flits. The partner has token n-1 and sends one negative acknowledgement naming n, this quad's next new number, which the transmitter takes in the cycle in which it reads n for its first sending. The transmitter took it as a jump to n, so n left twice and ``LINK_REPLAYS`` did not count the resend. The same jump at the replay timer's expiry put the timer replay off by 256 cycles, and during a timer replay it cut the replay short.
     - minor
     - A negative acknowledgement moves the send pointer only for a number already sent and not already being replayed from, and that is exactly what is counted and what restarts the timer. The die-link Murphi model had the same jump and now moves nothing too.
     - quad ``test=dl_nak_next_new``, the quad's sign-off fault ``dl_nak_next_new``, ``make model``
   * - P1
     - Sign-off's drop analysis of the routed quad (run 010), fed from the 40 um bump array with one point a bump. The rail of the row beside the slices' north edges lay on the edge of the slices' 1.08 um halo, where the top's M5 straps stopped, so that row was fed only from its ends and dropped 92.7 mV (13.2%) at the elbow. Elsewhere the 1.6 um M8 and M9 straps at 21.6 um left 20 to 40 mV against 13.3 mV.
     - serious
     - M8 and M9 straps at 6.4 um, M5 and M6 straps of their own over the register files, a 0.27 um halo on the slices' grid, and each bump a 16 um pad over the straps of its net.
     - quad sign-off ``ir``, ``make check-irsplit``
   * - P2
     - Flat timing of the quad with joined parasitics. The top's tree drives ``u_slice2/clk_core`` from a leaf buffer 128 um away, with a 198 ps edge at SS. The slice's own tree then runs 35 ps later than its timing view says, because the view's clock arcs do not depend on the edge, and the path from ``u_slice2/tok_valid_reg`` to ``u_join.dirty[14]_reg`` misses setup by 0.5 ps while the quad's own analysis gives it more than 30 ps.
     - serious
     - Each slice's clock pin has a ``BUFx12`` of its own beside it, on the leaf net that drove the pin, and the slice's views are written for a 35 ps edge at ``clk_core``. ``make check-clock-pins`` holds every slice's pin to that edge. In run 016 the pins saw 20 to 24 ps at SS, and the token paths out of the slices had +75 to +150 ps in flat timing.
     - ``make check-clock-pins``, ``make check-flat-timing``
   * - P3
     - Flat timing with the quad's port budgets (run 016). Every path from a quad input into a slice reads about 40 ps worse flat than in the quad's own analysis (41.5 ps in run 018), because OpenSTA's model writer ignores derates, so the slice's setup and hold arcs lack 5% of its inner clock and data paths: on ``sl2_rel_valid`` in run 016, 26 ps of late derate on the 520 ps inside the slice and 12.6 ps of early derate on the slice's 252 ps clock tree. The builder clocks the slices' registers 60 to 100 ps ahead of the top's mean at SS, and the port budgets count from the top's mean. ``sl2_rel_valid`` into ``u_slice2`` misses setup by 43.6 ps flat.
     - serious
     - Open. The hold arcs take 25 ps of uncertainty at each slice's clock pin. The clock stage puts ``BUFx4`` delay buffers in front of each pin buffer until the slices' registers lie within a window below the top's mean, and runs hold repair twice. With a 30 ps window (run 018, routed) flat timing missed one port path into ``u_slice2`` by 0.8 ps (``sl2_wn_valid``), and every other part of flat timing passed. That path carries a 102 ps hold buffer that the top's repair put between the port and its input buffer against the slice's view and the pin's 25 ps hold uncertainty, and a later slice clock only makes that pad grow. On run 019's layout (commit 45e69a1, the same 30 ps window, a new placement) flat timing passes: port paths +5 ps setup and +13 ps hold, between registers +16 ps and +9 ps. Commit d672e92 narrows the window to 10 ps; its clock stage is run 020. The next step is for the slice to pad its own short paths: its constraints would take the L2 inputs up to 50 ps before its mean clock (``-min -50``), so that the top needs no hold buffer on a port path into a slice (run 021 started this, and did not reach flat timing).
     - ``make check-flat-timing``
