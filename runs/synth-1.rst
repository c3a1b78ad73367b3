synth-1: first synthesis of the complete engine
===============================================

Synthesis of the complete RTL at three lanes, SS corner, 889 ps, with LVT, SLVT
and RVT cells.

::

  cells 85824
  registers 16451
  worst slack -326.1021
  [FLOW-040] ... the clock of 889 ps is missed by 295 ps ... by an estimate of the layout

Two paths set the miss. In ``source_fetch`` the fetch decision computed the stall
in the same cycle as it drove the enables of every upstream stage, so one net
drove 151 and then 74 loads (arrival 1158 ps against 832 required). In each
``sample_lane`` the coordinate multiply (31 by 17 bits) and its rounding shift sat
in one stage behind a chain of full adders (1137 ps).

The read lists and the stay count of a bundle were moved one stage ahead, to the
sample coordinate registers, so the stall is a flip-flop; the coordinate multiply
was split into products, rounded sums, and shift and range, using one of the
three spare pipe cycles; the result stream's head beat was given its own
registers so that ``res_tdata`` leaves from flip-flops.

.. list-table::
   :header-rows: 1

   * - 
     - synth-1
     - synth-2
   * - cells
     - 85,824
     - 90,661
   * - registers
     - 16,451
     - 16,878
   * - layout estimate at 889 ps
     - missed by 295 ps
     - met with 1 ps to spare

The sample-path harness matched every cost record and every stall cycle of the
workload, steep and edges cases at two, three and four lanes before and after
the change. The later synthesis at two lanes (synth-3) gave 75,588 cells and
14,938 registers, also met with 1 ps to spare by the estimate.
