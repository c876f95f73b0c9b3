Carrara-RAE design plan
=======================

Carrara-RAE is the release-acquire ordering engine of one L2 quad in a two-die GPU. Each of the quad's four L2 slices has a slice engine ``rae_slice``, which keeps the dirty sectors of its 8,192 lines and the stream that wrote them. On a release the slice engine writes back every dirty line of the releasing stream, counts the acknowledgements and then returns a completion token with the release's epoch. The quad top ``rae_quad`` joins the four slices' tokens into quad tokens, keeps the latest epoch of every stream from each of the chip's 16 quads in its token vector, and grants an acquire once every quad has reached the acquire's epoch. Quad tokens reach the other quads of the die over the token network and the partner quad on the other die over a 64-bit die link. An AXI4-Lite slave sets the stream enables and timeouts.

The target is ASAP7 at 800 MHz in the slow corner (SS, 0.63 V, 100 C), with hold also closed in the fast corner (FF, 0.77 V, 0 C). What is seen at the ports and registers is specified in the interface specification, which the testbenches and the reference model follow.

Levels and instances
--------------------

The slice engine is hardened once and placed four times. The top reads it as a hard block through its LEF and Liberty views and never flattens it. The requirements estimate 28,000 cells for each slice engine and 18,000 for the top's own logic, about 130,000 placed cells in all. Measured in run 056 (commit 8e29f55), the levels hold 109,667 placed cells, 1,410 of them spares, and 18 macros; release 1.0 (run 028, commit 7d803aa) held 108,743.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells estimated
     - cells synthesized
     - cells placed
     - macros
   * - ``rae_slice``
     - ``u_slice0`` to ``u_slice3`` in ``rae_quad``
     - 28,000 each
     - 18,745 each (runs 042 and 056)
     - 21,458 each (runs 042 and 056)
     - 4 x ``fakeram_256x64`` each
   * - ``rae_quad``
     - top
     - 18,000 of its own
     - 18,950 (run 056)
     - 23,835 (run 056)
     - 1 x ``fakeregfile_64x64``, 1 x ``fakeregfile_128x64``
   * - both
     -
     - 130,000
     - 93,930
     - 109,667
     - 18

Placed cells are the standard cells of the routed layout, with the clock tree, hold and repair buffers and without taps and fill. The slice engine is synthesized at ``RELEASE_SLOTS`` 32, the top of its allowed range of 8 to 32, and run 001 gave 9,683, 12,765 and 18,749 cells at 8, 16 and 32 slots (the four macros included). No value in the range reaches the estimate. The logic is what the function needs, so no logic was added to make up the difference and no function was cut. The top's own logic synthesizes to 18,950 cells, 5% over its estimate. Sign-off's size check counts logic cells without buffers and ties, 17,273 for the slice and 17,677 for the top in run 056, 86,769 with the four slices. The placed cells include the spare cells, 280 in each slice and 290 in the top. Release 1.0 (run 028) placed 21,214 cells in each slice and 23,887 in the top, without spares.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk_core``
     - 1.250 ns
     - main clock of both levels
   * - ``clk_axi``
     - 2.500 ns
     - ``clk_core`` divided by 2 outside the block, rising edges aligned with ``clk_core``, constrained as a clock generated from ``clk_core`` at its own port
   * - ``clk_dl``
     - 1.111 ns
     - asynchronous to both

Every transfer between ``clk_axi`` and ``clk_core`` passes a request and acknowledge handshake through two-stage synchronizers. The design therefore does not depend on the divider's phase. The uncertainty is 38 ps for setup and 8 ps for hold on every clock. Timing uses a 5% on-chip variation derate, early and late, on cells and nets, and 10% on the macros, whose views are typical only.

Each slice's ``clk_core`` pin is driven by a ``BUFx12`` of its own, placed beside the pin. The slice's timing views write their hold arcs for a transition of 35 ps at that pin (``clock_pin_transition`` in ``flow/levels/rae_slice.tcl``), the slowest that the quad may deliver, since a slower edge there delays the slice's own tree; their setup and clock-to-output arcs are tables over the edge (below). Every slice's pin must stay at or below that transition at SS, TT and FF in both modes, which ``make check-clock-pins`` measures on the routed quad. The tree builder balances the slices' pins against the top's registers with the inner insertion delay from the slice's view, and the clock stage puts each pin buffer on the leaf net that drove the pin, so the tree above keeps the builder's balance. The builder still clocks the slices' registers 60 to 100 ps ahead of the top's mean at SS (run 016, flat timing), while the quad's port budgets count from the top's mean and the slice's own budgets allow 30 ps between the two. The clock stage therefore puts ``BUFx4`` delay buffers in front of each pin buffer, beside it, until the pin's arrival plus the slice's mean inner insertion delay (the mean of the slow view's ``min_clock_tree_path`` and ``max_clock_tree_path``) lies within 30 ps of the top's mean register arrival, on placement parasitics at SS. A second hold repair pass follows, since the first stops with a few input paths into the acquire queue still short (run 018).

The routed levels' timing views carry the sign-off's on-chip variation in their check arcs. OpenSTA's model writer ignores derates, so ``flow/scripts/ocv_views.tcl`` writes each view twice in its corner's session. The first model comes from the kit's libraries and the extracted parasitics. The second comes from copies that hold the derates (``flow/kit/ocv.py``), which are the kit's delay tables scaled by 1.05 and 0.95 (the macros by 1.10 and 0.90) read as ``-max`` and ``-min`` libraries, the SPEF with its resistances scaled the same way, and each slice inside the quad read through a copy of its view with the delay arcs scaled as the quad derates them. ``flow/scripts/view_merge.py`` keeps the second model's setup and hold arcs (late data and early clock, early data and late clock) and the first model's clock-to-output arcs, which the parent derates with its own derate, and it writes a header that states what the view leaves out.

The model writer takes its arcs at the edges that the session sets on the ports: its check arcs are scalars, and its clock-to-output arcs are tables over the load alone. A setup arc grows by up to 0.4 ps for each ps of a slower edge at its data pin and shrinks by about 0.25 ps for each ps of a slower edge at its clock pin, and a clock-to-output arc grows by about 0.2 ps for each ps of a slower clock edge (SS), so one value cannot serve the edges that a parent delivers. ``ocv_views.tcl`` therefore writes the second model again at each point of a grid of edges, 0, 20, 40, 80 and 160 ps at the data inputs and 0, 20 and 40 ps at the clock inputs, and the first model again at each of those clock edges. ``view_merge.py`` makes each setup arc a table over the two edges (``constrained_pin_transition`` and ``related_pin_transition``) and each clock-to-output arc a table over the clock edge and the load (``input_net_transition`` and ``total_output_net_capacitance``), which the parent looks up at the edges that it delivers. The hold arcs stay the scalars written at the level's own edges: at the slice a sharp data edge and the 35 ps clock edge, which bound them, since a slower data edge or a sharper clock edge only lowers the hold requirement. The quad's views are written with sharp edges at its clock inputs, so a chip that delivers a slower clock edge adds about 0.25 ps of hold for each ps (the header says so).

One part stays out of such a view, and the parent adds it as the header prescribes. A clock-to-output arc holds the latest path to its output, while the earliest path can be 15 to 25 ps shorter, so the parent derates the view's early delays by 0.90 in place of 0.95. The slices' clock pins take the clock's own uncertainty, 38 ps for setup and 8 ps for hold. ``make check-views`` holds each view with this addition to flat timing across every slice's edge and at every slice input, and the quad's hand-off view to the quad's own analysis at each port group. A view that reads more than 5 ps optimistic fails the check. A pessimistic difference is printed, and the run record names its cause. Flat timing stays the judge of the paths across the slices' edges.

The quad's tree is built without the builder's non-default rule on its root nets (``clock_ndr none`` in ``flow/levels/rae_quad.tcl``). With double spacing, the acquire queue's gated-clock roots and the replay buffer's register file with its own M6 straps left M6 and via violations that detailed routing did not remove (runs 023 and 026). Without it the quad routed clean in 17 iterations (run 028); the builder's wire model does not read the rule, so the tree and its arrivals are the same. The slice keeps the builder's default.

Resets
------

Each clock domain has its own active-low reset port (``rst_core_n``, ``rst_axi_n``, ``rst_dl_n``), and each port enters a two-stage reset synchronizer ``rae_reset_sync`` of its own domain. Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. The slices take the top's synchronized core reset as the synchronous input ``rst_n``.

Each reset must be held low for at least 40 ns with every clock running, which is 32 ``clk_core``, 16 ``clk_axi`` and 36 ``clk_dl`` cycles. That covers the synchronizer of each domain, the handshakes between domains and the longest pipeline that a reset must clear. No port accepts a transfer while the logic behind it is in reset. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - The slices reset and then write zero to all 256 rows of their arrays, which takes at most 300 cycles with every slice ready low. The join and vector valid bits, the acquire queue (without grants), the stream enables and timeouts, ``ACQUIRE_TIMEOUTS``, the replay buffer and the receive FIFO are cleared. The link domain is reset with it. Both die-link ends then exchange again, and this end numbers its tokens from 0.
   * - ``rst_dl_n``
     - The link's transmitter, receiver, receive FIFO and counters are cleared. Tokens in the replay buffer that are not acknowledged are kept and sent again after the exchange. No core state changes.
   * - ``rst_axi_n``
     - The AXI4-Lite slave is cleared and a transaction in progress ends without a response. The stream enables and timeouts are ``clk_core`` registers and keep their values, and no acquire's outcome changes.

Writeback numbers start again from 0 after every core reset. The L2 must therefore never present, once the reset has ended, an acknowledgement of a writeback issued before it. The exact behaviour at the ports during and after each reset is given in the interface specification, section Resets.

Modes and scan
--------------

There are two modes. In ``func`` the clocks run at their periods and ``scan_en`` is 0. In ``shift`` every clock port carries a 100 MHz test clock, ``scan_en`` is 1 and the chains shift. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - domain
     - contents
   * - ``rae_slice``
     - 0, 1
     - ``clk_core``
     - the slice's flops, in two chains of equal length
   * - ``rae_quad``
     - 0 to 7
     - ``clk_core``
     - chain ``2N + k`` runs through chain ``k`` of slice ``N``, and the top's own ``clk_core`` flops are added to these chains outside the slices
   * - ``rae_quad``
     - 8
     - ``clk_axi``
     - the top's ``clk_axi`` flops
   * - ``rae_quad``
     - 9
     - ``clk_dl``
     - the top's ``clk_dl`` flops

The chains are stitched on the database after synthesis. Every clock gate is ``ICGx1_ASAP7_75t_R`` behind the wrapper ``rae_clock_gate``, and its SE pin is driven by ``scan_en`` to keep every gated clock running during shift. A group of 16 or more flops that shares one load enable is clock gated (the row buffers, each release table entry, each conflict queue entry and the forwarding register).

Slice engine
------------

A slice tracks 8,192 lines of four sectors each, in 256 rows of 32 lines. A line address is 13 bits, with the row in bits 12:5 and the line in the row in bits 4:0. The dirty-sector bitmap (128 bits a row) is held in two ``fakeram_256x64`` macros, lines 0 to 15 in ``u_dirty_lo`` and lines 16 to 31 in ``u_dirty_hi``. The stream tags (4 bits a line) are held the same way in ``u_tag_lo`` and ``u_tag_hi``. Line ``k`` of a half keeps its sectors in bits ``4k+3`` to ``4k`` of the dirty macro and its tag in the same bits of the tag macro. The four macros share one address, ``ce`` and ``we``, and act as one single-port row of 256 bits. The macros hold no meaning after power-up. After every core reset the slice writes zero to all 256 rows before any port becomes ready.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - notice queue
     - 4 entries on the write-notice port
   * - release table
     - ``RELEASE_SLOTS`` entries (32, the top of the allowed 8 to 32) of stream, epoch, state, rows walked, the noted conflict-queue tail and the recorded writeback number
   * - array port
     - arbiter and two-stage read-modify-write pipeline on the four macros, with same-row forwarding
   * - walker
     - row pointer, the set of walking streams and the dirty-bit clear
   * - writeback buffer
     - two row buffers of 32 lines and a 4-entry conflict queue, drained at one line a cycle by a priority encoder
   * - writeback tracker
     - 128 writeback numbers in issue order, an acknowledged bit for each, and a retire pointer
   * - token port
     - completion tokens, in acceptance order within each stream
   * - array clear
     - the 256-row zero sweep after reset

Array pipeline
~~~~~~~~~~~~~~

An operation issued in cycle ``t`` has its read sampled by the macros at edge ``t+1``. In cycle ``t+1`` the second stage computes the new row from the read data, or from the forwarding register when the previous operation wrote the same row, and the macros sample the write at edge ``t+2``. A merge sets the line's sector bits and writes the notice's stream as the line's tag. If the line was dirty under another stream, the merge first places a writeback of the old sectors under the old tag in the conflict queue. A walker operation clears the dirty bits of every line whose tag belongs to a walking release and moves those lines into a row buffer.

The arbiter issues a merge when one is waiting and a walker read otherwise. While a release is walking, the walker takes one issue slot in every eight to keep a stream of notices from holding a release off. The pipeline has exactly these stalls and bypasses.

1. A merge always writes. The next operation on the same row skips its read and takes the forwarded row. The next operation on another row waits one cycle.
2. The walker issues a read in every free cycle. When the row in the second stage needs a write, the write takes edge ``t+2``, and whatever operation was issued in cycle ``t+1`` is cancelled and issued again. A notice leaves the notice queue only when its read, or its forwarded row, is taken.
3. A walker read is issued only while a row buffer is free. A merge is issued only while the free conflict-queue entries outnumber the merges in the second stage, so every merge has an entry reserved before its conflict is known.
4. A release enters the walk only after every notice accepted before it has been merged. Notices accepted in the same cycle as the release are covered by it.

A row with no match therefore costs one cycle, notices to one row merge at one a cycle and notices to changing rows at one every two cycles.

Two paths leave the read data and must close in one cycle. The data path runs through the merge or the clear and the forwarding multiplexer to the write data, and stays within one channel of the macro row. The decision path runs through the tag compare against the walking set, the AND with the line's dirty sectors and the 32-line OR to the choice of write or read on every macro's address, ``we_in`` and ``ce_in``. The decision path is the longer. Its OR tree and the final address multiplexer are placed beside the macros' address pins, both candidate addresses come from flops, the walking set is held as a 16-bit mask register, and cells on this path may be LVT or SLVT within the 32% limit on SLVT cells.

Releases and completion
~~~~~~~~~~~~~~~~~~~~~~~

A walking release counts the rows that the walker finishes. After 256 rows it notes the conflict queue's tail. Once every line matched in those rows, and every conflict entry up to that tail, has been issued on the writeback port, it records the last writeback number issued. Writebacks carry their number on ``wb_id``, 7 bits counting modulo 128 from 0 after each reset, and acknowledgements return it on ``wbk_id`` in any order. The retire pointer passes every number that has been acknowledged together with all numbers before it. A release completes when the retire pointer has passed its recorded number, and then sends ``{stream, epoch}`` on the token port. Two releases of one stream complete in the order in which they were accepted. A full release table holds ``rel_ready`` low.

At most 128 writebacks are outstanding. With acknowledgements returned at most 112 cycles after their writebacks, in any order, the slice issues one writeback a cycle. The other 16 numbers cover the slice's own latency from issue to retirement.

Quad top
--------

The four slice engines surround the top logic, which contains these units.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - resets
     - the three reset synchronizers
   * - slice join
     - the latest completed epoch of each stream in each slice (16 x 4 x 16 bits) with a valid flop each. The quad's epoch of a stream is the serial minimum of its four entries
   * - token crossbar
     - sources are the join, ``tkn_in`` and the die-link receiver. The token vector takes all three, ``tkn_out`` takes the join and the die-link receiver, and the die-link transmitter takes the join
   * - token vector
     - the latest epoch of every stream from every quad in ``fakeregfile_64x64`` (row ``{stream, quad[3:2]}``, field ``quad[1:0]``, written with a 16-bit mask) and a valid flop for each of the 256 fields
   * - acquire queue
     - 16 acquires, each with stream, epoch, id, a reached bit for each quad and a timeout count
   * - die-link port
     - transmitter with the 128-entry replay buffer in ``fakeregfile_128x64`` (written in ``clk_core``, read in ``clk_dl``), receiver with a 16-entry flop FIFO into ``clk_core``, sequence numbers, CRC and acknowledgements carried in the flits
   * - register slave
     - AXI4-Lite slave in ``clk_axi``. The stream enables, stream timeouts and ``ACQUIRE_TIMEOUTS`` are ``clk_core`` registers, and the link counters are ``clk_dl`` counters read through Gray-code synchronizers

Epochs compare by serial-number arithmetic. Epoch ``a`` has reached ``b`` when ``(a - b) mod 2^16`` is below ``2^15``. Core reset clears every join and vector valid flop. An invalid entry never counts as reached and the first token overwrites it. A valid entry only ever takes the later of its value and a token's. The join sends a quad token only when all four of its entries for the stream are valid.

Token vector pipeline
~~~~~~~~~~~~~~~~~~~~~

A token's row is read at one edge, compared and merged in the next cycle into a holding register, and written at the following edge, which makes a loop of two cycles. The register file returns the old word when the same row is written at the edge of the read. Every read, for a token or for an acquire, therefore takes forwarded fields from the compare stage, from the holding register and from the write at its own edge. Tokens are then taken at one a cycle whatever rows they hit. In the compare stage the new epoch is matched against every queued acquire of the token's stream, and a match sets the reached bit of the token's quad. A new acquire is placed in the queue before its first read and then reads the four rows of its stream through the same read port and forwarding. A token in flight is seen either way. An acquire is granted when all 16 reached bits are set. An acquire on a disabled stream is granted at once, and one that waits past its stream's timeout is granted with the timeout status.

Grant budget
~~~~~~~~~~~~

Without contention an acquire is granted at most 8 core cycles after the arrival of the token that completes it, counted as the interface specification counts it for each source. A slice token's input register is in the join for ``u_slice0``, ``u_slice1`` and ``u_slice3``, and is the repeater beside the token pins of ``u_slice2``, the far slice.

.. list-table::
   :header-rows: 1

   * - stage (core cycles)
     - ``tkn_in``
     - slices
     - die link
   * - input register at the port, or the repeater
     - 1
     - 1
     -
   * - join
     -
     - 1
     -
   * - ``clk_dl`` stages and the receive FIFO synchronizer
     -
     -
     - 4
   * - crossbar register
     - 1
     - 1
     -
   * - vector read
     - 1
     - 1
     - 1
   * - compare and reached bits
     - 1
     - 1
     - 1
   * - grant selection
     - 1
     - 1
     - 1
   * - output register
     - 1
     - 1
     - 1
   * - total
     - 6
     - 7
     - 8

A die-link token spends up to about 1.8 core cycles in two ``clk_dl`` stages and 2 to 3 in the synchronizer. The synchronized head of the receive FIFO therefore goes straight to the vector's read port without the crossbar register, and the die-link budget has no margin.

Die link
~~~~~~~~

The link carries one 64-bit flit each ``clk_dl`` cycle in each direction. A flit holds one token, its 8-bit sequence number, an acknowledgement of the reverse direction and a CRC-16. The receive FIFO's 16 entries are the link's credits. A transmitter sends a token only while its number is less than 16 after the latest acknowledgement received, and no separate credit count exists. A token counts as acknowledged only once the core side has taken it from the receive FIFO. Every sent token stays in the replay buffer until it is acknowledged.

A flit with a bad CRC or an unexpected sequence number is dropped. The receiver sends one negative acknowledgement for each gap and then drops flits silently until the expected one arrives. The transmitter sends again from the number named, unless it is already replaying from it, and also from its oldest unacknowledged token when no acknowledgement has advanced for 256 ``clk_dl`` cycles. The timer keeps a lost negative acknowledgement or a second corrupted flit from stopping the link. After a reset of either end each end sends an exchange that carries its oldest unacknowledged number and its acknowledgement. The receiver takes that number as its expected number, which brings both ends back into agreement even after one end's full reset. Tokens from the die link are applied to the token vector and passed on to ``tkn_out``. The flit format, the CRC and the exchange are specified in the interface specification, section Die link.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clocks
     - wrapper
     - power
   * - ``u_dirty_lo``, ``u_dirty_hi``, ``u_tag_lo``, ``u_tag_hi`` in each slice
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``clk_core``
     - ``rae_sram_256x64``
     - 3 mW
   * - ``u_token_vector``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``clk_core`` on both ports
     - ``rae_rf_64x64``
     - 2 mW
   * - ``u_replay_buffer``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write ``clk_core``, read ``clk_dl``
     - ``rae_rf_128x64_2clk``
     - 2 mW

That is 16 + 2 = 18 macros. The kit set-up script builds a run-time copy of the platform without ``fakeram_256x128``, and any instance of it fails the build. Each macro has all its signal pins on M4 along its long edge, which faces the logic that uses it. The macro views are typical only (0.218 ns clock to output and 0.050 ns setup at every corner). The macros are therefore derated by 10% and every timing and power figure that rests on them is an estimate.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle 1.5 times as wide as it is tall, at 52% utilization of cells and macros over its core, routed on M1 to M6. The outline follows from the cell area. The estimate of 28,000 cells at 0.135 um2 would have given a core of 138 x 92 um. The table derives the outline instead from the first synthesis at 32 slots (run 001), as ``flow/levels/rae_slice.tcl`` sets it, and checks it against the routed slice of run 009, whose layout the released run 028 repeats figure for figure.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - synthesized cells
     - 2,478 um2
     - 18,745 cells, 3,384 of them flops (runs 001 and 009)
   * - scan replacement
     - 247 um2
     - 3,384 flops, ``SDFHx1`` 0.073 um2 larger than ``DFFHQNx1``
   * - placement repair
     - about 90 um2
     - estimate
   * - clock tree and hold repair
     - about 3%
     - estimate
   * - macro area
     - 2,809 um2
     - 4 x 16.72 x 42.0
   * - cells, macros and taps
     - about 5,730 um2
     - (2,478 + 247 + 90) x 1.03 + 2,809 and the taps
   * - core
     - 129.168 x 85.32 um (11,020.6 um2)
     - 5,730 / 0.52 at 1.5:1, in whole rows of 0.27 um and a width on the 0.432 um grid that both the sites and the M5 tracks divide
   * - die
     - 131.328 x 87.48 um (11,488.6 um2)
     - core and a 1.08 um margin on each side, aspect 1.501
   * - routed, runs 009 and 028 (release 1.0)
     - 21,214 cells, 3,076.5 um2
     - with the macros 5,885 um2, 53.9% of the core as sign-off counts it
   * - routed, runs 042 and 056 (release 1.1 and current)
     - 21,458 cells, 3,105.7 um2, 280 of them spares
     - 54.1% of the core as sign-off counts it, 53.7% as the targets check counts cells and macros

The four macros stand in one row along the north edge, from west to east ``u_dirty_lo`` mirrored (pins east), a channel, ``u_tag_lo`` (pins west), ``u_dirty_hi`` mirrored and back to back with it, a channel, and ``u_tag_hi`` (pins west). Two macros stacked with their halos would need 88 um of core height, which the core keeps only while the cell area is at least about 3,230 um2. A single row avoids that limit. Because both macros of a half use the same bit positions for a line, a line's dirty and tag bits lie at the same height on the two sides of its channel, and each channel holds the merge, compare and forwarding logic of its 16 lines laid out line by line. The control logic lies south and east of the macro row.

The channel width follows from the datapath of 16 lines.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - forwarding register
     - 2.9 um2 a line
     - 8 scan flops (4 dirty bits, 4 tag bits)
   * - compare, merge, clear and forwarding logic
     - 4.4 um2 a line
     - about 40 cells of 0.11 um2
   * - one channel's cells
     - 120 um2
     - 16 lines, plus the channel's share of the OR tree and address multiplexer
   * - placeable width
     - 4.4 um
     - 120 / (42 x 0.65), at 65% density to leave room for repair buffers
   * - channel width
     - 9 um
     - placeable width plus a 2 um halo on each macro face, rounded up

About 170 nets cross the middle of a channel vertically (128 read or write data bits and the broadcast stream, sector, line and walking-set signals). A 9 um channel has 250 M3 tracks at 0.036 um and 187 M5 tracks at 0.048 um, of which they use about 40%. The flow builds both channels 11.94 um wide (``channel_width`` in ``flow/levels/rae_slice.tcl``), which stays under 12 um once the macros snap to the site grid. The macro row then runs from x 1.08 to 91.888 um and from y 44.4 to 86.4 um (run 009). The macros alone at 52% already give a core 90 um wide, so the row fits at any cell count. On the 131.328 x 87.48 um outline it leaves a region 37 um wide east of the row and a region 42 um tall across the whole width south of it.

The slice ports ``wn_``, ``rel_``, ``wb_``, ``wbk_``, ``rst_n`` and the scan ports are on the south (outer) edge on M5. The token port ``tok_`` and ``clk_core`` are on the north (inner) edge east of the macro row on M5, facing the top's channel.

Top
~~~

The top is an L around the die's L2 crossbar switch, which occupies the notch at the north-east. Coordinates below are in um from the south-west corner, as placed in run 013.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - orientation or use
   * - ``u_slice0``
     - 5.184 to 136.512
     - 5.13 to 92.61
     - R0
   * - AXI4-Lite channel
     - 136.512 to 148.488
     - 0 to 92.61
     - AXI4-Lite pins, its clock, reset and scan chain
   * - ``u_slice1``
     - 148.488 to 279.816
     - 5.13 to 92.61
     - MY
   * - ``u_slice2``
     - 279.816 to 411.144
     - 5.13 to 92.61
     - MY
   * - channel between the rows
     - 0 to 416.352
     - 92.61 to 102.6
     - top wiring east to west, the repeater of ``u_slice2``
   * - ``u_slice3``
     - 5.184 to 136.512
     - 102.6 to 190.08
     - MX
   * - elbow
     - 136.512 to 216.432
     - 102.6 to 195.21
     - top logic and both register files
   * - notch
     - 216.432 to 416.352
     - 102.6 to 195.21
     - outside the block

The width is three slices (3 x 131.328 um), the 12 um AXI4-Lite channel and the 5.184 um that the slices keep from each outer edge for port buffers, which gives 416.352 um. The mirrored slices stand 0.024 um further west to keep their M5 pins on the tracks, so the channel is 11.976 um wide and the east margin 5.208 um. ``u_slice1`` and ``u_slice2`` abut, and their own 1.08 um core margins separate their cells. The height is two slices (2 x 87.48 um), the 9.99 um channel between the rows and two margins of 5.13 um, which gives 195.21 um. The margins and the channel are 5 and 10 um taken to the 0.432 um grid in x and to whole rows of 0.27 um in y. The die is 81,276.1 um2, of which the notch takes 199.92 x 92.61 um and the L keeps 62,761.5 um2. The channel between the rows carries the horizontal top wiring across the L (about 60 nets, among them the token ports of ``u_slice0`` to ``u_slice2`` and their clock, reset and scan branches) on 208 M4 and 156 M6 tracks, and holds the far slice's token repeater beside ``u_slice2``'s token pins. Every plain channel is at most 12 um wide.

The elbow is 79.92 um wide (``elbow_width`` of 80 um in ``flow/levels/rae_quad.tcl``, taken to the 0.432 um grid). It was sized for about 3,200 um2 of the top's placed cells and both register files (515 um2) at about 52% over 89 um of height. In release 1.0 (run 028) the top has 23,887 placed cells with 3,840.8 um2, and sign-off counts 63.1% of the core rows used, slices included. The current quad (run 056) places 23,835 cells with 3,839.8 um2, 290 of them spares (release 1.1's had 23,997). The elbow holds 17,867 of them with 2,953.9 um2, which with the register files fills 46.9% of its 7,401 um2, and the rest stand in the channel between the rows (4,140 cells), the AXI4-Lite channel (1,263) and the outer margins (565), as ``runs/regions.py`` counts them by the centre of each cell. Placement and routing blockages cover the notch, and no cell, wire or pin of the block lies in it.

Slices ``u_slice0`` to ``u_slice2`` have their slice ports on the south (die) edge and ``u_slice3`` (MX) on the north edge. The token ports of all four slices face the channel between the rows. The token ports of the top are on the notch's west edge and the die-link ports on its south edge next to the elbow. Top signals use M1 to M7, and only the channels carry horizontal top wiring across the L.

AXI4-Lite pins (8-bit addresses, 32-bit data) sit on the south edge in the 12 um channel between ``u_slice0`` and ``u_slice1``, on M3 and M5. With a pin slot on every other track, the channel gives 12 / 0.096 = 125 slots on M5 and 12 / 0.072 = 166 slots on M3, 291 in all. The channel's pins are the 98 AXI4-Lite signals, ``clk_axi``, ``rst_axi_n`` and the two ports of scan chain 8, 102 pins, which use 35% of the slots and leave room for the M5 power straps. ``cfg_quad_id`` and ``scan_en`` stand on the notch's west edge with the token ports, and the ports of chains 0 to 7 beside their slices' scan pins. A 10 um channel with pins on M5 alone would give only 104 slots. The pin sides of both levels are tabulated in the integration notes.

Port budgets
------------

The input and output delays below are the outside share of each port's cycle, counted from the mean clock arrival at the registers. In the top's constraints every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - input and output delay
     - source
   * - ``rae_quad``
     - ``sl0_`` to ``sl3_``
     - ``clk_core``
     - 500 ps
     - requirement
   * - ``rae_quad``
     - ``tkn_``
     - ``clk_core``
     - 625 ps
     - requirement
   * - ``rae_quad``
     - ``dl_``
     - ``clk_dl``
     - 610 ps
     - requirement
   * - ``rae_quad``
     - ``axi_``
     - ``clk_axi``
     - 1,125 ps
     - requirement
   * - ``rae_slice``
     - ``wn_``, ``rel_``, ``wb_``, ``wbk_``
     - ``clk_core``
     - 575 ps
     - derived below
   * - ``rae_slice``
     - ``tok_``, ``rst_n``
     - ``clk_core``
     - 625 ps
     - derived below

The top's ``slN_`` ports go straight to slice ``N``, but each passes the top's port buffer and a few um of wire on the way. The outside delay seen by the slice is the top's 500 ps plus that buffer and wire (about 30 to 45 ps at SS with the 5% derate) plus up to 30 ps between the mean clock arrival at the top's and at the slice's port registers, rounded up to 575 ps. The slice keeps 1,250 - 575 - 38 = 637 ps for its own side of each such path, enough for an input register or an output flop behind a port buffer.

The token port and ``rst_n`` connect to top registers. ``tok_`` is registered by the join, or for ``u_slice2`` by the repeater beside its pins, and ``rst_n`` comes from the core reset synchronizer. The top's side of these paths is a flop and up to about 250 um of buffered wire (the reset to ``u_slice2``), which fits in half the cycle. The slice gets the other half, 625 ps, on each side. Inside the slice, 625 - 38 = 587 ps is enough for the reset's fan-out tree to every flop.

Timing budget of the slice
--------------------------

The critical slice paths start and end at the macros (read data to write data, and read data to the address, ``we_in`` and ``ce_in`` of the next access).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - ``clk_core`` period
     - 1,250
   * - macro clock to output, 218 ps with the 10% derate
     - -240
   * - macro setup, 50 ps with the 10% derate
     - -55
   * - setup uncertainty
     - -38
   * - left for logic and wire
     - 917
   * - after the 5% late derate on cells and nets (917 / 1.05)
     - 873

A stage at SS takes 35 to 40 ps (``NAND2xp5_ASAP7_75t_R`` with a fan-out of two), and 873 ps holds about 22 stages with their wire. The decision path spends its stages on the tag select from the read data or the forwarding register, the walking-set lookup, the AND with the dirty sectors, the 16-line OR in each channel, one crossing of the middle macro pair to join the halves, the write-or-read choice and the fan-out to 40 macro pins. The data path stays inside one channel and is shorter. These figures rest on the typical-only macro views and are estimates. The placed timing run reports the decision path at SS, and runs/ records it.

Power
-----

The slice's grid has M1 and M2 rails under M5 and M6 straps, and its M6 straps are its supply pins. The macros' M4 supply pins connect to the M5 straps over them. The top adds M7 straps over the slices, which connect to their M6 pins, and M8 and M9 straps for power only. The M9 straps are the top's supply pins. They are planned for a bump array of 40 um pitch with VDD and VSS bumps alternating in each row and column, and each bump is a 16 um pad that lands on the M9 straps of its net beneath it.

The current of all four slices spreads from the bumps through M9 and M8, so these layers carry 1.6 um straps at a 6.4 um pitch for each pair, which is as dense as the 1 um spacing rule for wide metal allows. Each pad then covers two or three straps of its net. The register files draw 2 mW each through 8.4 um of width, so they get M5 and M6 straps of their own at 2.16 um over the macro. The rows beside a slice have their rails on the edge of the slice's halo, so the slices' grid keeps a halo of only 0.27 um, and the top's M5 straps reach those rails. With the grid as first built (M8 and M9 at 21.6 um, one feed point a bump) the top dropped 13.2% on VDD, most of it along the row beside the slices' north edges, whose rail no M5 strap reached.

The static IR-drop limit of 2.5% per rail applies to the sum of both levels, because a cell in a slice sees the top's drop at the slice's pins plus the slice's own. It is divided into 0.6% inside the slice and 1.9% at the top, which is 4.2 mV and 13.3 mV of the 0.7 V typical supply. The top takes the larger share because it carries the current of all four slices and its own logic from M9 down to M6 over distances of a few hundred um, while a slice's current runs through straps at most 138 um long. Both figures assume 3 mW for each ``fakeram_256x64`` and 2 mW for each register file, and are estimates.

Sign-off
--------

The configurations are ``signoff/rae_slice.toml`` and ``signoff/rae_quad.toml``, which include the locked ``signoff/rae_slice.limits.toml`` and ``signoff/rae_quad.limits.toml``. The modes are ``func`` and ``shift``. The slice is run whole first, then the top. The benches print these figures, from their workload runs, as ``FIGURE name value``, and sign-off reads each as ``bench_name``.

.. list-table::
   :header-rows: 1

   * - level
     - FIGURE name
     - meaning
     - bound
   * - ``rae_slice``
     - ``release_idle_cycles``
     - release accepted to completion token, with no dirty line and no notices
     - at most 272
   * - ``rae_slice``
     - ``writeback_cycles_per_line``
     - cycles per writeback in a release of 32 full rows that follow one another in the walk, ``wb_ready`` held high, acknowledgements up to 112 cycles late
     - at most 1.0
   * - ``rae_slice``
     - ``notice_cycles_same_row``
     - cycles per accepted notice, 256 notices to one row
     - at most 1.0
   * - ``rae_slice``
     - ``notice_cycles_new_row``
     - cycles per accepted notice, 256 notices each to a new row
     - at most 2.0
   * - ``rae_slice``
     - ``ack_token_cycles``
     - acceptance of the acknowledgement that retires a release to ``tok_valid``, without contention
     - at most 4, checked by the bench
   * - ``rae_quad``
     - ``grant_latency_cycles``
     - worst token arrival to grant without contention, over ``tkn_in``, the die link over all clock phases and each slice
     - at most 8
   * - ``rae_quad``
     - ``token_cycles_per_update``
     - cycles per token, 256 tokens to one row at ``tkn_in``
     - at most 1.0

The limits also bound the static IR drop (0.6% for the slice, 1.9% for the top) and the routing layers (M6 for the slice, M7 for signals and M9 for supply at the top). Timing, power and IR figures that rest on the macros are estimates, because the macro views are typical only.

After detailed routing each level passes a scripted ECO stage on the routed database (``flow/scripts/eco.tcl``, ``eco_apply.tcl`` and ``eco_repair.tcl``, driven by ``eco_repair.sh``) before fill and GDS. It times the routed layout on its own extraction at SS and FF, read before the constraints, since each port budget's reference register is picked from the arrivals that the timer has when the constraints are read. First it swaps cells on the setup paths under 5 ps from RVT to LVT and from LVT to SLVT, which keeps every footprint and wire, and fails if hold gets worse. Then it repairs what a swap cannot mend, and only where something misses: a slew or capacitance over its Liberty limit, by buffers and sizing (``repair_design``, to the limits less 5%), and hold under zero at either corner, by hold buffers (``repair_timing -hold``, to 3 ps). The slice repairs hold under 6 ps, to 9 ps (``eco_hold_floor`` and ``eco_hold_margin`` in ``flow/levels/rae_slice.tcl``), because hold inside a slice reads 4 to 6 ps worse in flat timing at the quad than in the slice's own sign-off. ``repair_timing`` can leave endpoints behind (RSZ-0064), as it left six of ``u_slice2``'s input pins in run 032, so the stage then puts an ``HB1xp67`` beside every endpoint still under 12 ps on its parasitics whose setup slack is over 40 ps, for up to three rounds. The margin was set when the stage still read the constraints first and then read those pins up to 11 ps better at SS than sign-off (record 012). The order is mended now, and the margin stays as it was set. Every repair costs a rerouting that takes the router about a full pass (record 009), so a level that misses nothing keeps its routing. The new and resized cells are legalized with every other cell locked. The nets on them, and on every cell within a micron of them, lose their wires and are routed again incrementally. When the detailed router stops on a pin that has lost its access (DRT-1231 or DRT-0073), the stage starts again from the swapped database and routes that pin's net again too, up to four attempts. Any other failure, or routing violations left after the last iteration, fails the stage. Run 019 ended on slew at four scan-enable pins (record 008), on a net that the resizer's own wire model passes while timing on the global route's parasitics reads 822 ps against 320 (record 009). The route stage therefore also buffers, after its repair at global route, every net with a load over its slew limit on those parasitics (``flow/scripts/long_nets.tcl``): loads are grouped in windows of 40 um, and each group farther than 30 um from the driver gets a ``BUFx12f`` at its centre, with repeaters every 50 um or less back toward the driver. The route stage's repair runs in incremental global routing, which in run 036 took an edge's usage below zero at the quad's first setup move (GRT-0228). ``flow/scripts/route.sh`` then runs the stage again in two sessions, a repair on placement parasitics and then the whole stage on the repaired database (record 012).

ECOs and spare cells
--------------------

A fix after tape-out is made in metal alone, from spare cells that stand placed and tied in every level. The spares stage (``flow/scripts/spares.tcl``, with the settings in ``flow/levels/<level>_spares.tcl``) runs on the placed database, after scan stitching and before the clock tree, and writes ``build/<level>/spares.odb`` and the list ``build/<level>/spares.txt`` (instance, cell, lower left corner).

Each group holds nine spares and one tie cell, side by side in one row. The mix builds a small logic fix or a register.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use
   * - ``inv``, ``buf``
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_L``
     - inversion, a repeater or a hold delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - gating and qualifying terms
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - a set or clear term on a state bit
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - compares and parity
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - a two-input multiplexer, with the group's inverter on the select
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - a register
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - holds every input of the group low

The logic spares are RVT, as most of the logic, and the buffer, the XOR (whose RVT form the flow does not use) and the flop are LVT, as the function's flops and buffers. The function's registers are reset synchronously through logic, so a spare register is reset the same way, through the group's ``nor2`` or ``aoi21``. Every input of a group, the flop's ``CLK`` included, is tied to the group's ``TIELO`` and every output is left open. A tied clock pin keeps the spare flop out of the clock tree, so the tree is built as without spares and nothing in a group toggles. An ECO that uses the flop connects ``CLK`` to the nearest leaf net of the clock tree, and its own sign-off run judges the added load and skew.

The groups are placed in three passes over the free spans of the rows, which the stage finds by query: rows less the blocks and macros with their halo, hard blockages, and every fixed cell such as the taps.

1. Channels. A fix is most likely in the logic that the data flows through: the merge, walker, compare and writeback logic in the slice's two channels, and the join, token vector, acquire queue, die link and AXI4-Lite logic in the top's elbow and channels. Every gap of up to 100 um between two blocks, macros or blockages that face each other gets groups at the channel pitch.
2. Grid. Every point of a coarser grid over the core that has no group within half a pitch gets one.
3. Reach. While a register is farther than the reach from every group's centre, a group is placed next to the farthest one. The stage fails if there is no room within the reach.

.. list-table::
   :header-rows: 1

   * - setting
     - ``rae_slice``
     - ``rae_quad``
   * - channel pitch
     - 12 um
     - 30 um
   * - grid pitch
     - 20 um
     - 60 um
   * - reach
     - 15 um
     - 30 um

In release 1.1 (run 042) the stage placed 28 groups in the slice (8 in the channels, 18 on the grid, 2 for reach) and 29 in the quad (23 in the channels and the elbow, 6 on the grid). That is 280 cells in the slice, 1.48% of its standard cells, with every register within 14.4 um of a group, and 290 cells in the quad, 1.48%, within 27.6 um. Run 032 placed the same groups, with every register of the quad within 26.3 um. The quad laid out from the current RTL (run 056) has 29 groups too (23 in the channels and the elbow, 6 on the grid), 290 cells, 1.49% of its standard cells, with every register within 26.1 um, and its slices are release 1.1's. The cells that the groups overlap move aside by at most 0.8 um at both levels (runs 042 and 056).

The spares are placed FIRM, so no later placement, repair, clock tree or fill moves them. The logic spares, the tie cells and the tie nets are marked dont_touch, so no repair sizes or removes them. The flops are left without that mark because the tree builder stops on a dont_touch flop, and with their inputs tied and their output open no repair has a reason to touch them. Scan chains are stitched at global placement, before the spares exist, so no spare is in a chain.

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit 07be87e) changes two register behaviours of the quad after release 1.1 was handed off: a write to a read-only register answers SLVERR, and ``ACQUIRE_TIMEOUTS`` holds at 0xFFFF (interface specification, section Registers). It is made as a metal-only change of release 1.1's routed quad, with the slice unchanged. At that commit ``rtl/``, ``tb/``, ``model/``, the constraints and the flow's stages stay as release 1.1 has them, so ``make`` rebuilds release 1.1's databases exactly. The sources of later commits carry both changes, and their quad is laid out from its RTL, so the patches, the change file, their make rules (``eco/eco.mk``) and ``signoff/rae_quad_eco.toml`` run only at commit 07be87e. The changes of the sources are patches in ``eco/rae_quad/``, which ``eco/apply.py`` applies in order to a copy of the sources under ``build/eco/rae_quad/src`` and for which it writes a design file that names the copy.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl-slverr.patch``
     - ``rae_quad_regs``: the response's error bit is also set by a write that selects a read-only register
   * - ``rtl-saturate.patch``
     - ``rae_quad_regs``: the timeout count is not incremented at 0xFFFF
   * - ``tb-runs.patch``
     - the quad bench's runs ``ro_writes`` (every ``wstrb`` on every read-only register, and such writes waiting together with reads) and ``timeout_saturation`` (65,538 timeout grants, a core reset and one more), judged by release 1.1's rules
   * - ``tb-rules.patch``
     - the bench's rules of release 1.2
   * - ``model.patch``
     - the reference model's rules of release 1.2, and its runner's options for the copy

The patched RTL is synthesized by the quad's own synthesis script into ``build/rae_quad_eco/synth.v``. The change is ``eco/rae_quad/release_1_2.eco``, written by hand in the metal-only stage's edit format against release 1.1's netlist, and ``make release-1-2`` applies it with ``make metal-eco`` into ``build/rae_quad_eco``. Sign-off of the changed quad (``signoff/rae_quad_eco.toml``) proves its netlist equivalent to that synthesis and to the patched RTL, runs the patched bench on both netlists, and holds the base layers, placement, ports, pins, pin order and outline to release 1.1's quad. Two faults of that configuration drop one RTL patch each and must fail the bench, ``make eco-cross`` shows each release's bench failing on the other's RTL, and ``make eco-cross-net`` on the other's netlists with sign-off's gatesim.

The response error is loaded at every access from the complement of the address decode's ``select_any``. The change taps the decode's ``~select_enable`` and ``~select_timeout`` and ``request_write_reg``'s QN output, and a NAND, a NOR and an AO22 of one spare group give ``~select_any | (request_write & ~select_enable & ~select_timeout)``. The register loads only when an access is made, so ``request_write`` stands for the write access there.

Synthesis folded the counted grant into the start of the counter's carry chain. An OR3 forms ``~(tkn_gnt_timeout & tkn_gnt_valid & tkn_gnt_ready)`` from the two grant flops' QN outputs and the inverted ``tkn_gnt_ready`` port, and every carry net of the chain depends on it. No net therefore holds the carry of the count alone, and a hold term taken from the chain would feed the chain's own input and oscillate at 0xFFFF. The all-ones term is built from the sixteen flops' QN outputs instead. In each of four spare groups a NOR2 and an AOI21 used as a NOR give two pairs of ones, and the group's AO22 with its B pins tied low gives their product. Two NAND terms join the four groups, and an OAI21 with an inverter forms ``~tkn_gnt_timeout | all-ones``, which replaces the timeout flop's QN at the OR3. That leg has over 600 ps of setup slack, while the port's leg is the chain's critical path (+40 ps in release 1.1), so the change leaves the critical path as it is. The change uses 19 spare cells of five groups and no spare flop.

.. list-table:: Nets that the change taps in release 1.1's netlist
   :header-rows: 1

   * - net
     - driver
     - function
     - why
   * - ``_06559_``
     - ``_30113_`` (AND4)
     - ``~select_any``, the old input of ``response_error_reg``
     - kept as the error of an unlisted address
   * - ``_16379_``
     - ``_18346_`` (NAND2)
     - ``~select_enable``
     - a write to ``STREAM_ENABLE`` stays OKAY
   * - ``_16326_``
     - ``_18293_`` (NAND2)
     - ``~select_timeout``
     - a write to a ``STREAM_TIMEOUT`` stays OKAY
   * - ``_00839_``
     - ``request_write_reg/QN``
     - ``~request_write``
     - only a write to a read-only register answers SLVERR
   * - ``_00360_``, ``_01142_`` to ``_01155_``, ``_04604_``
     - ``u_regs.acquire_timeouts[0..15]_reg/QN``
     - the count's complement
     - the all-ones term, since no carry net holds the count alone
   * - ``_00798_``
     - ``tkn_gnt_timeout_reg/QN``
     - ``~tkn_gnt_timeout``
     - the grant's leg with over 600 ps of setup slack, which the all-ones term joins

The two decode nets were found by evaluating every net behind the address registers over all 256 addresses against the decode's functions, and the counter's structure by tracing each count flop's input cone in the synthesized netlist, with scripts that were not kept in the repository. ``make eco-taps`` (``eco/rae_quad/taps.py``) lists each tapped net of the change file with its driver, its loads in release 1.1's netlist and the spare pins added to it, and fails on a net or pin that the netlist does not hold; it does not derive the nets' functions. Sign-off's equivalence check of the changed quad against the patched RTL's synthesis is what proves the mapping. The final pass of the metal-only stage moved the wires of nine other nets by a few tracks (record 015).

The next base-layer release folds the two RTL patches into ``rtl/``, the bench and model patches into ``tb/``, ``model/`` and ``designs/rae_quad.json``, and places fresh spares, so that the change becomes ordinary logic and the groups are whole again.
