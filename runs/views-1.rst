views-1: hand-off views of the recovered database
=================================================

``make views views-check`` built the views from the ECO's database (vt-1) in 7
minutes 19 seconds at two jobs: GDS, the netlist with scan, the constraints of
``func`` and ``shift``, the abstract, a timing model at SS, TT and FF (each
written in a session of its own, from the functional constraints without
``set_driving_cell``) and SPEF. The views are not committed.

The check compares the abstract with the DEF and each model's port arcs with
flat timing of the delivered netlist and SPEF in OpenSTA::

  abstract mvs_engine: 259.2 x 172.8 um, 308 pins; layout 308 pins, 158 M8/M9 straps
     east M4: 68 pins
    north M5: 104 pins
     west M4: 134 pins
    VDD: 47 pin shapes on M9 in the abstract, 47 in the layout
    VSS: 48 pin shapes on M9 in the abstract, 48 in the layout
  tolerance: pins 0.001 um; arcs 2.0 ps optimistic, 8.0 ps pessimistic; clock insertion 2.0 ps
  VIEWS CHECK PASS

.. list-table:: Largest difference of a model's arcs from flat timing (ps)
   :header-rows: 1

   * - Corner
     - Setup (192 arcs)
     - Hold (192)
     - Clock to output, late (109)
     - Clock to output, early (109)
     - ``clk`` insertion, max
   * - SS
     - +0.56 (``tile_tuser[0]``)
     - +5.92 (``tile_tvalid``)
     - +0.65
     - -0.38
     - 239.25 against 239.35
   * - TT
     - +4.00 (``tile_tlast``)
     - +3.81 (``tile_tvalid``)
     - +0.58
     - -0.39
     - 175.62 against 175.68
   * - FF
     - +2.90 (``tile_tvalid``)
     - +2.69 (``tile_tvalid``)
     - +0.36
     - -0.15
     - 143.57 against 143.49

The input arcs differ by a few ps because the model writer and OpenSTA compute
some cell arcs differently; the tolerance of 8 ps on the pessimistic side was
set after the first runs had shown differences of 2 to 6 ps. An earlier build
with the router's own extraction gave 11% more wire capacitance than sign-off and
missed its port timing by up to 32 ps, so the SPEF is now OpenROAD's extraction,
which sign-off also uses.

Not checked: the shift-mode timing (only ``func`` is modelled), the GDS copy,
and the netlist beyond its use in flat timing. Every timing model rests on the
memories' typical arcs and is marked as an estimate.
