fast-2: the fast grade synthesized and laid out at 800 ps
=========================================================

The RTL of release 1.2 was synthesized at 800 ps with the same three Vt
libraries and laid out by the flow of release 1.2 in its outline, with
``make layout eco-vt GRADE=mvs_engine_fast SYNTH_THREADS=8 PNR_THREADS=8``.
The flow is unchanged: only ``CLK_PERIOD_PS`` differs, and with it the bounds
on the crossings and resets. The run at commit ``fe29f29`` was judged by the
whole sign-off run, and the same final DEFs, rebuilt at ``ca27856`` byte for
byte, by a whole run with ``--record``. The rows of ``runs/signoff.csv`` come
from the release run (``runs/release-1.3.rst``)::

  PASS  slack        42 of 42 items passed, 1491 s
  PASS  gatesim      18 of 18 items passed, 3741 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: bench_pixel_cycles=273.42 bench_pixel_cycles_nominal=273 synth_cells=62983 die_area_um2=42578 core_area_um2=41494 cell_area_um2=11564 wire_length_um=4.8656e+05 power_mw=34.416 period_ns=0.8 setup_slack_ns=0.025766 hold_slack_ns=0.013917 timed_endpoints=62570 exceptions=18 excepted_endpoints=3381 max_delays_ns=0.8 pixel_cycles_ratio=1.0015 pixel_time_ns=218.74
  SIGNOFF PASS mvs_engine_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off run of fe29f29 failed only its gate-level runs on the final
netlist, which found no verdict in 20 minutes beside a second sign-off run,
and its record, which had no row yet. The test ``steep`` on the final netlist
takes 855 to 1,491 s, against 100 s on the synthesized netlist, so the
configurations now triple every time-out. No violation needed an ECO: setup
and hold were met after the routed repair, and the leakage-recovery ECO
followed directly.

Synthesis and placement
-----------------------

Synthesis at 800 ps gives 62,983 cells and 21,417 um2 with the memories,
against 62,284 cells at 889 ps, with 13.4% of its cells SLVT. After placement
repair the design holds 23,358 um2, 56.29% of the core, 153 um2 over the base
grade and within the 446 um2 that the outline rule leaves. The routed design
is at 57.13%.

The known risks were read at placement and global route. The gather fan-out
and the ``res_tready`` paths into ``u_result_stream.head_data`` led after
placement repair (+32.1 ps with ideal clocks, at ``head_data[30]``). At global
route, before its repair, the fetch decision across the memory row was the
worst path, ``u_source_fetch.pixel[0][2][1]`` at -52.5 ps (layout-7: -54.8 ps
at 889 ps), and 11 endpoints failed. Repair on global routes sized and swapped
6,228 cells to another Vt and met them. Global route left 30 gcell edges over
the adjusted capacity by 31 tracks, all with free tracks, at the mouths of the
channels between the source memories, and detailed routing ended with 0
violations and 0 antenna violations. The routed flow read +24.6 ps setup and
+14.0 ps hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-7 (889 ps)
     - fast-2 (800 ps)
   * - setup at SS / hold at FF, ``clk``
     - +30.5 / +11.3 ps
     - +25.8 / +13.9 ps
   * - worst setup path
     - gather fan-out into lane ``p1_y``
     - ``res_tready`` into ``u_result_stream.head_data``
   * - ``clk`` insertion at SS, skew
     - 250.7 to 292.1 ps, 41.4 ps
     - 274.7 to 298.9 ps, 24.2 ps
   * - cell area, wire
     - 11,359 um2, 479.8 mm
     - 11,564 um2, 486.6 mm
   * - SLVT / RVT of logic cells, routed
     - 7.7% / 68.8%
     - 16.1% / 62.0%
   * - power at TT on the workload
     - 30.16 mW
     - 34.42 mW (goal 38.9)
   * - leakage, clock tree, memories
     - 1.238, 5.48, 3.83 mW
     - 1.306, 6.38, 4.12 mW
   * - static drop VDD / VSS
     - 0.84% / 0.81%
     - 1.10% / 1.19%
   * - hold buffers and delay cells
     - 1,660
     - 2,116

Hold buffers and delay cells by class (``scripts/hold_buffers.tcl`` on the
final DEF, scan enable free as in the flow):

.. list-table::
   :header-rows: 1

   * - Class
     - layout-7
     - fast-2
   * - functional register paths
     - 813
     - 1,084
   * - memory inputs, direct / through logic
     - 342 / 103
     - 350 / 174
   * - shift paths
     - 396
     - 501
   * - scan inputs
     - 6
     - 7
   * - all
     - 1,660
     - 2,116

The faster SLVT and LVT cells on the repaired paths shorten their early delays
too, so hold repair at FF pads more of them. Most of the added cells are
HB1xp67 and BUFx2 in RVT.

SLVT stays under its limit of 35% of the logic cells at every stage
(``scripts/vt_mix.tcl`` on each stage's DEF, in the release run's build):

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic cells
     - RVT
     - LVT
     - SLVT
   * - placement (4_place)
     - 67,507
     - 70.1%
     - 22.8%
     - 7.1%
   * - placement repair (6_repair)
     - 67,884
     - 60.6%
     - 23.5%
     - 16.0%
   * - routed (9_final)
     - 70,827
     - 62.0%
     - 22.0%
     - 16.1%
   * - after the leakage-recovery ECO (10_vt)
     - 70,827
     - 75.7%
     - 20.7%
     - 3.6%

The static drop is higher than the plan's 0.93% for 33.4 mW. The worst points
are clock tree buffers near the centre of the die (``clkbuf_1_0__f_clk`` on
VDD, a leaf buffer on VSS), between the bump sites, and the clock tree carries
0.90 mW more than in layout-7. Budgeted at the goal of 38.9 mW, the drop
scales to 1.24% on VDD and 1.35% on VSS, and the integration notes give the
processor's grid the rest.

Own checks on the final DEF and netlist passed: scan shift through all eight
chains (2,113 or 2,114 flip-flops on ``clk``, 85 on ``regclk``), the four-state
reset run on the RTL and the final netlist (489 samples, none unknown), the
floorplan and scan targets and the power of each memory (at most 0.62 mW for a
256x128 and 0.25 mW for the 256x64). The synthesized netlist is EQUIVALENT to
the RTL in 27 of 27 parts (31,772 compare points), and the stitched and final
netlists to the synthesized netlist.

.. image:: fast-2-placement.png
   :width: 560

The routed layout is in ``fast-2.png``.
