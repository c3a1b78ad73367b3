layout-6: the gated RTL with packed arrays, SIGNOFF PASS
========================================================

The RTL of layout-5 with the 27 per-entry gated arrays declared packed
(``runs/layout-5.rst``) was built by ``make signoff SIGNOFF_ARGS=--record
SYNTH_THREADS=8 PNR_THREADS=8`` in a clean checkout of commit ``a2fc386`` with
an empty ``build/``, which also wrote the figures of ``runs/signoff.csv``. The
whole sign-off run of the routed layout passed every check::

  PASS  rtl          7 of 7 items passed, 1795 s
  PASS  gatesim      18 of 18 items passed, 1960 s
  PASS  clocks       16 of 16 items passed, 2037 s
  PASS  mutants      2 of 2 items passed, 2132 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: bench_pixel_cycles=273.42 bench_pixel_cycles_nominal=273 synth_cells=62284 die_area_um2=44790 core_area_um2=43677 cell_area_um2=11681 wire_length_um=4.6405e+05 power_mw=30.539 period_ns=0.889 setup_slack_ns=0.015852 hold_slack_ns=0.010671 timed_endpoints=62570 exceptions=18 excepted_endpoints=3381 max_delays_ns=0.889 pixel_cycles_ratio=1.0015
  SIGNOFF PASS mvs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed after it: scan shift through the eight chains with the
gates in their clock paths, the four-state reset run on the final netlist (489
samples, none with an unknown control output), the floorplan and scan targets,
and the memory power.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-4 (release 1.0)
     - layout-6
   * - power, TT, workload
     - 44.07 mW
     - 30.54 mW
   * - flip-flops / clock tree / other logic / memories
     - 22.36 / 8.85 / 9.00 / 3.87 mW
     - 12.61 / 5.73 / 8.37 / 3.83 mW
   * - leakage, TT
     - 1.244 mW
     - 1.248 mW
   * - setup SS / hold FF (sign-off)
     - +34.1 / +11.3 ps
     - +15.9 / +10.7 ps
   * - static drop, VDD / VSS
     - 1.27% / 1.16%
     - 0.85% / 0.87%
   * - synthesized / placed cells
     - 74,971 / 82,039
     - 62,284 / 73,385
   * - utilization (sign-off)
     - 56.4%
     - 54.6%
   * - hold buffers and delay cells
     - 1,773
     - 6,053 (4,633 on shift paths)
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

The gates took 13.5 mW off, against 13.3 mW estimated (gating-1): 9.8 mW at the
flip-flops and 3.1 mW in the clock tree, with 0.6 mW less in other logic where
the hold multiplexers went.

The worst setup path is the ``res_tready`` input to the result stream's head
register (+15.9 ps at SS), where release 1.0 kept +34.1 ps on an internal path.
The tree is deeper by the gates and their subtrees, so the head register is
clocked later against the port's fixed input delay.

Clock tree
----------

Insertion and skew among the flip-flops from the sign-off clocks check
(``make clock-table``). Register gates are balanced against the free branches,
which put one more level on every branch than in release 1.0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Release 1.0 (ps)
   * - ``clk``
     - SS
     - 271.1 to 304.9
     - 278.5
     - 33.8
     - 217.6 to 242.4, skew 24.7
   * - ``clk``
     - TT
     - 200.1 to 229.2
     - 206.7
     - 29.2
     - 162.2 to 180.1, skew 17.9
   * - ``clk``
     - FF
     - 158.8 to 187.2
     - 166.9
     - 28.4
     - 129.2 to 146.7, skew 17.6
   * - ``regclk``
     - SS
     - 62.7 to 63.3
     - 63.1
     - 0.6
     - about 57, skew 1.2
   * - ``regclk``
     - FF
     - 35.6 to 36.4
     - 36.1
     - 0.8
     - about 34, skew 1.3

Port registers stay within 8.2 ps of the mean (limit 44.5 ps), and the largest
clock slew at a register is 28.6 ps at TT (limit 60 ps).

Clock gating checks and hold buffers
------------------------------------

``make gating-slack``, on OpenROAD's extraction of the routed DEF with the
functional constraints::

  gating slack SS setup register: 189 enables, worst 181.1 ps at u_candidate_select.g_pixel_entry[2].u_gate_pixel.u_icg/ENA
  gating slack SS setup memory: 9 enables, worst 246.6 ps at u_hyp_black.u_clock_gate.u_icg/ENA
  gating slack FF hold register: 189 enables, worst 95.6 ps at u_reg_file.u_gate_read.u_icg/ENA
  gating slack FF hold memory: 9 enables, worst 76.4 ps at u_src_v0_odd.u_clock_gate.u_icg/ENA

``scripts/hold_buffers.tcl`` counts 6,053 hold buffers and delay cells: 4,633 on
shift paths, 548 on memory inputs and 872 on other register inputs. Release 1.0
had 1,773. The chains are stitched by placement, so shift paths now often run
between a gated subtree and a free leaf. The buffers cost 399 um2 and some power
on the scan inputs; a chain order that follows the gates' subtrees would save
most of them, and was not tried.

Pictures of the layout, from ``make pictures``: ``runs/layout-6-placement.png``
(placed cells by unit) and ``runs/layout-6.png`` (routing).
