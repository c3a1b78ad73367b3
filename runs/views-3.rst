views-3: the hand-off views of release 1.1, each gate input timed on its own arc
===============================================================================

Run views-2 left one arc beyond the views check's tolerance: the hold check of
``tile_tdata[118]`` in the SS and TT models was 9.5 and 9.8 ps over flat
timing. That input reaches its beat register through its port buffer and one
AO32 cell, on two of the cell's inputs (A2 and A3) at once.

The cause
---------

The layout tool's timer, which writes the models, times the inputs of a gate
that carry one signal as switching together, by default. A timer that reads
Liberty, the sign-off timer and OpenSTA among them, times each input's arc on
its own. On the database, SPEF and constraints of views-2 at SS, the layout
tool read the AO32's A2 fall arc on this path at 21.22 ps with its default
and at 34.89 ps with each input timed on its own, where OpenSTA reads 34.9 ps
(``report_checks -path_delay min -fall_from [get_ports {tile_tdata[118]}]``)::

  default:         20.89    0.95  285.36 v _083767_/A2 (AO32x1_ASAP7_75t_R)
                   0.45    9.94   21.22  306.58 v _083767_/Y (AO32x1_ASAP7_75t_R)
  inputs one by one:
                   20.89    0.95  285.36 v _083767_/A2 (AO32x1_ASAP7_75t_R)
                   0.45   12.14   34.89  320.25 v _083767_/Y (AO32x1_ASAP7_75t_R)

(columns: load in fF, slew, delay and arrival in ps). The first attempt of
views-2, with the A3 arc disabled, changed nothing because the joint reading
does not rest on that arc.

The fix
-------

The model sessions of ``flow/views.tcl`` now read the layout tool's timer
settings from a file that the make include names, and stop if none is named;
that file times each gate input on its own arc. The models depend on it, so a
change of the setting writes them again. Nothing else in the views changed:
the abstract LEF and the clock tables of flat timing are the same files as in
views-2.

The run
-------

``make views views-check PNR_THREADS=8`` ran in a clean clone of commit
``61de5ad`` with an empty ``build/``: synthesis, layout, the ECO and the views,
13 minutes 7 seconds in all. Its final DEF is byte for byte that of the
release 1.1 build (run vt-2). The check passed::

  abstract mvs_engine: 259.2 x 172.8 um, 308 pins; layout 308 pins, 158 M8/M9 straps
  SS: ... setup: 192 arcs, largest difference +0.13 ps (scan_in[1])
  SS: ...  hold: 192 arcs, largest difference -0.14 ps (scan_in[4])
  SS: ...  late: 109 arcs, largest difference +0.55 ps (res_tlast)
  SS: ... early: 109 arcs, largest difference -0.41 ps (res_tvalid)
  TT: ...  late: 109 arcs, largest difference +0.81 ps (scan_out[3])
  FF: ...  hold: 192 arcs, largest difference +0.16 ps (tile_tdata[76])
  SS: ... clk max insertion: Liberty 298.67 ps, flat 298.71 ps (-0.04)
  TT: ... clk min insertion: Liberty 184.08 ps, flat 183.96 ps (+0.12)
  tolerance: pins 0.001 um; arcs 2.0 ps optimistic, 8.0 ps pessimistic; clock insertion 2.0 ps
  VIEWS CHECK PASS

All 1,806 port arcs of the three models lie within 0.81 ps of flat timing, and
the clock insertion of the models within 0.12 ps. The same step run on the
release build of commit ``5143bec`` with this change gave the same models and
the same table of arcs, file for file. The layout tool's own worst slack in the
model sessions, on this database, SPEF and the constraints without driving
cells: setup +12.09 ps at SS, hold +10.70 ps at FF.

Against views-2, 66 of the 1,806 arcs moved by more than 0.5 ps, all of them
hold arcs that came down toward flat timing. The largest differences before and
after:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - views-2 (ps)
     - views-3 (ps)
   * - SS
     - ``tile_tdata[118]`` hold
     - +9.52
     - -0.03
   * - TT
     - ``tile_tdata[118]`` hold
     - +9.80
     - +0.04
   * - FF
     - ``tile_tdata[118]`` hold
     - +7.26
     - +0.06
   * - SS
     - ``tile_tvalid`` hold
     - +6.30
     - -0.05
   * - all
     - arcs more than 2 ps apart
     - 11
     - 0

A positive difference is pessimistic: the model asks more than the block needs.
The check's tolerance (2 ps optimistic, 8 ps pessimistic) is unchanged. The
``views_check`` row left ``signoff/pending``.
