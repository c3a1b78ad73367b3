Integration notes
=================

``mvs_engine`` is delivered as a hard macro of 259.20 by 172.80 um on ASAP7, for
eight placements in the vision processor. Signals are routed on M2 to M7 inside
the block, and M8 and M9 carry only the supply grid, which the processor
continues over the block. Ports and registers are given in the Swansdown-MVS
engine interface, and behaviour in the Swansdown-MVS engine specification.

Views
-----

``make views`` writes the views into ``build/mvs_engine/views`` from the final
routed database, whose stem is named by ``VIEWS_SOURCE`` (default
``build/mvs_engine/pnr/9_final``). ``make views-check`` then compares them with
the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``mvs_engine.gds``
     - copy of the final GDS
   * - netlist with scan
     - ``mvs_engine.v``
     - copy of the final netlist
   * - abstract
     - ``mvs_engine.lef``
     - the router's abstract writer
   * - constraints by mode
     - ``mvs_engine.func.sdc``, ``mvs_engine.shift.sdc``
     - the mode's constraints, written back with the clock tree built
   * - timing model
     - ``mvs_engine.SS.lib``, ``mvs_engine.TT.lib``, ``mvs_engine.FF.lib``
     - one session a corner, mode ``func``
   * - parasitics
     - ``mvs_engine.SS.spef``, ``mvs_engine.TT.spef``, ``mvs_engine.FF.spef``
     - OpenROAD's extraction from the DEF with the platform's rules

The timing models are written from the functional constraints without
``set_driving_cell``, because the processor times the block with its own
drivers, and from the delivered SPEF. The parasitics are extracted as sign-off
extracts them, and on layout-3 the file equalled sign-off's line for line. The
router's own extraction gave 11% more capacitance and moved port arcs by up to
32 ps at TT, so it is not used. The kit has one set of extraction rules, and the
three SPEF files hold the same values. In the written constraints each port
delay is referred, by ``-reference_pin``, to the flip-flop whose clock arrival
is nearest the mean of its clock, as the layout applied it.

The memories have typical timing only, and the block's constraints derate their
arcs by 10% at every corner. Every timing model therefore rests on typical
memory arcs and is an estimate. Its ``comment`` attribute says so.

Use of the timing model
~~~~~~~~~~~~~~~~~~~~~~~

The processor must time the model with propagated clocks. With ideal clocks,
OpenSTA subtracts the block's clock tree delay from its arcs. Setup and hold
arcs already hold the block's on-chip variation (5% on cells and wires, 10% on
the memories), because derates act on delays and not on checks. Clock-to-output
and clock tree arcs are nominal, and the processor's derates apply to them. An
output pin's capacitance is the wire inside the block, which the timer adds to
the processor's load.

The model writer leaves out exceptions with ``-to``. The arcs from ``rst_n``
and ``reg_rst_n`` are therefore timed as setup arcs, and ``reg_rst_n`` has
arcs to ``reg_ack``, which the block's constraints leave untimed. Both resets
are asynchronous at the processor, as described under Resets and register port.

Check of the views
~~~~~~~~~~~~~~~~~~

``scripts/compare_views.py`` compares every pin of the abstract with the DEF
(name, direction, layer, shape and edge), the supply pins and M8 and M9 straps,
and every port arc of the three models with flat timing of the delivered
netlist and SPEF in OpenSTA. Inputs are timed there with the constraints'
derates and outputs and clock insertion without them, each port with a delay
of 0 on its own clock. An arc may be 2 ps optimistic or 8 ps pessimistic, and a
pin shape may move by 1 nm. The models are timed with each gate input on its
own arc, as a timer that reads Liberty times it; the layout tool's default,
which times inputs on one net as switching together, made one hold arc 9.8 ps
pessimistic in run views-2. In the views check on the final database of
release 1.1 (run views-3), all 308 pins and 158 straps agreed, the clock tree
arcs agreed within 0.12 ps, and all 602 arcs of each corner were within 0.81 ps
of flat timing, the farthest the late arc of ``scan_out[3]`` at TT.

Pins
----

Pins are 24 nm wide and 84 nm deep, on the die edge. The south edge holds the
memory row and has no pins. Positions are distances along the edge from the
south-west corner, taken from the final DEF (runs vt-1 and vt-2, which agree).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - ``tile_tdata[127:0]``
     - y 45.132 to 74.796
   * - west
     - M4
     - ``tile_tvalid``, ``tile_tready``, ``tile_tlast``, ``tile_tuser[2:0]``
     - y 81.036 to 83.244
   * - east
     - M4
     - ``res_tdata[63:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - y 87.180 to 93.516
   * - east
     - M4
     - ``res_done``
     - y 138.252
   * - north
     - M5
     - ``clk``, ``scan_en``
     - x 132.684, 134.316
   * - north
     - M5
     - ``scan_out[7:0]``
     - x 74.316 to 75.276
   * - north
     - M5
     - ``scan_in[7:0]``
     - x 2.028 to 256.908
   * - north
     - M5
     - ``rst_n``, ``reg_rst_n``
     - x 193.836, 194.220
   * - north
     - M5
     - ``regclk``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - x 188.460 to 211.788

In all, 134 pins lie on the west edge, 68 on the east edge and 104 on the north
edge.

Clocks
------

``clk`` (889 ps) and ``regclk`` (4 ns) are asynchronous to each other. The table
gives the clock arrival at the block's sinks after its clock pin, nominal and
without on-chip variation, from flat timing in the views check on the final
database (runs views-2 and views-3, which agree). The
latest sink includes the memories' clock pins, and the spread is the latest
minus the earliest flip-flop. The models' clock tree arcs give the earliest
flip-flop and the latest sink.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest flip-flop (ps)
     - Mean of flip-flops (ps)
     - Latest flip-flop (ps)
     - Latest sink (ps)
     - Spread (ps)
   * - ``clk``
     - SS
     - 248.5
     - 264.0
     - 298.7
     - 298.7
     - 50.2
   * - ``clk``
     - TT
     - 184.0
     - 197.1
     - 225.0
     - 225.0
     - 41.1
   * - ``clk``
     - FF
     - 148.0
     - 160.1
     - 184.4
     - 184.4
     - 36.4
   * - ``regclk``
     - SS
     - 44.2
     - 46.1
     - 47.9
     - 47.9
     - 3.7
   * - ``regclk``
     - TT
     - 33.3
     - 34.7
     - 36.0
     - 36.0
     - 2.7
   * - ``regclk``
     - FF
     - 27.2
     - 28.4
     - 29.5
     - 29.5
     - 2.3

Port budgets
------------

Port delays count from the mean clock arrival at the block's flip-flops, so
the processor's registers on these paths should be clocked near that time.
Sign-off counts it with a ``BUFx2_ASAP7_75t_R`` driving the clock pin and read,
in its clocks check of run vt-2 (release 1.1), 278.5, 206.7 and 166.9 ps on
``clk`` and 63.1, 45.9 and 36.1 ps on ``regclk`` at SS, TT and FF, with a skew
among the flip-flops of 33.8, 29.2 and 28.4 ps on ``clk`` and 0.6 to 0.8 ps on
``regclk``. Release 1.0 read 228.0, 169.1 and 136.1 ps on ``clk``; the register
clock gates and their subtrees add a level to every branch. The mean column above has no
driver. The block was closed with a ``BUFx2_ASAP7_75t_R`` driver
on every input and 5 fF on every output, and with clock uncertainties of 27 ps
(setup) and 8 ps (hold) on ``clk`` and 120 ps and 8 ps on ``regclk``. The
delays below are the time that the processor may use outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
   * - ``tile_*``
     - ``clk``
     - ``func``
     - 0, 360
     - 0, 360
   * - ``res_*``
     - ``clk``
     - ``func``
     - 0, 445
     - 0, 445
   * - ``reg_*`` (not ``reg_rst_n``)
     - ``regclk``
     - ``func``
     - 0, 1800
     - 0, 1800
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - ``func``
     - 0, 266.7 (30%)
     - 0, 266.7 (30%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``regclk``
     - ``func``
     - 0, 1200 (30%)
     - 0, 1200 (30%)
   * - every clocked port
     - its clock
     - ``shift``
     - 0, 3000 (30%)
     - 0, 3000 (30%)

``rst_n`` and ``reg_rst_n`` have no clocked budget. Their paths inside the block
are bounded to 889 ps.

Resets and register port
------------------------

Both resets are active low and asserted asynchronously, and each is released
through a two-flop synchronizer in its own domain. ``tile_tready``,
``res_tvalid`` and ``reg_ack`` fall as soon as their domain's reset is asserted.
A reset of the ``clk`` domain keeps the memories' contents and loses any stream
beat in flight, so the tile must be sent again (Swansdown-MVS engine
specification, Clocks and resets).

The register port is a four-phase request and acknowledge port on ``regclk``.
The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from raising
``reg_req`` until it sees ``reg_ack`` high, and starts a new request only once
``reg_ack`` is low (Swansdown-MVS engine interface, Register port handshake).
While ``reg_rst_n`` is asserted, the requester must hold ``reg_req`` low.
Firmware must repeat a write that was acknowledged within three ``regclk``
periods after a ``clk`` reset began, because it may have been lost with the
reset (Swansdown-MVS engine interface, Accesses that meet, and Swansdown-MVS
engine specification, Register port).

Power
-----

The block's grid ends in straps on M8 and M9, which the abstract gives as
supply pins on M9 and an obstruction on M8. The processor continues both layers
at the same pitch. A copy placed mirrored moves the straps, so its origin must be
chosen to put them on the processor's pitch. Positions are strap centres from
the block's origin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each rail (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9
     - vertical, y 1.071 to 171.729
     - 1.6
     - 5.4
     - x = 3.12 + 5.4 k, 48 straps
     - x = 5.82 + 5.4 k, 47 straps
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - y = 2.58 + 5.4 k, 32 straps
     - y = 5.28 + 5.4 k, 31 straps

The block is fed at the bump sites of the processor, a 50 um staggered array for
each rail, each point on the nearest M9 strap of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 27.42, 76.02, 124.62, 173.22, 227.22
     - 25, 75, 125
   * - VSS
     - 51.72, 100.32, 148.92, 197.52, 251.52
     - 50, 100, 150

Static drop is limited to 2% of the supply on each rail, from the bumps to the
cells. Fed at these points, the block dropped 0.84% on VDD and 0.86% on VSS in
the whole sign-off run of the final database (run vt-2), so the processor's grid
may drop at most 1.16% on VDD and 1.14% on VSS between the bumps and the feed
points. Release 1.0 dropped 1.26% and 1.15%, and a processor that keeps release
1.0's share (0.74% and 0.85%) stays within the limit with either release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, TT
     - 30.19 mW, of which 3.83 mW in the memories (43.68 mW in release 1.0)
   * - leakage, TT
     - 1.199 mW, of which 1.160 mW in the memories and 0.039 mW in the
       standard cells (1.193 mW in release 1.0)
   * - threshold-voltage mix, placed logic cells
     - RVT 60,270 (82.1%), LVT 12,106 (16.5%), SLVT 1,009 (1.4%)

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``regclk``
     - ``scan_en``
     - Constraints
   * - ``func``
     - 889 ps
     - 4 ns
     - 0
     - ``mvs_engine.func.sdc``
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - ``mvs_engine.shift.sdc``

In shift mode both resets are held inactive inside the engine and every clock
gate is enabled through its test input. That includes the 189 register gates of
release 1.1, so every flip-flop behind a gate is clocked on every shift edge.
The gate's latch samples ``scan_en`` together with its enable while ``clk`` is
low, so ``scan_en`` must be stable from before the falling edge that precedes
the first shift edge, as its input delay in the shift constraints gives. In a
capture cycle (``scan_en`` low) each register gate opens only where its enable,
formed from the flip-flops' shifted-in state, is true, so a pattern generator
must model the gates as enables of their banks; the enables are listed in the
specification (Register clock gating). Every flip-flop except the synchronizer
stages is on one of eight chains, between ``scan_in[i]`` and ``scan_out[i]``, in
the order of placement. The scan flip-flops of the library have only an
inverted output, so each stage inverts, and a chain of odd length inverts from
input to output. Lengths are from the chain tracer (``scripts/scan_chains.py``)
on the final netlist (run vt-2), 14,882 scan flip-flops in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inverting
   * - 0
     - ``clk``
     - 2,113
     - yes
   * - 1 to 6
     - ``clk``
     - 2,114 each
     - no
   * - 7
     - ``regclk``
     - 85
     - yes
