Interface specification
=======================

This document specifies what is seen at the ports and registers of the slice engine ``rae_slice`` and the quad top ``rae_quad``. It is the reference for the testbenches and the reference model. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Conventions
-----------

Every handshake is valid/ready. A transfer takes place at a rising clock edge where both ``valid`` and ``ready`` are 1. A sender holds ``valid`` and its payload unchanged until the transfer, and never waits for ``ready`` before it asserts ``valid``. A receiver may assert ``ready`` without ``valid``. All ports of one interface belong to the clock named in its table. A cycle count runs from the edge at which the transfer that starts it takes place to the edge after which the output's ``valid`` is 1.

Epochs are 16-bit serial numbers. Epoch ``a`` has reached epoch ``b`` when ``(a - b) mod 65536`` is below 32768. The later of two epochs is the one that has reached the other. Streams are numbered 0 to 15, quads 0 to 15. A line address is 13 bits, with the row in bits 12:5 and the line within the row in bits 4:0. A line has four sectors, and a sector mask has bit ``k`` for sector ``k``.

Slice engine ports
------------------

All slice ports are in ``clk_core``. The slice has no reset synchronizer of its own. ``rst_n`` comes from the top's core reset synchronizer and is sampled at the rising edge like any other input.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``wn_valid``, ``wn_ready``
     - in, out
     - 1, 1
     - write notice handshake
   * - ``wn_line``
     - in
     - 13
     - line address
   * - ``wn_sectors``
     - in
     - 4
     - sectors written
   * - ``wn_stream``
     - in
     - 4
     - stream of the write
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1, 1
     - release handshake
   * - ``rel_stream``
     - in
     - 4
     - releasing stream
   * - ``rel_epoch``
     - in
     - 16
     - epoch that the release completes
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - writeback handshake
   * - ``wb_line``
     - out
     - 13
     - line address
   * - ``wb_sectors``
     - out
     - 4
     - dirty sectors written back, never zero
   * - ``wb_stream``
     - out
     - 4
     - stream that the sectors belong to
   * - ``wb_id``
     - out
     - 7
     - writeback number
   * - ``wbk_valid``, ``wbk_ready``
     - in, out
     - 1, 1
     - writeback acknowledgement handshake
   * - ``wbk_id``
     - in
     - 7
     - number of the acknowledged writeback
   * - ``tok_valid``, ``tok_ready``
     - out, in
     - 1, 1
     - completion token handshake
   * - ``tok_stream``
     - out
     - 4
     - stream of the completed release
   * - ``tok_epoch``
     - out
     - 16
     - epoch of the completed release
   * - ``scan_en``
     - in
     - 1
     - scan enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, stitched after synthesis

The slice has one parameter, ``RELEASE_SLOTS``, the number of releases that can be accepted and not yet completed. Its value is set in the RTL and is not overridden by the top. The testbenches read no parameter and make no assumption about it beyond 8 to 32.

Write notices
~~~~~~~~~~~~~

A write notice says that the L2 has written ``wn_sectors`` of line ``wn_line`` for stream ``wn_stream``. The slice keeps, for each line, a dirty-sector mask and a stream tag. Notices are merged in the order in which they were accepted. A notice to line ``L`` with sectors ``S`` and stream ``T`` is merged as follows.

* If ``L`` has no dirty sector, or is tagged ``T``, the dirty mask becomes ``old | S`` and the tag becomes ``T``.
* If ``L`` has dirty sectors under another stream ``U``, a conflict writeback of ``L`` with the old mask under stream ``U`` is queued, and the dirty mask becomes ``S`` under tag ``T``.
* A notice with ``wn_sectors`` equal to zero is accepted and changes nothing.

``wn_ready`` is 1 whenever the 4-entry notice queue has a free entry and the slice is out of reset and clear. It may be 0 for other internal reasons (a full conflict queue under writeback back-pressure), never for longer than the back-pressure lasts.

Releases
~~~~~~~~

A release of stream ``T`` with epoch ``E`` asks for every dirty line tagged ``T`` to be written back, and for the completion token ``{T, E}`` once all of those writebacks are acknowledged. Precisely, a release R of stream ``T`` accepted at edge ``t`` completes only after these writebacks have been issued and acknowledged:

* every sector set by a notice of stream ``T`` accepted at or before edge ``t`` (notices accepted in the same cycle as the release are covered by it), unless that sector was already written back between the notice and the release;
* every conflict writeback of stream ``T`` queued by a notice accepted at or before edge ``t``.

A notice of stream ``T`` accepted after ``t`` may or may not be written back by R. Either is correct. Releases of one stream send their tokens in the order in which they were accepted. Tokens of different streams come in any order. A release is outstanding from its acceptance until its token is taken. ``rel_ready`` is 1 out of reset and clear whenever fewer than ``RELEASE_SLOTS`` releases are outstanding, and 0 otherwise. A token is held on ``tok_`` until ``tok_ready``.

A slice walks its 256 rows once for each release, at one row per cycle while no merge holds the array and a row buffer is free. Several releases walk together, each from the row at which it joined, so a release with no dirty line completes in at most 272 cycles after acceptance (``release_idle_cycles``) when no notice arrives and no earlier writeback is still unacknowledged at the end of its walk. Writeback numbers retire in order, so the token of a release also waits for every writeback of any stream that was issued before the release's own writebacks had all been issued.

Writebacks and acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writebacks leave in this order: conflict writebacks first, then the row buffer that was filled first, lowest line first. The order is not part of the specification and a bench must not depend on it.

Each writeback carries a writeback number on ``wb_id``. Numbers are issued in increasing order modulo 128, starting from 0 after each reset. The L2 acknowledges each writeback once, on ``wbk_id``, in any order. ``wbk_ready`` is 1 out of reset and clear. An acknowledgement of a number that is not outstanding is a protocol error of the L2 and the slice's behaviour is then undefined.

Each sector written back was set by a notice of that stream, and each set sector is written back at most once. A line can be written back twice for one release when a notice re-dirties it after the walker has read its row.

The slice issues at most 128 writebacks that are not yet retired. A number is retired when it and every number before it are acknowledged. With ``wb_ready`` held at 1 and every acknowledgement returned at most 112 cycles after its writeback, in any order, the slice issues one writeback a cycle (``writeback_cycles_per_line`` at most 1.0 over a release of 32 full rows that follow one another in its walk). The walker reads no row while both row buffers are full, so clean rows between dirty ones pause the writebacks. ``ack_token_cycles``, the number of cycles from the acceptance of the acknowledgement that retires the last writeback that a release waits for to ``tok_valid``, is at most 4 when the release has finished its walk of 256 rows before that acknowledgement and ``tok_`` has no back-pressure. An acknowledgement that arrives while the release is still walking is followed by the token at the end of the walk. When one acknowledgement completes several releases, their tokens follow one every two cycles.

Notice throughput
~~~~~~~~~~~~~~~~~

With no release walking and ``wn_valid`` held at 1, notices to one row are accepted at one a cycle (``notice_cycles_same_row`` at most 1.0) and notices each to a new row at one every two cycles (``notice_cycles_new_row`` at most 2.0).

Quad top ports
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``clk_axi``
     - in
     - 1
     -
     - register clock, ``clk_core`` divided by 2, rising edges aligned with ``clk_core``
   * - ``clk_dl``
     - in
     - 1
     -
     - die-link clock, 1.111 ns, asynchronous to the others
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_dl_n``
     - in
     - 1 each
     - asynchronous assertion
     - resets of the three domains, active low
   * - ``slN_wn_*``, ``slN_rel_*``, ``slN_wb_*``, ``slN_wbk_*`` (N = 0 to 3)
     - as at the slice
     - as at the slice
     - ``clk_core``
     - the four slices' L2 ports, straight to slice N
   * - ``tkn_in_valid``, ``tkn_in_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - tokens from the die's token network
   * - ``tkn_in_quad``, ``tkn_in_stream``, ``tkn_in_epoch``
     - in
     - 4, 4, 16
     - ``clk_core``
     - quad, stream and epoch of the token
   * - ``tkn_out_valid``, ``tkn_out_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - tokens to the die's token network
   * - ``tkn_out_quad``, ``tkn_out_stream``, ``tkn_out_epoch``
     - out
     - 4, 4, 16
     - ``clk_core``
     - quad, stream and epoch of the token
   * - ``tkn_acq_valid``, ``tkn_acq_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - acquire requests
   * - ``tkn_acq_stream``, ``tkn_acq_epoch``, ``tkn_acq_id``
     - in
     - 4, 16, 8
     - ``clk_core``
     - stream and epoch to wait for, requester's tag
   * - ``tkn_gnt_valid``, ``tkn_gnt_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - acquire grants
   * - ``tkn_gnt_id``, ``tkn_gnt_timeout``
     - out
     - 8, 1
     - ``clk_core``
     - tag of the granted acquire, 1 when it was granted by timeout
   * - ``dl_tx_valid``, ``dl_tx_flit``
     - out
     - 1, 64
     - ``clk_dl``
     - flits to the partner die
   * - ``dl_rx_valid``, ``dl_rx_flit``
     - in
     - 1, 64
     - ``clk_dl``
     - flits from the partner die
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_axi``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_axi``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_axi``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_axi``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_axi``
     - AXI4-Lite read data
   * - ``cfg_quad_id``
     - in
     - 4
     - static
     - this quad's number, held constant while ``rst_core_n`` is high and for three ``clk_core`` cycles after it falls
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - shift mode
     - scan chains 0 to 7 in ``clk_core`` (chain ``2N+k`` runs through slice N's chain ``k``), 8 in ``clk_axi``, 9 in ``clk_dl``

The die's eight quads and their partners on the other die share a quad number space of 0 to 15.

Token flow
~~~~~~~~~~

Each slice sends its completion tokens to the top's join, which keeps the latest completed epoch of every stream in every slice. An entry is invalid after core reset and valid after the slice's first token of that stream. The quad's epoch of a stream is the serial minimum of its four entries, and exists only when all four are valid. The four slices' epochs of one stream must stay less than 32,768 apart. Whenever the quad's epoch of a stream becomes later than the one last sent, the quad token ``{cfg_quad_id, stream, epoch}`` is applied to the quad's own token vector, sent on ``tkn_out`` and sent over the die link. After a core reset, the first quad epoch of a stream is sent as soon as it exists. Quad tokens are the latest value of a stream, not events. When a destination is busy, several epochs of one stream may reach it as one token with the latest value. The epochs that reach each destination for one stream never go backwards.

Tokens from ``tkn_in`` are applied to the token vector only. Tokens from the die link are applied to the token vector and passed on to ``tkn_out``, because each quad forwards its partner's tokens to its own die. A die-link token is passed on only when it changed its vector entry, so a token that the link sends again after an exchange never takes ``tkn_out`` backwards. Only the die link writes the partner quad's entries, so no epoch is lost by this. Tokens on ``tkn_out`` from the join and from the die link may come in any order relative to each other.

The token vector holds, for each stream and each quad, the latest epoch received and a valid bit that core reset clears. A token for an invalid entry stores its epoch. A token for a valid entry stores the later of the two epochs. Repeated or older tokens therefore change nothing.

``tkn_in_ready`` is 1 out of reset except in cycles in which the vector's read port is given to another source. With no other source active, ``tkn_in`` accepts one token a cycle whatever rows the tokens hit (``token_cycles_per_update`` at most 1.0).

Acquires
~~~~~~~~

An acquire asks to be granted once every quad 0 to 15 has reached epoch ``tkn_acq_epoch`` on stream ``tkn_acq_stream``. A quad has reached it when its vector entry for the stream is valid and has reached the acquire's epoch. The quad's own entry counts like any other. Up to 16 acquires wait in the acquire queue, and ``tkn_acq_ready`` is 0 while it is full. Grants carry the acquire's ``tkn_acq_id`` and leave in any order. An acquire that is ready to be granted is granted, with ``tkn_gnt_timeout`` at 0, within 8 core cycles of the arrival of the token that completes it, without contention (``grant_latency_cycles``). The arrival counts from the edge at which the token is accepted on ``tkn_in``, from the edge at which the slice's last acknowledgement is accepted less ``ack_token_cycles``, or from the first edge of ``clk_core`` after the flit is sampled at ``dl_rx_``.

An acquire on a disabled stream is granted at once. An acquire that has not been granted when its stream is enabled again waits as before. An acquire on a stream with a non-zero timeout that waits ``16 x STREAM_TIMEOUT`` core cycles or more is granted with ``tkn_gnt_timeout`` at 1. A token that arrives in the same cycle as the acquire is accepted is counted for it. An AXI write to ``STREAM_ENABLE`` or ``STREAM_TIMEOUT`` applies to every acquire, queued or new, from the core cycle in which the register changes, which is before the write response.

Registers
~~~~~~~~~

The registers are 32 bits wide at word addresses. Bits that are not listed read 0 and ignore writes. ``wstrb`` selects the bytes written. An address that is not listed answers SLVERR and changes nothing. A write to a read-only register also answers SLVERR and changes nothing, with any ``wstrb``, 0 included, because software must see a write that cannot take effect. The stream enables and timeouts are ``clk_core`` registers that change only on a completed AXI write or a core reset, so a reset of the register port alone changes no acquire's outcome.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``STREAM_ENABLE``
     - RW, bits 15:0
     - 0xFFFF
     - bit ``s`` enables ordering on stream ``s``
   * - 0x04
     - ``QUAD_ID``
     - RO, bits 3:0
     - ``cfg_quad_id``
     - this quad's number
   * - 0x08
     - ``LINK_STATUS``
     - RO, bit 0
     - 0
     - 1 while the die link is up (exchange done)
   * - 0x0C
     - ``LINK_CRC_ERRORS``
     - RO, bits 15:0
     - 0
     - flits dropped for a bad CRC, wrapping
   * - 0x10
     - ``LINK_REPLAYS``
     - RO, bits 15:0
     - 0
     - replays started by a negative acknowledgement or the timer, wrapping
   * - 0x14
     - ``ACQUIRE_TIMEOUTS``
     - RO, bits 15:0
     - 0
     - acquires granted with the timeout status, held at 0xFFFF
   * - 0x40 + 4s
     - ``STREAM_TIMEOUT[s]``
     - RW, bits 15:0
     - 0
     - timeout of stream ``s`` in units of 16 core cycles, 0 for none

The two link counters are counted in ``clk_dl`` and cleared by the link's reset. They are read through a Gray-code synchronizer and may lag by up to 8 core cycles. ``ACQUIRE_TIMEOUTS`` is cleared by core reset. It holds at 0xFFFF once it gets there, since a wrapped count would read as few timeouts after very many, and only a core reset clears it again.

Releases 1.0 and 1.1 answer a write to a read-only register with OKAY, and their ``ACQUIRE_TIMEOUTS`` wraps from 0xFFFF to 0. Release 1.2 answers SLVERR and holds the count, as above. Every other register behaviour is the same in all three releases, the two link counters' wrapping included.

The slave handles one transaction at a time. It accepts a write when both its address and data have arrived, in either order or together. A write and a read that are both waiting are served in any order. When the write is to a read-only register, it answers SLVERR in either order, and the read returns the value that the register would hold without the write, whichever register it reads. Each access is carried to ``clk_core`` by a request and acknowledge handshake, and the response is given after the core side has updated or sampled the register. While the core domain is in reset, the access waits.

Implementation choices of the quad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These choices lie within the rules above, and a bench must accept them.

* A slice token overwrites its join entry, so the entry is the slice's latest completion. The quad's epoch is replaced, and sent, only when the new serial minimum of the four entries has reached it and differs from it. A minimum that moves back sends nothing.
* A token replaces a valid vector entry only when it has reached the entry and differs from it, so at a distance of exactly 0x8000 the entry is kept.
* The vector's read port serves the die link first, though not twice in a row while another source waits, then the reads of a new acquire, then the crossbar register, in which the join comes before ``tkn_in``. Waiting acquires are read in turn, starting from the entry after the last one read, and an acquire granted before its reads start is not read.
* ``tkn_out`` takes die-link and join tokens in turn when both wait. A die-link token waits for room toward ``tkn_out``, so ``tkn_out_ready`` held at 0 eventually stops the link's receive side, and through its window the partner's transmitter.
* ``tkn_in_ready`` rises at the third ``clk_core`` edge after ``rst_core_n`` rises and falls only after the read port has been given to another source.
* ``tkn_acq_ready``, ``tkn_out_valid`` and ``tkn_gnt_valid`` stay 0 after a core reset until every slice has ended its clear. ``tkn_acq_ready`` is also 0 for a few cycles while an entry's earlier acquire still has reads in flight.
* An acquire takes the lowest free entry, and among acquires ready in the same cycle the lowest entry is granted first. An acquire on a disabled stream is granted without its reads, with ``tkn_gnt_valid`` two edges after its acceptance.
* The timeout counts from the acquire's acceptance in units of 16 cycles against the stream's current ``STREAM_TIMEOUT``. ``tkn_gnt_valid`` rises two edges after the timeout is reached, or two edges after the acquire's own vector reads if they end later. The status bit is fixed when the grant is loaded, so an acquire that is complete by then is granted without the timeout status. ``ACQUIRE_TIMEOUTS`` counts at the grant's handshake.
* The register address is decoded on all 8 bits. ``wstrb`` bits 3:2 are ignored, and read data bits 31:16 are 0.
* A write to a read-only register is carried to ``clk_core`` and answered like any other write, so its response comes as late as a write that takes effect. A timeout grant that finds ``ACQUIRE_TIMEOUTS`` at 0xFFFF is not counted.
* Release 1.2 is release 1.1's routed quad with a metal-only change. Its RTL is release 1.1's with the patches in ``eco/rae_quad/`` (plan, section ECOs and spare cells).
* AW, W and AR each have a holding register. A channel's ready falls after acceptance and rises again after the response is taken. A waiting read and a waiting write take turns.

Die link
~~~~~~~~

The die link joins this quad to its partner quad on the other die. Each side sends one 64-bit flit in any ``clk_dl`` cycle with ``dl_tx_valid`` at 1, and both sides run the same protocol. The flits of one direction arrive in the order in which they were sent, and any of them may arrive with a bad CRC.

.. list-table:: Flit format
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:48
     - ``crc``
     - CRC of bits 47:0
   * - 47:45
     - ``kind``
     - 0 idle, 1 token, 2 negative acknowledgement, 4 exchange request, 5 exchange reply; other values are dropped as errors
   * - 44:37
     - ``seq``
     - token: its sequence number. Negative acknowledgement: the number asked for. Exchange: the sender's oldest unacknowledged number
   * - 36:29
     - ``ack``
     - the number of the next token that the sender's receiver hands to its core side
   * - 28:24
     - reserved
     - 0
   * - 23:20
     - ``quad``
     - token: quad of the token, otherwise 0
   * - 19:16
     - ``stream``
     - token: stream of the token, otherwise 0
   * - 15:0
     - ``epoch``
     - token: epoch of the token, otherwise 0

The CRC is CRC-16 with the polynomial 0x1021 and an initial value of 0xFFFF, over bits 47 down to 0, most significant bit first, with no final inversion. Sequence numbers count modulo 256, and "before" and "after" compare them as serial numbers.

**Receiving.** A flit whose CRC fails is dropped and counted in ``LINK_CRC_ERRORS``. A good token flit with the expected number is written into the 16-entry receive FIFO, and the expected number advances. A good token flit with a number before the expected one is a copy. It is dropped without a negative acknowledgement, and the receiver has its transmitter send its ``ack`` again, in an idle flit if nothing else goes out, so that a lost acknowledgement is repaired by the copy that it caused. A good token flit with a number after the expected one is dropped. At the first such drop, or the first CRC failure, after a token written into the receive FIFO or an exchange, the receiver has its transmitter send one negative acknowledgement. It names the number expected when it is loaded for sending, and one loaded in the cycle in which that token arrives still leaves. It then drops flits silently until the expected one arrives. The receiver's ``ack`` value is the expected number less the tokens still in the FIFO, so a token counts as acknowledged only once the core side has taken it, and a flush of the FIFO loses nothing.

**Credits.** The receive FIFO's 16 entries are the link's credits, and the ``ack`` field carries them. A transmitter sends token ``n`` only while ``n`` is less than 16 after the latest ``ack`` received. So no token can arrive for which the FIFO has no entry, and a lost or corrupted flit costs no credit, because the next good flit carries ``ack`` again.

**Transmitting and replay.** The core side writes each token for the link into the 128-entry replay buffer, in which it stays until an ``ack`` after its number arrives. An ``ack`` that lies outside the numbers sent and not yet acknowledged retires nothing. The transmitter sends each token once in order. It sends again from the number that a negative acknowledgement names, unless it is already replaying from that number, and from its oldest unacknowledged token when no acknowledgement has advanced for 256 ``clk_dl`` cycles while tokens are unacknowledged. Each replay is counted in ``LINK_REPLAYS``. A negative acknowledgement goes out ahead of any token. With nothing to send, a side sends an idle flit when its ``ack`` value has changed since the last flit it sent, and otherwise holds ``dl_tx_valid`` at 0. A side that is up and has sent nothing for 256 ``clk_dl`` cycles sends an idle flit with its current ``ack``, because the last flit that carried it may have been lost.

**Exchange after reset.** After a reset of its link domain a side sends an exchange request, and again every 256 ``clk_dl`` cycles until it receives an exchange, and sends nothing else. It drops every flit but an exchange while it waits, so its oldest unacknowledged number stays fixed. A good exchange, request or reply, makes a side take the exchange's ``seq`` as its own expected number and send from its own oldest unacknowledged token on. This sending again counts as replaying from the oldest number for the rule on negative acknowledgements, and is not counted in ``LINK_REPLAYS``. The ``ack`` of a reply is taken as the latest acknowledgement. The ``ack`` of a request is ignored, since the requesting side's receive FIFO is empty and its expected number is not yet known, and the side that receives it takes its own oldest unacknowledged number as the latest acknowledgement. An ``ack`` retires a token only when it lies after that token and within the numbers sent. A side that receives a request answers with one exchange reply. A reply is never answered, so the exchange ends. Tokens that were sent before the exchange and not acknowledged are sent again, and a repeated token is harmless because the vector keeps the later epoch.

**Details of the implementation.** These choices are within the rules above, and a partner must accept them.

* A side sends, in this order of priority, an exchange reply, a negative acknowledgement, a token, an idle flit. An idle flit that carries a new ``ack`` can leave one cycle ahead of an exchange reply.
* One copy draws one repeat of ``ack``. A flit already in the two output stages when the copy arrives does not count as that repeat, so the repeat can follow the copy by up to four ``clk_dl`` cycles.
* A good flit with an undefined ``kind`` is treated as a CRC failure for the negative acknowledgement, and is not counted in ``LINK_CRC_ERRORS``.
* A negative acknowledgement that names the next new number moves nothing and is not counted as a replay. One outside the numbers sent is ignored. "Already replaying" lasts until the send pointer has caught up with the highest number sent.
* The replay timer restarts on progress of the acknowledgement, on any replay, on an exchange, and while nothing is unacknowledged.
* After ``rst_dl_n`` a side sends its first exchange request at the eighth or ninth ``clk_dl`` edge after the one that first samples ``rst_dl_n`` high, while the core side flushes the receive FIFO. After ``rst_core_n`` it sends it at the sixth, seventh or eighth ``clk_dl`` edge after the first one that follows the rise, as the phase between the two clocks decides. An exchange sampled at ``dl_rx_`` before the second ``clk_dl`` edge ahead of that request is ignored, and the partner repeats its request.
* For one cycle after an exchange is taken, the two output stages hold, so a flit that was about to leave carries the new ``ack``.
* The link counters read 0 while the link domain is in reset.

**Clock domains.** The replay buffer is written from ``clk_core`` and read from ``clk_dl``. Tokens written into it but not acknowledged are kept through a reset of the link domain alone and sent again after the exchange. A core reset empties the replay buffer and resets the link domain with it, so both sides start a new exchange, this side with sequence numbers from 0.

Resets
------

Each of ``rst_core_n``, ``rst_axi_n`` and ``rst_dl_n`` must be held low for at least 40 ns (32 ``clk_core``, 16 ``clk_axi`` and 36 ``clk_dl`` cycles), with every clock running. The die link's round trip, from a flit leaving ``dl_tx_flit`` to the partner's answer arriving at ``dl_rx_flit``, must be shorter than the 40 ns of a link reset, so that no exchange from before a reset is answered after it. Each passes through a two-stage synchronizer of its own domain. Assertion takes effect within three cycles of the domain's clock, and release after two or three.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_core_n``
     - the slices, which then write zero to all 256 rows of their arrays, the join and vector valid bits, the acquire queue without grants, the replay buffer and its pointers, the receive FIFO, the stream enables and timeouts, ``ACQUIRE_TIMEOUTS``, and the link domain as if ``rst_dl_n`` were asserted with it
     - the register port's own state
   * - ``rst_dl_n``
     - the link's transmitter and receiver state, the receive FIFO, the link counters
     - the replay buffer's unacknowledged tokens, all core state
   * - ``rst_axi_n``
     - the AXI4-Lite slave's state, any transaction in progress without a response
     - every ``clk_core`` register, including the stream enables and timeouts

No port accepts a transfer while the logic behind it is in reset. The slice is in reset from the first edge at which it samples ``rst_n`` low. A transfer that completes at that edge is lost with the rest of the slice's state, and every ready and valid of the slice is 0 from the next cycle until the clear ends. After ``rst_core_n`` rises, every ready of the slice ports (``wn_ready``, ``rel_ready``, ``wbk_ready``) stays 0 until the slice has cleared its arrays, at most 300 cycles, and ``tkn_in_ready``, ``tkn_acq_ready`` stay 0 for at least the synchronizer's two cycles. Outputs ``wb_valid``, ``tok_valid``, ``tkn_out_valid`` and ``tkn_gnt_valid`` are 0 during the reset and the clear. After ``rst_axi_n`` rises, the AXI readies stay 0 until the synchronized reset is released. After ``rst_dl_n`` rises, no token crosses the link until the exchange is done.

The L2 must not present an acknowledgement on ``wbk_`` for a writeback issued before a core reset once that reset has ended: it cancels or drains them while the reset and clear last. Writeback numbers start again from 0 after every core reset.
