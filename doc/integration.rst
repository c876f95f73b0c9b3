Integration notes
=================

``rae_quad`` is the release-acquire ordering engine of one L2 quad, delivered as a hard macro for ASAP7. The chip holds sixteen of them, eight on each die. Each contains four placed copies of the hardened slice engine ``rae_slice``, one for each L2 slice of the quad, and the top's logic with its two register files. Behaviour at the ports and registers is specified in the interface specification, and structure and budgets in the design plan.

Figures come from run 056, whose ``make signoff`` of commit 8e29f55 gave SIGNOFF PASS at both levels and whose layouts are the ones handed off, unless a figure names another run (``runs/runs.rst``). Its slice is release 1.1's, rebuilt with every recorded figure equal to run 042's. Release 1.0's figures came from run 028 (commit 7d803aa) and release 1.1's from run 042 (commit ccb1447), and each is in its commit's notes. Figures that rest on the macros' typical-only views are estimates.

Changes since release 1.1
-------------------------

The quad is laid out from RTL that behaves differently from release 1.1 in three cases, beside release 1.1's slice, whose sources and layout are unchanged. Release 1.2 (commit 07be87e) made the first two as a metal-only change of release 1.1's routed quad. The current quad carries all three in its RTL and was laid out again from it in run 056.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
     - current
   * - write to ``QUAD_ID``, ``LINK_STATUS``, ``LINK_CRC_ERRORS``, ``LINK_REPLAYS`` or ``ACQUIRE_TIMEOUTS``, any ``wstrb``
     - ``axi_bresp`` OKAY (``2'b00``), no change
     - ``axi_bresp`` SLVERR (``2'b10``), no change
     - as release 1.2
   * - timeout grant with ``ACQUIRE_TIMEOUTS`` at 0xFFFF
     - the count wraps to 0
     - the count holds at 0xFFFF until a core reset
     - as release 1.2
   * - negative acknowledgement from the partner that names this quad's next new token number
     - the send pointer jumps to it, so a token can leave twice with one replay missing from ``LINK_REPLAYS``, a timer replay can come 256 cycles late, and a running replay can end early
     - as release 1.1
     - nothing moves and nothing is counted (interface specification, section Die link)

No other port behaves differently. Software that wrote read-only registers and expected OKAY must accept SLVERR. A partner quad of release 1.1 or 1.2 works with the current one, because a token that arrives twice is dropped as a copy. The outline, pins, port budgets, power grid and scan chains' ports and lengths are release 1.1's. Placement, clock tree, spare cells and routing are new, and the figures in these notes are run 056's.

Outline and orientation
-----------------------

The block is an L. Its bounding box is 416.352 x 195.21 um (81,276.1 um2), and the notch at its north-east corner, 199.92 x 92.61 um, belongs to the die's L2 crossbar switch. The L itself covers 62,761.5 um2. Coordinates in this document are in um from the south-west corner of the bounding box, with the block in R0.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - ``u_slice0``
     - 5.184 to 136.512
     - 5.13 to 92.61
     - slice in R0
   * - AXI4-Lite channel
     - 136.512 to 148.488
     - 0 to 92.61
     - AXI4-Lite, its clock and reset, scan chain 8
   * - ``u_slice1``
     - 148.488 to 279.816
     - 5.13 to 92.61
     - slice in MY
   * - ``u_slice2``
     - 279.816 to 411.144
     - 5.13 to 92.61
     - slice in MY
   * - channel between the rows
     - 0 to 416.352
     - 92.61 to 102.6
     - top wiring across the L, the token repeater beside ``u_slice2``
   * - ``u_slice3``
     - 5.184 to 136.512
     - 102.6 to 190.08
     - slice in MX
   * - elbow
     - 136.512 to 216.432
     - 102.6 to 195.21
     - top logic, ``u_die_link.u_replay_buffer`` at x 178.264, y 104.592 and ``u_token_vector`` at x 178.264, y 144.192
   * - notch
     - 216.432 to 416.352
     - 102.6 to 195.21
     - outside the block

Inside the block the notch is cut out of the rows and covered by a hard placement blockage and an obstruction on M1 to M9 and Pad, so no cell, wire, strap or pin of the block lies in it. The block's LEF abstract must leave the notch free in the same way, with no obstruction, pin or supply shape there, so that the crossbar switch can be placed and routed in it.

The block was built and signed off in R0 only. Its signal pins lie on the routing tracks that the kit's ``make_tracks.tcl`` sets in the block's own coordinates (M3 at 0.036 um, M4 and M5 at 0.048 um). A chip that sets its tracks the same way keeps them on track by placing the block at a multiple of 0.432 um in x and of 0.048 um in y. A rotation by 90 degrees would turn every pin against its layer's preferred direction. MX, MY and R180 keep the directions but have not been checked against the tracks.

Views
-----

``make handoff``, which ``make signoff`` runs, writes every view that the chip reads into ``build/handoff/<level>/``, from the routed and signed-off databases. The slice's views there are the ones that the quad is built and signed off with. The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), and the kit has one extraction corner, so one SPEF is written.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/rae_quad/``
     - contents
   * - GDS
     - ``rae_quad.gds``
     - the slices' GDS merged, the two register files as empty cells
   * - LEF abstract
     - ``rae_quad.lef``
     - the L on layer OVERLAP with the notch free, signal pins, supply pins on M9
   * - Liberty
     - ``rae_quad_SS.lib``, ``rae_quad_TT.lib``, ``rae_quad_FF.lib``
     - one corner each, written as described below
   * - netlist
     - ``rae_quad.v`` and ``rae_quad_physical.v``
     - without and with taps, fill and supply connections
   * - SPEF
     - ``rae_quad.spef``
     - the top's parasitics, the slices as blocks
   * - SDC, mode ``func``
     - ``rae_quad.sdc``
     - the functional constraints
   * - SDC, mode ``shift``
     - ``rae_quad_shift.sdc``
     - scan shift at the 10 ns test clock

A chip team reads ``rae_quad.sdc`` for the functional mode and ``rae_quad_shift.sdc`` for scan shift. Each is plain SDC, written by ``write_sdc`` from the routed quad after the clock tree (``flow/scripts/handoff_sdc.tcl``), and it contains no ``source`` and no path. Every port budget names its clock, a ``-reference_pin`` register of the block and its value. Sign-off counts a budget from the register nearest the mean clock arrival at each corner, while one file serves every corner, so each clock's budgets count from the one register that lies nearest sign-off's at SS, TT and FF. The file's header states, as ``# reference offset`` lines, how far that register's early and late arrival lie from sign-off's at each corner. The file must be read in the block's own scope, with the kit's library names, with recovery and removal checks and gated-clock checks turned on, and with the kit's ASAP7 clock gates read without the ``when`` condition on their falling-only arc, as sign-off reads them. ``make check-sdc`` reads each file back in a plain OpenSTA session on the handed-off netlist, Liberty and SPEF and holds its worst setup and hold slack to sign-off's at SS and FF.

The Liberty views carry the block's on-chip variation in their check arcs (5% on cells and nets and 10% on the typical-only register files and SRAMs), because they are written from copies of the kit's libraries and of the SPEF that hold the derates (plan, section Clocks). Their clock-to-output arcs are nominal, so that the chip's own derate applies to them as to any cell, and each is a table over the edge at its clock port (0 to 40 ps) and the load. A clock-to-output arc holds the latest path to its output, so the chip must derate the block's early delays by 0.90, not 0.95, for hold out of the block. Each file's header states this by port group.

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rae_quad]

Each setup arc in the views is a table over the edge at its data pin (0 to 160 ps) and at its clock pin (0 to 40 ps), so the chip's timer takes it at the edges that the chip delivers. At SS an arc grows by up to 0.4 ps for each ps of a slower data edge and shrinks by about 0.25 ps for each ps of a slower clock edge. The hold arcs are single values written with sharp edges at the data and clock pins. A slower data edge only makes them pessimistic, but a slower edge at the quad's clock ports raises the hold requirement by about 0.25 ps for each ps at SS (0.15 ps at FF), which the chip must add for an edge that it does not hold sharp. ``make check-views`` holds the quad's hand-off views to the quad's own analysis at every port group, and the quad's analysis through the slices' views to flat timing across every slice's edge (plan, section Clocks). In run 056 the quad's analysis through the slices' views read at most 0.5 ps optimistic against flat timing, and the quad's hand-off views at most 0.3 ps optimistic against the quad's own analysis, with hold out of the block 1.6 to 10.7 ps pessimistic under the 0.90 early derate.

Pins
----

The block has 688 signal pins and its two supply pins. Pins on the outer south and north edges stand on the die edge. Pins on the notch's edges stand one track (48 nm) inside the L. Every pin is 0.384 um long and 0.024 um wide, on the track through its centre.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - layer
     - pins
     - count
   * - south, under ``u_slice0``
     - x 6.972 to 134.7
     - M5
     - ``sl0_*``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 88
   * - south, AXI4-Lite channel
     - x 136.557 to 148.428
     - M3 and M5, alternating
     - ``clk_axi``, ``rst_axi_n``, ``axi_*``, ``scan_in[8]``, ``scan_out[8]``
     - 102
   * - south, under ``u_slice1``
     - x 150.3 to 278.028
     - M5
     - ``sl1_*``, ``scan_in[3:2]``, ``scan_out[3:2]``
     - 88
   * - south, under ``u_slice2``
     - x 281.628 to 409.356
     - M5
     - ``sl2_*``, ``scan_in[5:4]``, ``scan_out[5:4]``
     - 88
   * - north, over ``u_slice3``
     - x 6.972 to 134.7
     - M5
     - ``sl3_*``, ``scan_in[7:6]``, ``scan_out[7:6]``
     - 88
   * - notch, west edge (x 216.192)
     - y 103.068 to 193.692
     - M4
     - ``clk_core``, ``rst_core_n``, ``cfg_quad_id``, ``scan_en``, ``tkn_*``, in that order from the south
     - 100
   * - notch, south edge (y 102.36)
     - x 216.684 to 282.204
     - M5
     - ``clk_dl``, ``rst_dl_n``, ``dl_*``, ``scan_in[9]``, ``scan_out[9]``, in that order from the west
     - 134

Each ``slN_`` pin stands straight across from the slice pin that it feeds, so the four groups repeat the slice's own order, mirrored for ``u_slice1`` and ``u_slice2``. The scan pins of chains 0 to 7 stand in the same way beside their slice's scan pins. ``VDD`` and ``VSS`` are the M9 straps described below.

The slice's own pins, for checking the merged GDS and for flat timing, are on M5.

.. list-table::
   :header-rows: 1

   * - ``rae_slice`` edge (R0)
     - pins
     - count
   * - south (outer)
     - ``wn_*``, ``rel_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``wbk_*``, ``wb_*``
     - 90
   * - north (inner), east of the macro row
     - ``clk_core``, ``tok_*``
     - 23

Power grid and bumps
--------------------

The supply pins are the M9 straps, and M8 and M9 carry no signals. Both layers carry straps 1.6 um wide at a pitch of 6.4 um for each net, VDD and VSS alternating 3.2 um apart, M9 running north to south (VDD at x = 6.28 + 6.4k, VSS at x = 3.08 + 6.4k) and M8 east to west. The 64 VDD and 65 VSS straps on M9 run from y 1.071 to 194.139 west of the notch and end at y 101.6, one micron short of it, east of x 216.432. Below them the top has M7 straps at 10.8 um, M5 and M6 straps at 5.4 um, and M5 and M6 straps of their own at 2.16 um over each register file. The slices' M6 straps are their supply pins, taken up by M7.

The IR-drop figures assume supply bumps on a 40 um pitch from (20, 20), VDD where the column and row numbers add up to an even number and VSS where they add up to an odd one, so the nets alternate in every row and column. Each bump is a 16 um pad that lands on the two or three M9 straps of its net beneath it. Of the 50 positions, 41 land (20 VDD and 21 VSS). Eight lie over the notch, and the pad at (220, 140) covers no VDD strap. ``signoff/rae_quad.bumps.toml`` holds the 866 feed points of these pads (414 VDD and 452 VSS, 1.6 um apart along each strap), as ``flow/scripts/finish.tcl`` writes them, and ``make check-bumps`` compares the two.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
     - run
   * - static drop in the top
     - 1.45% (10.1 mV)
     - 1.17% (8.2 mV)
     - 1.9%
     - 056
   * - static drop in the slice
     - 0.41% (2.9 mV)
     - 0.40% (2.8 mV)
     - 0.6%
     - 042 and 056
   * - sum of both levels
     - 1.86%
     - 1.56%
     - 2.5%
     - 056

The drop is counted from the block's M9 pins with ideal supplies at the feed points, so the drop of the chip's grid and bumps above M9 comes on top of it. A chip with a coarser bump pitch, or with pads that do not cover the straps in this way, must recheck the top's share. In run 056 the worst point of both nets lies at the token vector's register file (x 182.4, y 158.1 um), 10.1 mV on VDD and 8.2 mV on VSS, as ``runs/regions.py`` finds it in sign-off's voltage maps. The grid's derivation and the runs that led to it are in the plan (section Power) and in ``runs/006-quad-grid-and-flat-timing.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - entry
     - period
     - mean arrival at the port registers, SS / TT / FF
     - port register skew at SS
   * - ``clk_core``
     - notch west edge, M4, y 103.068, at the inner corner
     - 1,250 ps
     - 526 / 385 / 306 ps
     - 18 ps
   * - ``clk_axi``
     - south edge, AXI4-Lite channel, M3, x 136.557
     - 2,500 ps
     - 143 / 103 / 81 ps
     - 8 ps
   * - ``clk_dl``
     - notch south edge, M5, x 216.684
     - 1,111 ps
     - 198 / 142 / 111 ps
     - 13 ps

The arrivals and skews are those of run 056's sign-off report (the port register skew limits are 62.5, 125 and 55.6 ps). Over all registers of the top the skew is 98 ps and the worst clock-pin transition 26 ps at TT (at ``u_axi_slave.write_address[2]_reg``, limit 60 ps). Each clock enters the top's own tree at its port. The slices hang on the ``clk_core`` tree by their ``clk_core`` pins, and each slice adds its own tree of 300 ps at SS.

``clk_axi`` is ``clk_core`` divided by 2 outside the block. The constraints define it as a clock generated from the ``clk_core`` port, divided by 2 with no shift or inversion, so each rising edge of ``clk_axi`` at its port coincides with every second rising edge of ``clk_core`` at its port. The chip's divider should keep that phase at the block's pins. Every path between the two clocks passes a synchronizer and is bounded by ``set_max_delay 1250 -ignore_clock_latency`` without a hold check, so a phase error of the divider moves no path inside the block. It moves only the chip's own AXI4-Lite paths. ``clk_dl`` is asynchronous to both.

In the shift mode each clock port takes its own 100 MHz test clock.

Slice clock-pin transition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's timing views write their hold arcs for a transition of 35 ps at its ``clk_core`` pin, the value of ``clock_pin_transition`` in ``flow/levels/rae_slice.tcl``, and their setup and clock-to-output arcs as tables over that edge from 0 to 40 ps. A slower edge delays the slice's own tree beyond what the views hold, so the quad must deliver an edge at least that fast. Each slice's pin is driven by a ``BUFx12`` beside it, and ``make check-clock-pins`` holds every slice's pin to 35 ps at SS, TT and FF in both modes.

Port budgets
------------

The block is timed with the following share of each cycle left outside, as input and output delay counted from the mean clock arrival at the block's port registers. Every input, the clock ports included, is driven by ``BUFx2_ASAP7_75t_R``, and every output drives 5 fF. Every port has a buffer inside the block. The functional budgets are the locked ones of ``signoff/rae_quad.limits.toml``, and the rest come from ``constraints/rae_quad.sdc``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - period
     - outside share, in and out (max)
     - min
   * - ``sl0_*`` to ``sl3_*``
     - ``clk_core``
     - 1,250 ps
     - 500 ps
     - 0
   * - ``tkn_*``
     - ``clk_core``
     - 1,250 ps
     - 625 ps
     - 0
   * - ``dl_*``
     - ``clk_dl``
     - 1,111 ps
     - 610 ps
     - 0
   * - ``axi_*``
     - ``clk_axi``
     - 2,500 ps
     - 1,125 ps
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 1,250 ps
     - 625 ps
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_axi``
     - 2,500 ps
     - 1,250 ps
     - 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_dl``
     - 1,111 ps
     - 555 ps
     - 0

A minimum of 0 means that the chip must hold each input until the mean clock arrival at the port registers, and may take each output no earlier. Clock uncertainty is 38 ps for setup and 8 ps for hold. In the shift mode every port has 2,500 ps of the 10 ns test cycle on each side.

``cfg_quad_id`` and the three resets have no budget. Inside the block each is bounded by ``set_max_delay`` from its port, 1,250 ps for ``cfg_quad_id``, ``rst_core_n`` and ``rst_axi_n`` and 1,111 ps for ``rst_dl_n``, and has no hold check. ``scan_en`` is held at 0 by case analysis in the functional mode and at 1 in the shift mode, so it is not timed. It must settle before the first shift edge and before functional operation resumes.

Resets
------

Each domain has its own active-low reset port, and no order among them is required.

.. list-table::
   :header-rows: 1

   * - port
     - entry
     - synchronized in
     - minimum low time
   * - ``rst_core_n``
     - notch west edge, M4
     - ``clk_core``, and again in ``clk_dl`` for the link
     - 40 ns, 32 ``clk_core`` cycles
   * - ``rst_axi_n``
     - south edge, AXI4-Lite channel, M5
     - ``clk_axi``, and again in ``clk_core`` for the register port's core side
     - 40 ns, 16 ``clk_axi`` cycles
   * - ``rst_dl_n``
     - notch south edge, M5
     - ``clk_dl``
     - 40 ns, 36 ``clk_dl`` cycles

No ASAP7 scan flop has an asynchronous reset, so each port enters a two-flop synchronizer (``rae_reset_sync``) that samples it as data. A reset therefore acts only while the clocks run, and it must be held low for at least 40 ns with every clock running, because a core reset also reaches the link domain and an AXI4-Lite reset also reaches the core side of the register port. Assertion takes effect within three cycles of the domain's clock and release within two or three. The slices take the top's synchronized core reset as ``rst_n``.

At power-up the chip starts all three clocks, holds the three resets low for at least 40 ns and then releases them in any order. After ``rst_core_n`` rises, the slices write zero to all 256 rows of their arrays and keep every slice port's ready low for at most 300 ``clk_core`` cycles. After ``rst_core_n`` or ``rst_dl_n`` rises, the link sends no token until both ends have exchanged. Each reset may also be used alone later, with the effects given in the interface specification (section Resets).

Connections
-----------

Each group of ports ``slN_`` goes straight to slice ``N``, with nothing between them but the port buffers. For each slice the L2 must keep these rules.

* Every writeback is acknowledged exactly once on ``wbk_``, with its ``wb_id``, in any order. An acknowledgement of a number that is not outstanding is a protocol error.
* The slice keeps up one writeback a cycle as long as every acknowledgement returns within 112 cycles of its writeback. Later acknowledgements slow the writebacks and never lose one.
* Writeback numbers start again from 0 after every core reset. Acknowledgements of writebacks issued before a core reset must be discarded by the L2 and never presented after the reset has ended.
* A release covers every notice accepted at or before the release is accepted, so notices for a stream must be accepted before the release that should cover them.

The die's token network must deliver every token that a quad sends on ``tkn_out`` to ``tkn_in`` of each of the other seven quads of the die. It may merge tokens of one quad and stream into the latest one, but the latest one must arrive. A token delivered back to its sender is harmless. Acquire requests arrive on ``tkn_acq_`` with an 8-bit tag, which returns with the grant on ``tkn_gnt_``.

``cfg_quad_id[3:0]`` is the quad's number, unique over the chip's 16 quads. It must be tied, or held constant while ``rst_core_n`` is high and for three ``clk_core`` cycles after it falls, and may change only later in a core reset.

Die link
~~~~~~~~

Each quad has exactly one partner quad on the other die. ``dl_tx_valid`` and ``dl_tx_flit`` of one quad connect to ``dl_rx_valid`` and ``dl_rx_flit`` of its partner, in both directions. The die-to-die path must deliver the flits of one direction in the order sent, each intact or with a bad CRC, at most one a cycle in the receiving quad's ``clk_dl``. Both flit ports are flops inside the quads (the transmitter's flit register and the receiver's port register).

A transmitter sends token ``n`` only while ``n`` is less than 16 after the latest acknowledgement it has received, because the partner's receive FIFO has 16 entries. The round trip is counted in ``clk_dl`` cycles from the cycle in which a quad sends token ``n`` to the first cycle in which the acknowledgement of that token lets it send token ``n + 16``. In the RTL of both ends it runs through the sender's replay buffer read and flit register, the receiver's port register, CRC check and FIFO write, the write pointer's two-flop synchronizer into the receiver's ``clk_core`` and the read there, the read pointer's synchronizer back into ``clk_dl``, the receiver's acknowledgement and flit registers, and the sender's port register, received-flit register and latest acknowledgement. With the flit ports wired straight together, so that each port register samples the partner's flit register at its next edge, and with the receiver's core side taking each token at once, that comes to 12 to 14 cycles, depending on the phases of the receiver's ``clk_core`` and of the two ``clk_dl``. Every ``clk_dl`` cycle that the die-to-die path adds in either direction adds one cycle to it.

The link therefore sends one flit a cycle while the round trip is at most 16 cycles, and 16 flits a round trip beyond it, so its rate is ``min(1, 16 / round_trip_cycles)`` flits a ``clk_dl`` cycle.

.. list-table::
   :header-rows: 1

   * - cycles added by the die-to-die path, both directions together
     - round trip
     - flits a cycle
   * - 0
     - 12 to 14
     - 1
   * - 2
     - 14 to 16
     - 1
   * - 4
     - 16 to 18
     - 0.89 to 1
   * - 8
     - 20 to 22
     - 0.73 to 0.80
   * - 16
     - 28 to 30
     - 0.53 to 0.57

The window of 16 thus covers the present round trip with up to one added cycle in each direction, and a longer die-to-die path lowers the rate. Tokens enter the replay buffer and leave the receive FIFO at most one a ``clk_core`` cycle, which is 0.89 of a ``clk_dl`` cycle, so the cores never offer more than that. Apart from the rate, the exchange after a reset needs the round trip from a flit leaving ``dl_tx_flit`` to the partner's answer arriving at ``dl_rx_flit`` to stay under the 40 ns of a link reset (review row M3).

Scan
----

``scan_en`` is 0 in the functional mode and 1 in shift. It is also the test enable of every clock gate, so every gated clock runs during shift. Every flop of both levels is a scan flop, and no chain leaves its clock domain. The ASAP7 scan flops have only a QN output, so every flop inverts the bit that it passes on, and a chain of odd length returns the pattern inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ``scan_in`` and ``scan_out``
     - length
     - pattern out
   * - 0
     - ``clk_core``
     - south, under ``u_slice0``
     - 2,187
     - inverted
   * - 1
     - ``clk_core``
     - south, under ``u_slice0``
     - 2,186
     - as sent
   * - 2, 3
     - ``clk_core``
     - south, under ``u_slice1``
     - 2,186
     - as sent
   * - 4, 5
     - ``clk_core``
     - south, under ``u_slice2``
     - 2,186
     - as sent
   * - 6, 7
     - ``clk_core``
     - north, over ``u_slice3``
     - 2,186
     - as sent
   * - 8
     - ``clk_axi``
     - south, AXI4-Lite channel
     - 76
     - as sent
   * - 9
     - ``clk_dl``
     - notch south edge
     - 766
     - as sent

Chain ``2N + k`` enters slice ``N`` at its ``scan_in[k]`` and continues after the slice's ``scan_out[k]`` through the top's own ``clk_core`` flops, so each of chains 0 to 7 holds one slice chain of 1,692 flops. The lengths are those of ``build/rae_quad/scan_chains.txt`` and ``build/rae_slice/scan_chains.txt``, from the placements of run 056, which hold 4 x 3,384 slice flops and 4,795 top flops. The scan shift simulation of run 056's routed layouts shifts a pattern through all ten chains of the quad and both chains of the slice. Shift-mode setup slack is +6.8 ns at SS.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs after tape-out. Each group stands in one row and holds ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` and ``DFFHQNx1``, with a ``TIELOx1`` that holds every input of the group low, the flop's clock included. Every output is open, and no spare is in a scan chain. The instances are named ``spare_<group>_<kind>`` (kinds ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``ao22``, ``dff``, and ``tie`` for the tie cell), and the flow lists each one with its cell and place in ``build/<level>/spares.txt``.

The groups are placed on a fine pitch in the channels between blocks, macros and blockages, where a fix is most likely, then on a coarse grid over the core, and then next to any register that is still farther than the reach from every group. The plan gives the rule (section ECOs and spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of the level's standard cells
     - every register within
   * - ``rae_slice``
     - 28
     - 280
     - 1.48%
     - 14.4 um
   * - ``rae_quad``
     - 29
     - 290
     - 1.49%
     - 26.1 um

A change that uses a spare flop connects its ``CLK`` to the nearest leaf net of the ``clk_core`` tree, and its reset is built from the group's ``nor2`` or ``aoi21``, as the function's registers are reset synchronously.

Estimates from the typical-only macro views
-------------------------------------------

``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64`` have typical views only (0.218 ns clock to output and 0.050 ns setup at every corner). The constraints derate them by 10% early and late, against 5% on cells and nets, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - timing of the slice's paths through its arrays (the array pipeline's decision and data paths)
     - within the slice's +18.3 ps setup at SS and +12.1 ps hold at FF
     - 056
   * - timing of the quad's paths through the token vector and the replay buffer
     - within the quad's +23.6 ps setup at SS and +10.4 ps hold at FF
     - 056
   * - slice power at the typical corner, workload
     - 25.5 mW, 21.2 mW of it in the arrays
     - 056
   * - quad power at the typical corner, workload
     - 120.0 mW, 115.1 mW of it in the slices and register files
     - 056
   * - static IR drop, from 3 mW for each ``fakeram_256x64`` and 2 mW for each register file
     - 1.45% VDD, 1.17% VSS in the top, 0.41% in the slice
     - 056

Cycle counts (grant latency, token and writeback rates, the die-link round trip) come from simulation and the RTL and do not depend on these views.
