views-4: the hand-off views of release 1.2, shift mode included
===============================================================

Releases 1.0 and 1.1 had functional timing models only. A processor times scan
shift through the block, so it needs a model of the shift mode too. The shift
constraints hold ``scan_en`` at 1 on the port, and OpenSTA then passes no rising
clock edge through the kit's clock gates: the ICG cells carry the rise only on
their unconditional ``CLK`` to ``GCLK`` arc, which a constant test enable
disables in favour of a conditional arc that carries the fall alone. With the
shift constraints as written, 8,221 of 14,950 register clock pins had no
clock in OpenSTA. The layout tool, which writes the models, passed the edge.

The fix
-------

``constraints/shift_views.sdc`` is read after the shift constraints for the
views alone. It takes the constant off the port and holds each load of the
``scan_en`` buffer tree at the value the port gives it, except the 198 test
enables of the clock gates, which stay free. Every scan flip-flop then selects
its scan input, the reset gating stays held as in the mode, and the gates pass
the clock in both timers. On release 1.1's final database, models written from
the shift constraints as they stand, with the port held, had the same port arcs
as the new models at all three corners, apart from the ``clk`` tree table (0.41
ps at most) and the two new ``scan_en`` arcs against the gates' checks. Flat
timing reads the held ports from their logic values once the constraints are
read, and ``scripts/compare_views.py --require '^scan_'`` fails when a scan port
lacks an arc in either the model or flat timing.

The check was seen to fail on three bad inputs, each made on release 1.1's
views: the setup table of ``scan_in[3]`` raised by 10 ps (``shift.TT
scan_in[3] setup: Liberty 30.56 ps, flat 20.69 ps (pessimistic by 9.87)``), the
hold arc of ``scan_en`` deleted (``scan_en hold: not compared, and every arc of
this port must be``), and ``scan_en`` left out of flat timing, which the
functional check had passed as a constant.

The run
-------

``make views views-check PNR_THREADS=4`` ran on the final database of layout-7
(commit ``2bef9a0``), in 23 minutes 37 seconds beside two sign-off runs. Both
checks passed::

  abstract mvs_engine: 252.72 x 168.48 um, 308 pins; layout 308 pins, 154 M8/M9 straps
  FF: ... early: 109 arcs, largest difference +1.08 ps (tile_tready)
  VIEWS CHECK PASS
  shift.SS: ... required: 17 pins matching ^scan_, 34 arcs compared
  shift.SS: ...  hold: 193 arcs, largest difference -1.39 ps (reg_req)
  shift.SS: ...  late: 109 arcs, largest difference -1.08 ps (reg_ack)
  VIEWS CHECK PASS

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs per corner
     - Largest difference, SS / TT / FF (ps)
     - Clock insertion
   * - ``func``
     - 602
     - +0.65 / +0.72 / +1.08
     - within 0.12 ps
   * - ``shift``
     - 604, 34 of them on ``scan_`` ports
     - -1.39 / -1.00 / +0.60
     - within 0.12 ps

The tolerance is 2 ps optimistic and 8 ps pessimistic. The worst shift arc,
the hold check of ``reg_req`` at SS, is 1.39 ps optimistic. It is a functional
input, whose data check the layout tool drops with the scan enable held (on
release 1.1's database, 2.72 ps of library hold time where OpenSTA keeps 4.44
ps); the functional models agree to 0.02 ps there.

Not checked
-----------

The timing of ``scan_en`` to the flip-flops' scan enables, which changes
between capture and shift, is in neither model. The memories have typical
timing only, so every model is an estimate, as its header says.
