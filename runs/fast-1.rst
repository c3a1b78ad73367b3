fast-1: layout-7 timed at 800 ps
=================================

The routed layout of release 1.2 (layout-7, its final netlist and OpenROAD's
extraction ``9_final.spef``) was timed at SS in the functional mode with the
constraints of the fast grade, clk at 800 ps, before any change to the flow::

  GAP_NETLIST=build/mvs_engine/pnr/9_final.v GAP_SPEF=build/mvs_engine/pnr/9_final.spef \
    GAP_OUT=build/analysis/grade_gap/clk800 CLK_PERIOD_PS=800 sta -no_splash -exit scripts/grade_gap.tcl

The same run at 889 ps gives +30.5 ps, the figure of the layout-7 sign-off, so
the script's timing matches sign-off's on this layout. At 800 ps every path
loses exactly the 89 ps of the period, and the worst path moves to -58.5 ps.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Failing
     - Worst (ps)
     - TNS (ps)
   * - register to register
     - 28,284
     - 703
     - -58.5
     - -19,330.3
   * - input to register
     - 244
     - 65
     - -22.8
     - -731.2
   * - register to output
     - 109
     - 0
     - +85.2
     - 0
   * - into a memory
     - 1,178
     - 0
     - +33.9
     - 0
   * - from a memory
     - 1,128
     - 0
     - +174.7
     - 0
   * - clock gate enable
     - 198
     - 0
     - +69.1
     - 0
   * - crossings and resets (set_max_delay 800 ps)
     - 142
     - 0
     - +416.0
     - 0

By unit, the failing endpoints are in the two sample lanes (253 and 250, worst
-58.5 ps), ``u_ncc_score`` (95, -55.4), ``u_homography_setup`` (80, -57.2),
``u_result_stream`` (65, -22.8, all from the ``res_*`` inputs), ``u_ncc_accum``
(15), ``u_candidate_gen`` (8), ``u_reg_file`` (1) and ``u_source_fetch`` (1,
-0.9 ps). The fetch decision across the memory row thus keeps its slack, and
the memories' inputs keep +33.9 ps.

Gate delay against wire
-----------------------

The worst paths are deep arithmetic: 18 to 23 levels with 756 to 781 ps of
cell delay and 4 to 9 ps of wire delay. Their largest fan-out is the gather
fan-out of ``issue_group`` into the lanes (34 to 49 loads)::

  selection   slack_ps  data_ps  cell_ps  wire_ps levels fanout  endpoint
  worst 1        -58.5    783.7    776.7      7.0     19     34  g_lane[0].u_sample_lane.p1_y[2][14]$_DFFE_PP_/D
  worst 2        -57.2    771.8    763.5      8.3     20     24  u_homography_setup.m1_high[0][15]$_DFF_P_/D
  worst 4        -55.4    776.9    770.8      6.1     22     22  u_ncc_score.cross_ss[25]$_DFF_P_/D

The part that threshold voltage can buy back was measured by swapping cells to
SLVT on the same parasitics, flip-flops, clock gates, ties and clock tree left
as they are:

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells changed
     - SLVT share
     - Worst (ps)
     - Failing
   * - none
     - 0
     - 7.7%
     - -58.5
     - 768
   * - the cells on the failing paths
     - 3,085
     - 12.1%
     - -37.9
     - 215
   * - every logic cell
     - 47,929
     - 77.0%
     - -21.5
     - 44

So most of the gap is gate delay, but Vt alone on the routed layout-7 does not
close it. With every cell on SLVT, far over the 35% limit, 44 endpoints still
fail: 32 input paths from ``res_tready`` into ``u_result_stream`` (-21.5 ps,
10 levels after the port's 445 ps, captured 42 ps before the clock's mean
arrival), 9 in ``u_ncc_score`` (-16.7 ps, 25 levels) and 3 near misses. These
need sizing, restructuring by synthesis at 800 ps or a placement that brings
the result stream's head registers onto an earlier leaf. No wire or fan-out
class needs the floorplan.

Unchecked
---------

Hold was not timed, and the swaps reuse the routed parasitics without any new
placement or route. The flip-flops' clock-to-output delay (61 to 102 ps on the
worst paths) stays with their LVT flavour in every row.
