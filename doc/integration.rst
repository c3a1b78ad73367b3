Integration notes
=================

``mvs_engine`` is delivered as a hard macro of 252.72 by 168.48 um on ASAP7
(releases 1.2 and 1.3), for eight placements in the vision processor. Release
1.3 adds a fast grade at 800 ps in the same outline, described at the end of
these notes. Releases 1.0 and
1.1 had an outline of 259.20 by 172.80 um with the same edges for each
interface; a processor that placed release 1.1 must place release 1.2 anew,
with the pin positions below. Signals are routed on M2 to M7 inside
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
   * - timing model, mode ``func``
     - ``mvs_engine.SS.lib``, ``mvs_engine.TT.lib``, ``mvs_engine.FF.lib``
     - one session a corner
   * - timing model, mode ``shift``
     - ``mvs_engine.shift.SS.lib``, ``mvs_engine.shift.TT.lib``,
       ``mvs_engine.shift.FF.lib``
     - one session a corner, with ``scan_en`` held at its loads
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

The shift models are written from the shift constraints, with the constant of
``scan_en`` moved from the port to the loads of its buffer tree
(``constraints/shift_views.sdc``). With the port held at 1, OpenSTA passes no
rising clock edge through the kit's clock gates, because their only rising
arc from ``CLK`` to ``GCLK`` is disabled in favour of a conditional arc when the
test enable is constant, and 8,221 of 14,950 register clock pins were left
without a clock. With the gates' test enables free, every flip-flop still selects
its scan input, the resets stay held as in the mode, and ``scan_en`` keeps its
setup and hold arcs against the gates' enable checks. Its timing to the
flip-flops' scan enables, which changes between capture and shift, is in
neither model. The functional inputs keep their data arcs in the shift models,
which is pessimistic and harmless at 10 ns.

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
pessimistic in run views-2. The shift models are compared in the same way
with flat timing under the same shift constraints, and every arc of the
``scan_`` ports must be present in both. In the views check on the final
database of release 1.2 (run views-4), all 308 pins and 154 straps agreed, the
clock tree arcs agreed within 0.12 ps, all 602 functional arcs of each corner
were within 1.08 ps of flat timing (the early arc of ``tile_tready`` at FF),
and all 604 shift arcs of each corner within 1.39 ps (the hold arc of
``reg_req`` at SS), the 34 scan arcs among them.

Pins
----

Pins are 24 nm wide and 84 nm deep, on the die edge. The south edge holds the
memory row and has no pins. Positions are distances along the edge from the
south-west corner, taken from the final DEF of release 1.2 (run layout-7).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - ``tile_tdata[127:0]``
     - y 45.132 to 76.812
   * - west
     - M4
     - ``tile_tvalid``, ``tile_tready``, ``tile_tlast``, ``tile_tuser[2:0]``
     - y 87.660 to 113.004
   * - east
     - M4
     - ``res_tdata[63:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - y 87.180 to 121.644
   * - east
     - M4
     - ``res_done``
     - y 133.548
   * - north
     - M5
     - ``clk``, ``scan_en``
     - x 112.428, 151.116
   * - north
     - M5
     - ``scan_out[7:0]``
     - x 140.748 to 141.516
   * - north
     - M5
     - ``scan_in[7:0]``
     - x 2.028 to 250.668
   * - north
     - M5
     - ``rst_n``, ``reg_rst_n``
     - x 188.268, 187.884
   * - north
     - M5
     - ``regclk``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - x 184.428 to 195.276

In all, 134 pins lie on the west edge, 68 on the east edge and 104 on the north
edge.

Clocks
------

``clk`` (889 ps) and ``regclk`` (4 ns) are asynchronous to each other. The table
gives the clock arrival at the block's sinks after its clock pin, nominal and
without on-chip variation, from flat timing in the views check on the final
database of release 1.2 (run views-4). The latest sink includes the memories'
clock pins, and the spread is the latest minus the earliest flip-flop. The
models' clock tree arcs give the earliest flip-flop and the latest sink.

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
     - 229.0
     - 246.2
     - 286.6
     - 286.6
     - 57.6
   * - ``clk``
     - TT
     - 168.3
     - 182.6
     - 217.5
     - 217.5
     - 49.2
   * - ``clk``
     - FF
     - 134.3
     - 147.3
     - 179.1
     - 179.1
     - 44.8
   * - ``regclk``
     - SS
     - 39.6
     - 41.8
     - 44.0
     - 44.0
     - 4.5
   * - ``regclk``
     - TT
     - 30.0
     - 31.6
     - 33.3
     - 33.3
     - 3.4
   * - ``regclk``
     - FF
     - 24.7
     - 26.1
     - 27.5
     - 27.5
     - 2.8

Port budgets
------------

Port delays count from the mean clock arrival at the block's flip-flops, so
the processor's registers on these paths should be clocked near that time.
Sign-off counts it with a ``BUFx2_ASAP7_75t_R`` driving the clock pin and read,
in its clocks check of layout-7 (release 1.2), 260.4, 192.0 and 154.0 ps on
``clk`` and 58.5, 42.6 and 33.7 ps on ``regclk`` at SS, TT and FF, with a skew
among the flip-flops of 41.4, 38.5 and 36.8 ps on ``clk`` and 0.9 to 1.2 ps on
``regclk``. Release 1.1 read 278.5, 206.7 and 166.9 ps on ``clk``, and release
1.0 228.0, 169.1 and 136.1 ps. The mean column above has no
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
through a two-flop synchronizer in its own domain. A pulse of any width resets
in full. ``rst_n`` also clears a three-flop copy on ``regclk`` in the register
front end. ``tile_tready``,
``res_tvalid`` and ``reg_ack`` fall as soon as their domain's reset is asserted.
A reset of the ``clk`` domain keeps the memories' contents and loses any stream
beat in flight, so the tile must be sent again (Swansdown-MVS engine
specification, Clocks and resets).

The register port is a four-phase request and acknowledge port on ``regclk``.
The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from raising
``reg_req`` until it sees ``reg_ack`` high, and may start a new request as soon
as ``reg_ack`` is low (Swansdown-MVS engine interface, Register port handshake).
While ``reg_rst_n`` is asserted, the requester must hold ``reg_req`` low, and it
may raise it again as soon as the reset ends. An access that is not
acknowledged when ``rst_n`` falls is performed after the ``clk`` domain leaves
reset and is then acknowledged, and ``reg_ack`` stays low while ``rst_n`` is low
(Swansdown-MVS engine interface, Accesses that meet).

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
     - vertical, from y 1.071 to 167.409 (VSS) and 168.080 (VDD)
     - 1.6
     - 5.4
     - x = 3.12 + 5.4 k, 46 straps
     - x = 5.82 + 5.4 k, 46 straps
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - y = 2.58 + 5.4 k, 31 straps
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
     - 51.72, 100.32, 148.92, 197.52, 246.12
     - 50, 100, 150

Static drop is limited to 2% of the supply on each rail, from the bumps to the
cells. Fed at these points, the block dropped 0.84% on VDD and 0.81% on VSS in
the whole sign-off run of the final database of release 1.2 (run vt-3), so the
processor's grid may drop at most 1.16% on VDD and 1.19% on VSS between the
bumps and the feed points. Release 1.1 dropped 0.84% and 0.86%, and release 1.0
1.26% and 1.15%, so a processor that keeps release 1.0's share (0.74% and
0.85%) stays within the limit with any release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, TT
     - 29.85 mW, of which 3.83 mW in the memories and 5.47 mW in the clock tree
       (30.19 mW in release 1.1, 43.68 mW in release 1.0)
   * - leakage, TT
     - 1.195 mW, of which 1.160 mW in the memories and 0.035 mW in the
       standard cells (1.199 mW in release 1.1)
   * - threshold-voltage mix, placed logic cells
     - RVT 56,234 (81.4%), LVT 11,909 (17.2%), SLVT 980 (1.4%)
   * - clock insertion at SS and skew among flip-flops, ``clk``
     - 250.7 to 292.1 ps, skew 41.4 ps (sign-off clocks check, run layout-7)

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
stages is on one of eight chains, between ``scan_in[i]`` and ``scan_out[i]``.
Within a chain the flip-flops of one leaf of the clock tree are neighbours, the
leaves behind one clock gate follow each other, and the chain follows the
placement between them, so the order changes with every layout. The scan
flip-flops of the library have only an inverted output, so each stage inverts,
and the buffers that repair puts on a chain may add an inversion. Lengths and
polarity are from the chain tracer (``scripts/scan_chains.py``) on the final
netlist of release 1.2 (run layout-7), 14,882 scan flip-flops in all.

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
   * - 1 to 3, 6
     - ``clk``
     - 2,114 each
     - no
   * - 4, 5
     - ``clk``
     - 2,114 each
     - yes
   * - 7
     - ``regclk``
     - 85
     - yes

Release 1.4 adds the read-only register ``CHANGED`` at 0x0024 (interface
description) by an ECO on both grades' released layouts. The ECO adds 32
flip-flops to the seven ``clk`` chains, four or five a chain, so that each
grade's ``11_eco`` has 14,914 scan flip-flops (run eco-2). Ports, pins,
outline and straps are those of release 1.3. Each inserted stage inverts, so
the polarities differ from the released databases' and from one grade to the
other. Release 1.5 adds three flip-flops on ``regclk``, the stages of the
register front end's copy of ``rst_n``, which are synchronizer stages outside
the chains, so the chains below stay as they are (run eco-3).

.. list-table::
   :header-rows: 1

   * - Chain, release 1.4
     - Clock
     - Flip-flops
     - Inverting, base grade
     - Inverting, fast grade
   * - 0
     - ``clk``
     - 2,118
     - no
     - no
   * - 1
     - ``clk``
     - 2,119
     - yes
     - no
   * - 2, 3
     - ``clk``
     - 2,119 each
     - yes
     - yes
   * - 4
     - ``clk``
     - 2,118
     - yes
     - yes
   * - 5
     - ``clk``
     - 2,118
     - yes
     - no
   * - 6
     - ``clk``
     - 2,118
     - no
     - no
   * - 7
     - ``regclk``
     - 85
     - yes
     - yes

The views of each grade's ECO database are written by ``make eco-views
GRADE=...`` into ``build/GRADE/views_eco``, under the same file, library and
cell names as the released views, and checked in both modes as above. On
the base grade's ``11_eco`` all 308 pins and 154 straps agreed, the 602
functional arcs of each corner were within 0.75 ps of flat timing and the 604
shift arcs within 1.38 ps, with all 34 scan arcs present. On the fast grade's
they were within 0.83 ps in both modes (run eco-2). With the register port
repair of release 1.5 every arc of both grades' views was within 0.86 ps of
flat timing in both modes, and the check passed on both (run eco-3).

Fast grade
----------

``mvs_engine_fast`` runs ``clk`` at 800 ps with the same outline, pins, straps,
feed points and port budgets as ``mvs_engine``. Its views are written by
``make views GRADE=mvs_engine_fast`` into ``build/mvs_engine_fast/views``
under the same file, library and cell names, so a processor that uses both
grades must keep the two sets of views apart. The checks of its views on the
final database after the ECO passed: all 308 pins and 154 straps agreed, the
602 functional arcs of each corner were within 0.85 ps of flat timing, the
604 shift arcs within 0.85 ps with all 34 scan arcs present, and the clock
tree arcs within 0.07 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest flip-flop (ps)
     - Mean of flip-flops (ps)
     - Latest flip-flop (ps)
     - Latest sink (ps)
   * - ``clk``
     - SS
     - 252.4
     - 269.4
     - 292.1
     - 292.9
   * - ``clk``
     - TT
     - 188.1
     - 201.7
     - 218.9
     - 218.9
   * - ``clk``
     - FF
     - 151.4
     - 164.2
     - 178.9
     - 178.9
   * - ``regclk``
     - SS
     - 45.8
     - 47.6
     - 49.5
     - 49.5

These are nominal arrivals without a driver on the clock pin, from flat timing
in the views check. With the ``BUFx2_ASAP7_75t_R`` driver of the constraints,
sign-off reads a mean ``clk`` arrival of 284.0, 211.5 and 171.1 ps at SS, TT
and FF, and a skew among the flip-flops of 24.2, 20.3 and 19.6 ps. Port
delays count from that mean, as in the base grade. The budgets of the tile
stream, the result stream and the register port are the base grade's in
picoseconds. The scan ports on ``clk`` get 240 ps (30% of 800 ps) in mode
``func``, and the paths of ``rst_n`` and ``reg_rst_n`` inside the block are
bounded to 800 ps in both modes.

Static drop
~~~~~~~~~~~

The block's drop and the processor's grid share the 2% limit on each rail.
Each grade's share is its drop in the whole sign-off run, scaled with the
total power to the grade's power goal, and the processor's grid may drop the
rest.

.. list-table::
   :header-rows: 1

   * - Grade
     - Drop in sign-off, VDD / VSS
     - Power in that run
     - Share at the power goal, VDD / VSS
     - Left to the processor, VDD / VSS
   * - ``mvs_engine``
     - 0.84% / 0.81%
     - 29.85 mW
     - 0.99% / 0.95% at 35.0 mW
     - 1.01% / 1.05%
   * - ``mvs_engine_fast``
     - 1.09% / 1.18%
     - 33.83 mW
     - 1.26% / 1.36% at 38.9 mW
     - 0.74% / 0.64%

The drops are those of the delivered databases after the ECO (runs vt-3 and
release-1.3). A processor that may carry either grade keeps its grid within
0.74% on VDD and 0.64% on VSS. The release 1.2 figures above (1.16% and 1.19%) hold only for the
base grade at its measured power.
