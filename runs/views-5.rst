views-5: hand-off views of the fast grade
=========================================

``make views views-check GRADE=mvs_engine_fast PNR_THREADS=4`` wrote the views
of the fast grade from its final database after the threshold-voltage ECO
(fast-2's ``10_vt``, byte for byte the release build's) and compared them with
the layout. Both modes passed::

  abstract mvs_engine: 252.72 x 168.48 um, 308 pins; layout 308 pins, 154 M8/M9 straps
  SS: build/mvs_engine_fast/views/mvs_engine.SS.lib, 306 pins; flat timing build/mvs_engine_fast/views/work/ports.SS.csv, 301 ports
    setup: 192 arcs, largest difference -0.22 ps (tile_tuser[2])
     hold: 192 arcs, largest difference +0.27 ps (scan_in[0])
     late: 109 arcs, largest difference +0.85 ps (scan_out[0])
    early: 109 arcs, largest difference -0.25 ps (res_tdata[49])
    clk min insertion: Liberty 252.45 ps, flat 252.38 ps (+0.07)
    clk max insertion: Liberty 292.92 ps, flat 292.87 ps (+0.05)
  VIEWS CHECK PASS
  shift.SS: build/mvs_engine_fast/views/mvs_engine.shift.SS.lib, 306 pins; flat timing build/mvs_engine_fast/views/work/ports.shift.SS.csv, 302 ports
    required: 17 pins matching ^scan_, 34 arcs compared
    setup: 193 arcs, largest difference -0.51 ps (tile_tuser[2])
  VIEWS CHECK PASS

At every corner and in both modes each arc is within 0.85 ps of flat timing
(the late arc of ``scan_out[0]`` at SS), against a tolerance of 2 ps
optimistic and 8 ps pessimistic, and the clock tree arcs within 0.07 ps. The
hold arc of ``reg_req`` that was 1.39 ps optimistic in the base grade's shift
model (views-4) is within 0.02 ps here. The clock arrivals and the budgets are
in the integration notes, Fast grade.

The run shared the machine with two sign-off runs. It was made from the
development build, whose final DEFs the release build reproduced, and it was
not repeated in the release build.
