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

The one arc: three attempts
---------------------------

These ran on the database, netlist, SPEF and constraints of this run, at SS.

1. The cause. Flat timing in the layout tool, which writes the models, reads
   the same path as the model does: its hold requirement comes out at 164.0 ps
   for a falling input, and the AO32's A2-to-Y fall arc takes 21.2 ps on it.
   The sign-off timer (OpenSTA, as in ``scripts/port_timing.tcl``) takes
   34.9 ps on the same arc at the same input slew and load, and both timers'
   own delay calculation reports give 36.4 to 45.5 ps for that arc's tables
   (the load, 0.45 fF, lies below the tables' first index of 0.72 fF). The model
   is therefore faithful to the layout tool's timer, and that timer reads this
   one arc 13.7 ps faster than sign-off's. Rising inputs agree (154.9 ps
   against 154.5).
2. Two inputs on one net. With the A3-to-Y arc of that cell disabled, the layout
   tool still read the A2 arc at 22.2 ps, so the two pins on one net are not
   the cause. Read from the delivered Verilog netlist and SPEF instead of the
   database, it read 22.2 ps as well.
3. Another model writer. OpenSTA's ``write_timing_model`` on the same netlist,
   SPEF and constraints writes scalar checks without the block's derates and no
   early clock-to-output arcs: against flat timing its 192 setup arcs came out
   5.8 to 32.8 ps optimistic and its 192 hold arcs 5.5 to 30.1 ps optimistic
   (``tile_tuser[1]``), and it wrote no ``area`` terminator, so the check could
   not read it until that was added. It is worse on every input and was not
   taken.

The models stay as the layout tool writes them. The miss is pessimistic: a
processor that uses the SS or TT model asks 9.5 or 9.8 ps more hold of
``tile_tdata[118]`` than the block needs. The tolerance was not widened, and
the item stays in ``signoff/pending``.

The cause was found later, in the layout tool's reading of gate inputs that
share one net; run views-3 gives it and the views check that passes.
