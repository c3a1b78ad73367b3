layout-4: recoded arrays, memory clocks and hold margins, whole sign-off
========================================================================

Layout-4 takes the RTL with the recoded arrays (``rtl-recode.rst``) and the clock
tree stage of ``hold-1.rst``, on the frozen outline (259.20 by 172.80 um). The
layout flow reached GDS in 2 minutes 22 seconds at eight threads. After routing,
the flow read setup +26.9 ps and hold +11.4 ps, with no router or antenna
violations. Global routing left 28 edges one to three tracks over the adjusted
capacity (``congestion.rpt``), which detailed routing cleared. Hold repair
inserted 1,468 buffers and delay cells at the clock tree and 350 at routing, of
which 1,773 remain.

.. image:: layout-4-placement.png
   :width: 640

.. image:: layout-4.png
   :width: 640

``make signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff run
signoff/mvs_engine.toml`` (modes ``func`` and ``shift`` at SS, TT and FF, 33
minutes beside other runs) and then the own checks::

  PASS  rtl          7 of 7 items passed, 1812 s
  PASS  slack        42 of 42 items passed, 951 s
  PASS  clocks       16 of 16 items passed, 1829 s
  PASS  ir           2 of 2 items passed, 2001 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS mvs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS

Lines from the report::

  setup/func/SS | 0.03414 ns (at least 0), res_tready to u_result_stream.head_data[28]$_DFF_P_/D
  hold/func/FF  | 0.011302 ns (at least 0), u_candidate_select.sel_wr_data[30]$_DFFE_PP_/QN to u_candidate_select.sel_wr_data[20]$_DFFE_PP_/SI
  drop/VDD      | 1.2653 % (at most 2), 8.86 mV at clkbuf_5_5__f_clk (106.11, 40.77)
  drop/VSS      | 1.1563 % (at most 2), 8.09 mV at clkbuf_2_0_0_clk (86.076, 85.86)
  total         | 44.07 mW on the run test=workload, mode func, corner TT
  die_area_um2  | 44790 (at most 44790)
  cells         | 74824 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

DRC ran the kit's deck on 94 of the die's 468 windows and found only the marker
classes that stock blocks also show. The memories are black boxes there, taken
as their LEF pins. Memory power from the sign-off power report (``make
memory-power``) was 0.16 to 0.58 mW an instance, against 3 mW and 2 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-3
     - layout-4
   * - rtl check
     - 2,703 registers differ
     - pass, 0 differ
   * - setup slack, sign-off (ps)
     - +29.5
     - +34.1
   * - hold slack, sign-off (ps)
     - +13.6
     - +11.3
   * - hold buffers
     - 8,579
     - 1,773
   * - placed cells without fill and taps
     - 88,838
     - 82,039
   * - standard-cell area (um2)
     - 13,037
     - 12,495
   * - utilization (sign-off)
     - 
     - 56.4%
   * - power, TT, workload (mW)
     - 44.5
     - 44.1
   * - leakage, TT (mW)
     - 
     - 1.244
   * - static drop VDD / VSS
     - 1.27% / 1.22%
     - 1.27% / 1.16%
   * - wire length (mm)
     - 509
     - 506

Clock latency and skew at the registers, from the run (``make clock-table``).
Shift mode gives the same figures, since it uses the same tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Latency min / mean / max (ps)
     - Skew (ps)
   * - clk
     - SS
     - 14,849
     - 217.6 / 228.0 / 242.4
     - 24.7
   * - clk
     - TT
     - 14,849
     - 162.2 / 169.1 / 180.1
     - 17.9
   * - clk
     - FF
     - 14,849
     - 129.2 / 136.1 / 146.7
     - 17.6
   * - regclk
     - SS
     - 91
     - 56.6 / 57.2 / 57.8
     - 1.2
   * - regclk
     - TT
     - 91
     - 41.4 / 42.1 / 42.6
     - 1.2
   * - regclk
     - FF
     - 91
     - 32.9 / 33.6 / 34.1
     - 1.3

The nine memory clock pins are not among these sinks. Not judged here: DRC in
the 374 windows that the deck did not draw, and DRC and LVS inside the memories.
