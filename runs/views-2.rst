views-2: the hand-off views of release 1.1
==========================================

``make views views-check`` ran on the final database of layout-6 after its ECO
(run vt-2), in the same clean build. It wrote the GDS, the netlist, the SDC of
each mode, the abstract LEF, the SPEF by OpenROAD and Liberty at SS, TT and FF,
each corner in a session of its own. The check failed on one arc::

  abstract mvs_engine: 259.2 x 172.8 um, 308 pins; layout 308 pins, 158 M8/M9 straps
  SS: ... setup: 192 arcs, largest difference +0.46 ps (tile_tvalid)
  SS: ...  hold: 192 arcs, largest difference +9.52 ps (tile_tdata[118])
  SS: ... clk max insertion: Liberty 298.67 ps, flat 298.71 ps (-0.04)
  error: SS tile_tdata[118] hold: Liberty 164.00 ps, flat 154.48 ps (pessimistic by 9.52)
  error: TT tile_tdata[118] hold: Liberty 136.08 ps, flat 126.28 ps (pessimistic by 9.80)
  tolerance: pins 0.001 um; arcs 2.0 ps optimistic, 8.0 ps pessimistic; clock insertion 2.0 ps
  VIEWS CHECK FAIL

Every pin and strap agreed, the clock insertion of the models agreed with flat
timing within 0.2 ps, and of the 1,806 arcs over the three corners all others
lie within the tolerance, the farthest 6.30 ps pessimistic (``tile_tvalid`` hold
at SS). At FF the same arc is 7.26 ps pessimistic.

``tile_tdata[118]`` reaches its beat register through its port buffer and one
AO32 cell, on two of that cell's inputs (A2 and A3), then a hold buffer. The two
timers combine the cell's two arcs from one net differently, and the model's
hold requirement comes out 9.5 to 9.8 ps larger than flat timing's. The error
is pessimistic: a processor that uses the model adds that much hold on this one
input. The tolerance of 8 ps was kept, and the miss stands in
``signoff/pending`` as ``views_check``. Release 1.0's views (run views-1) passed
with the farthest arc 5.92 ps apart.
