Protocol and pipeline models
============================

The ordering rules of the release-acquire protocol, the die link and the two pipelines that read and later write protocol state are checked with Murphi models before and beside the RTL. Each model is built with rumur, compiled with ``cc -O2 -mcx16`` and run by ``make model``, which calls ``model/run_models.sh``. The run is not part of CI. Every case must finish within five minutes on four threads, and deadlock detection is on (a state with no enabled rule is an error). Each model is kept at the smallest size at which requests collide.

Every fix that a model relies on is a constant in the model. ``run_models.sh`` runs each model with its fixes and must see no error, and then runs it once with each fix turned off and must see the counterexample that the fix removes. A case that times out, fails to build or gives any other result fails the run.

.. list-table::
   :header-rows: 1

   * - model
     - covers
     - size
   * - ``model/release_acquire.m``
     - slice releases with writebacks and acknowledgements, conflict writebacks, the join, the token network, the die link, the token vectors and acquires, a core reset of one quad
     - one ordered and one colliding stream, two slices of one line, two releases per slice, two writebacks outstanding per slice, three quads
   * - ``model/die_link.m``
     - both ends of the die link with replay, negative acknowledgements, the replay timer, the exchange, link and core resets, the receive FIFO
     - window 2, sequence numbers modulo 3, two flits in flight each way, three tokens in the replay buffer
   * - ``model/slice_pipeline.m``
     - the slice's array pipeline cycle by cycle, with rules 1 to 4 of the plan, the notice queue, the conflict queue and a row buffer
     - 2 rows of 2 lines, 2 streams, 2 notice entries, 2 conflict entries
   * - ``model/token_vector.m``
     - the token vector's two-cycle update loop with its forwarding, and the reads of a newly queued acquire
     - 4 quads in 2 rows of 2 fields, epochs 1 and 2

Release and acquire messages
----------------------------

Quad A has two slices that take write notices and releases of the ordered stream (stream 0). A notice of the colliding stream (stream 1) to a line that is dirty under stream 0 queues a conflict writeback. A release walks the slice's row, issues a writeback for a matching line, waits for the conflict queue's tail, records its last writeback and completes when every writeback up to it has been acknowledged. The L2 acknowledges outstanding writebacks in any order. The join sends a quad token when both slice entries are valid and later than the last token sent, and the token goes to quad A's own vector, over the token network to quad C on the same die and over the die link to quad B, which passes it on to its own token network.

Each piece of stream 0 data carries the epoch of the first release accepted after it. An acquire of epoch E is granted at a quad as soon as that quad's entry for quad A has reached E, with the other quads taken as reached, so the ownership check is an invariant on every valid vector entry: no data of a release up to its epoch may still be dirty, queued or unacknowledged. The model also checks that slice tokens arrive at the join in order, that no vector entry passes the epochs of the releases accepted, that the epochs passed on to quad B's token network never go backwards, and that every release can complete.

The die link is reduced here to an in-order channel that, after a link reset, sends again from the oldest unacknowledged token. Its flit-level behaviour is the subject of the die-link model. A core reset of quad A clears its slices, join, vector and replay buffer, and the L2 drops the writebacks in flight, as the specification requires.

Left out: epoch wrap-around (epochs are 1 and 2), so the serial-arithmetic failure of an entry that reads 0 after a reset is not reproduced, although the valid bits that fix it are modelled. Releases of stream 1, the releases of quads B and C, disabled streams and timeouts are not modelled, and each slice has one line.

Die link
--------

Both ends run the same protocol over two ordered channels of two flits each. Any flit in flight can fail its CRC, which the receiver sees as a drop. The core side of each end writes tokens into the replay buffer and takes tokens from the receive FIFO at any time, so it can stall for as long as it likes. Each token carries its index in the order written, and the model checks on delivery that tokens arrive in that order, that a token is skipped only if a core reset at the sender discarded it, and that a token is delivered twice only if it was written before an exchange. A token may be retired from the replay buffer only after the partner's core side has taken it. The receive FIFO must never overflow, and from every state every token written must still be able to retire (a liveness property), which covers recovery after any number of errors, resets and stalls.

The window is 2 and sequence numbers count modulo 3. A transmitter compares an acknowledgement with its at most W sent and unacknowledged numbers, a negative acknowledgement with the same range and its end, and the next number to send with the latest acknowledgement plus W. All three stay unambiguous when the modulus exceeds W, so W + 1 is the smallest modulus, and the model passes with it. With modulus 2 a window of 2 cannot be numbered at all. The design's window of 16 with numbers modulo 256 meets the same bound with a wide margin.

The three timers are abstracted. The replay timer may expire only when every flit of its own end has arrived and no acknowledgement that would retire a token is in flight or about to be sent, because 256 ``clk_dl`` cycles exceed the link's round trip. The exchange timer may expire only when no request or reply is in flight. The acknowledgement refresh (below) may happen whenever an end has nothing else to send, except that a repeat of the value that the partner already holds is left out because it changes nothing.

Decisions made where the specification is open:

* The first drop after an exchange draws a negative acknowledgement, as the first drop after a token written into the receive FIFO does.
* A link reset keeps the replay buffer's oldest number and contents, forgets which tokens were sent, and sends again from the oldest after the exchange.
* "Already replaying from that number" means that the current replay started at that number and has not yet caught up. A negative acknowledgement that names the next new number moves nothing, and one outside the sent range is ignored.
* The credit limit is taken from the latest acknowledgement received, even when it lies before the oldest unacknowledged number.
* A reset is modelled as instantaneous, followed by a period in which the end drops everything and sends nothing. The period ends only when the link's round trip has passed (the constant ``LONG_RESET``).

Checked configurations: two CRC errors with tokens in both directions; one error with two link resets, two core resets, or one of each, with four tokens in one direction.

Left out: link counters, the 64-bit flit format and the CRC itself, the crossing between ``clk_core`` and ``clk_dl``, and flits that arrive with a good CRC but wrong contents.

Slice array pipeline
--------------------

One rule is one clock edge. In each cycle the model chooses the inputs (a notice, a release, ``wb_ready``) and, when both may issue, whether the arbiter takes the merge or the walker read, which covers the walker's one slot in eight. The operation in the second stage writes at the edge, the operation issued in the cycle reads at the edge or takes the forwarded row, and the writeback port drains one line. A sequential reference applies each operation whole at its issue. The model checks that the second stage always works on exactly the reference row, that the array equals the reference whenever the pipeline is empty, that neither the conflict queue nor the row buffer overflows, and that at the end of a walk no line written by a notice accepted before the release (or in the same cycle) is still dirty.

The arbiter uses the queue counts at the start of the cycle. A merge in the second stage lets only an operation on its own row issue, which takes the forwarded row. A walker write in the second stage cancels whatever issues in that cycle, and a cancelled notice stays at the head of its queue.

Left out: sectors (each line has one, so a merge sets the line dirty and tags it), more than one release walking at a time, the release table and writeback numbers, and the second row buffer. An earlier run with two row buffers did not finish within five minutes. Rule 3 is still exercised with one.

Token vector loop
-----------------

A token is read at the edge at which it is accepted, compared and merged in the next cycle into the holding register, and written at the edge after. A newly queued acquire is placed in the queue first and then reads its stream's rows through the same read port. The compare stage takes the newest row from the holding register, then from the write of its own read edge, then the read data. It sets an acquire's reached bit when the entry has reached the acquire's epoch. The model checks that no reached bit is set before the reference vector has reached the epoch, that no acquire is granted early, and that once an acquire has read every row and the loop is empty its reached bits equal the reference.

Left out: serial epoch arithmetic, more than one stream and more than one waiting acquire, the grant queue, timeouts and the crossbar's sources.

Results
-------

The cases below ran on four threads with rumur 2025.02.02. States are distinct states explored, and a failing case stops at its first counterexample.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - setting
     - result
     - states
     - seconds
   * - ``link_errors``
     - die_link
     - 2 CRC errors, 3 tokens one way and 1 back
     - no error
     - 2,677,713
     - 55
   * - ``link_resets``
     - die_link
     - 1 error, 2 link resets, 4 tokens
     - no error
     - 1,284,132
     - 19
   * - ``link_core_resets``
     - die_link
     - 1 error, 2 core resets, 4 tokens
     - no error
     - 1,860,954
     - 25
   * - ``link_both_resets``
     - die_link
     - 1 error, 1 link and 1 core reset, 4 tokens
     - no error
     - 2,624,485
     - 39
   * - ``link_no_ack_refresh``
     - die_link
     - no acknowledgement refresh, 1 error
     - liveness violated
     - 949,329
     - 16
   * - ``link_request_ack_taken``
     - die_link
     - request's ack taken, 1 link reset
     - token retired before delivery
     - 992
     - 0
   * - ``link_short_reset``
     - die_link
     - reset shorter than the round trip, 2 link resets
     - token retired before delivery
     - 150,015
     - 1
   * - ``slice_pipeline``
     - slice_pipeline
     - rules 1 to 4
     - no error
     - 415,146
     - 128
   * - ``slice_no_cancel``
     - slice_pipeline
     - only walker reads cancelled (R1)
     - stage 2 works on a stale row
     - 2,832
     - 0
   * - ``slice_no_reserve``
     - slice_pipeline
     - no conflict entry reserved (R2)
     - conflict queue overflow
     - 15,440
     - 0
   * - ``slice_early_walk``
     - slice_pipeline
     - walk before earlier notices merge (rule 4)
     - walk missed a line
     - 2,452
     - 0
   * - ``token_vector``
     - token_vector
     - forwarding from both stages
     - no error
     - 228,493
     - 8
   * - ``token_vector_no_edge_forward``
     - token_vector
     - no forwarding from the own edge's write (R7)
     - acquire misses a token
     - 18,016
     - 0
   * - ``release_acquire``
     - release_acquire
     - with a core reset and a link reset
     - no error
     - 2,215,993
     - 43
   * - ``release_no_tail``
     - release_acquire
     - no wait for the conflict tail (R3)
     - acquire granted early
     - 4,470
     - 0
   * - ``release_forward_all``
     - release_acquire
     - every die-link token passed on
     - epoch goes backwards
     - 881,521
     - 4

Findings
--------

The hazards of the design review (R1, R2 and R7 in the pipelines, R3 in the message model) each give a counterexample when their fix is turned off, and none remains with the fixes in place. The models found the following faults in the specification. Each is written as the sequence of events that shows it, and each fix is in the models.

**Lost acknowledgement stops the link.** An acknowledgement that changes travels in one flit only. (1) Side A sends token n and side B accepts it, but B's core side does not take it for 256 ``clk_dl`` cycles. (2) A's replay timer expires and A sends n again. (3) B drops the copy, which is its first drop after an accepted flit, and queues a negative acknowledgement naming n + 1. (4) B's core side takes n, so B's ack becomes n + 1. (5) The negative acknowledgement, carrying ack n + 1, fails its CRC. (6) B now drops silently until n + 1 arrives, and its ack equals the value in its last flit, so it sends nothing. A sends n again every 256 cycles and B drops it. n is never retired, and with A's window full no later token is sent, so one CRC error stops the link. A second form follows a link reset at A while B's receive FIFO holds c of A's tokens: B's reply carries an ack c numbers before A's oldest, so A may send nothing, and when B's single idle flit with the new ack fails its CRC, A, which has sent nothing since its reset, has no replay to start. Fix: an end whose link is up sends an idle flit with its current ack after every 256 ``clk_dl`` cycles in which it has sent no flit.

**An exchange request retires tokens that were never received.** (1) A has sent token 255 (more generally, numbers whose unacknowledged range wraps through 0) and has no acknowledgement for it. (2) B's link domain is reset alone, and its receiver restarts with expected number 0 and an empty FIFO. (3) B's exchange request carries ack 0. (4) A takes 0 as the latest acknowledgement, and since 0 lies in its sent and unacknowledged range, it retires 255. (5) After the exchange A sends from its new oldest number, so token 255 is lost. A core reset of B gives the same sequence. Fix: the ack of an exchange request is ignored. An end that receives a request takes its own oldest unacknowledged number as the latest acknowledgement, because the requesting end's receive FIFO is empty.

**A reset shorter than the round trip lets a stale exchange through.** (1) B's link is reset and B sends request R1. (2) B is reset again and sends R2. (3) A answers R1 with reply P1 and sends its tokens from its oldest. (4) B takes P1, adopts A's oldest as expected and accepts a full window of tokens, which its core side does not yet take. (5) A receives R2, adopts B's number again, takes its own oldest as the latest acknowledgement, answers with P2 and sends its tokens again with a full window. (6) B takes P2, moves its expected number back while its FIFO still holds the window, and accepts the next token: the receive FIFO overflows. (With the model's modulus of 3 the same sequence shows first as B's ack, now c numbers behind its expected number, falling inside A's unacknowledged range, so that A retires a token that B never delivered.) The same stale reply arriving after a core reset at B lets an acknowledgement meant for B's old numbering retire a new token. Fix: the minimum reset length must exceed the link's round trip, that is the flight time in both directions and the partner's time to reply, so that every flit sent toward an end before or during its reset, a reply to an earlier request included, arrives while the end is in reset and is dropped. With the stated minimum of 36 ``clk_dl`` cycles the round trip must stay below 40 ns.

**Repeated die-link tokens go backwards on the token network.** (1) Quad A sends quad tokens of stream s at epochs 1 and 2 over the die link. (2) Quad B applies both and passes both on to ``tkn_out``. (3) B's link is reset before its acknowledgement reaches A. (4) After the exchange A sends both tokens again. (5) B passes epoch 1 on to ``tkn_out`` after epoch 2, although the specification says that the epochs reaching each destination never go backwards. The vector itself is unaffected. Fix: a token from the die link is passed on to ``tkn_out`` only when it changed the vector entry, which is either invalid or earlier. Only the die link writes the partner quad's entries, so nothing is lost.

The first three fixes change the die-link section of the interface specification, and the fourth its token flow. The bench tests that follow from them are: a CRC error on the negative acknowledgement drawn by a timer replay while the receiving core side is stalled; a link reset at one end while the other end's unacknowledged range wraps through 0; two link resets of one end in quick succession at the minimum length; and a link reset after two tokens of one stream have been passed on but not acknowledged, checking ``tkn_out`` for an epoch that goes backwards.
