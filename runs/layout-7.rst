layout-7: the outline of release 1.2 and chains ordered by clock leaf
=====================================================================

The RTL and testbench of release 1.1 were laid out in the derived outline of
release 1.2, 252.72 by 168.48 um (specification, Outline), with the chains
stitched by clock gate and location and ordered again by clock leaf after the
tree (``flow/scan_order.tcl``). ``make layout eco-vt SYNTH_THREADS=8
PNR_THREADS=8`` built it at commit ``2bef9a0``, and ``signoff run`` with
``--record`` judged both configurations and wrote ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 1152 s
  PASS  clocks       16 of 16 items passed, 2434 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: synth_cells=62284 die_area_um2=42578 core_area_um2=41494 cell_area_um2=11359 wire_length_um=4.7979e+05 power_mw=30.163 period_ns=0.889 setup_slack_ns=0.030485 hold_slack_ns=0.011267
  SIGNOFF PASS mvs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the derived die area (42,578 um2, at most 42,578.3) and the
locked ceiling of 44,790 um2. The clean release run of the same commit made
byte-identical final DEFs (``runs/release-1.2.rst``).

Placement and global route
--------------------------

After placement repair the design holds 11,062.4 um2 of cells, 204.6 um2 of
taps and 11,938.1 um2 of memories in the 41,493.5 um2 core, 55.92%, which the
floorplan check holds to 56% within one point. Release 1.1's outline fails the
same check at 53.18%. The routed design is at 56.64%, 0.72 points above, since
the tree and hold repair add less than the plan allowed.

The known risks were read again. The gather fan-out and the fetch decision sit
above the memory row in 4.32 um less height. At global route, before its repair,
the worst path was the fetch decision's ``u_source_fetch.pixel[1][2][1]`` at
-54.8 ps (release 1.1: +14.9 ps), repaired to +15.7 ps by sizing on global
routes. Global route left 16 gcell edges over the adjusted capacity by 17
tracks in all, every one with free tracks, at the mouths of the channels
between the source memories (x near 100 um, the lowest 11 um), and detailed
routing ended with 0 violations and 0 antenna violations. The routed flow read
+23.8 ps setup and +10.6 ps hold.

The worst sign-off setup path is now inside the block: the gather fan-out from
``u_sample_issue.issue_group[0]`` to ``g_lane[0].u_sample_lane.p1_y[2][14]``,
+30.5 ps at SS. The ``res_tready`` input to the result stream's head register,
the worst path of release 1.1 at +15.9 ps, moved to +66.0 ps. The smaller die
gives a shallower tree (mean insertion 260.4 ps at SS, against 278.5 ps), so
the head register is clocked earlier against the port's fixed input delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-6 (release 1.1)
     - layout-7
   * - die / core (um)
     - 259.20 x 172.80 / 255.96 x 170.64
     - 252.72 x 168.48 / 249.48 x 166.32
   * - die area
     - 44,790 um2
     - 42,578 um2 (-4.9%)
   * - utilization after placement repair / routed
     - 53.18% / 54.6%
     - 55.92% / 56.64%
   * - setup SS / hold FF (sign-off)
     - +15.9 / +10.7 ps
     - +30.5 / +11.3 ps
   * - power, TT, workload
     - 30.54 mW
     - 30.16 mW
   * - clock tree / flip-flops / other logic / memories
     - 5.73 / 12.61 / 8.37 / 3.83 mW
     - 5.48 / 12.52 / 8.34 / 3.83 mW
   * - leakage, TT
     - 1.248 mW
     - 1.238 mW
   * - static drop, VDD / VSS
     - 0.85% / 0.87%
     - 0.84% / 0.81%
   * - placed cells / cell area
     - 73,385 / 11,681 um2
     - 69,123 / 11,359 um2
   * - wire length
     - 464.1 mm
     - 479.8 mm
   * - hold buffers and delay cells, on shift paths
     - 6,053, 4,633
     - 1,660, 396

Chain order
-----------

``flow/scan_order.tcl`` found 14,797 scan flip-flops on ``clk`` on 841 leaves,
435 of them free, behind 188 gates, and 85 on ``regclk`` on 4 free leaves. Chain
neighbours by class, from its log:

.. list-table::
   :header-rows: 1

   * - Class
     - layout-6, by location
     - stitched by gate and location
     - ordered by leaf
   * - one leaf
     - 6,065
     - 11,112
     - 14,031
   * - two leaves under one gate
     - 442
     - 843
     - 218
   * - gated to free
     - 621
     - 41
     - 36
   * - free to gated
     - 620
     - 41
     - 36
   * - two gates
     - 5,048
     - 147
     - 152
   * - two free leaves
     - 2,078
     - 2,690
     - 401

The seven ``clk`` chains hold 2,113 and 2,114 flip-flops, and chain 7 the 85 on
``regclk``. The stage removed 34 buffers that repair had put on scan paths
alone, and repair inserted 23. The arrival difference between chain neighbours,
the shift-path buffers by class and the cause are in ``runs/hold-2.rst``.

The first build of the new order failed the sign-off equivalence check and the
proof of the final netlist: 61 registers (``p1_y[2]`` of both lanes and
``run_cycles[6]``, among others) differed from the synthesized netlist. Repair
had hung the paths to ``scan_out[4]`` and ``scan_out[5]`` on functional
inverters, and the walk back from the port took the inverter's input for the
chain's end, so re-stitching cut the inverter off its logic. Proofs of each
stage's netlist against the synthesized one located it: the tree stage was
EQUIVALENT and the ordered stage NOT-EQUIVALENT. The walk now stops at the first
net with other loads (commit ``2bef9a0``), the ordered stage and the final
netlist are EQUIVALENT, and the sign-off equivalence check passes.

Clock tree
----------

Insertion and skew among the flip-flops from the sign-off clocks check
(``make clock-table``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - layout-6 (ps)
   * - ``clk``
     - SS
     - 250.7 to 292.1
     - 260.4
     - 41.4
     - 271.1 to 304.9, skew 33.8
   * - ``clk``
     - TT
     - 182.6 to 221.1
     - 192.0
     - 38.5
     - 200.1 to 229.2, skew 29.2
   * - ``clk``
     - FF
     - 144.6 to 181.4
     - 154.0
     - 36.8
     - 158.8 to 187.2, skew 28.4
   * - ``regclk``
     - SS
     - 58.0 to 58.9
     - 58.5
     - 0.9
     - 62.7 to 63.3, skew 0.6
   * - ``regclk``
     - TT
     - 42.0 to 43.1
     - 42.6
     - 1.0
     - 
   * - ``regclk``
     - FF
     - 33.0 to 34.2
     - 33.7
     - 1.2
     - 35.6 to 36.4, skew 0.8

The tree builder's target skew is 30 ps. The spread grew by 8 ps at SS while
the mean fell by 18 ps. Port registers stay
within 12.0 ps of the mean (limit 44.5 ps), and the largest clock slew at a
register is 33.3 ps at TT (limit 60 ps).

Clock gating checks
-------------------

``make gating-slack``, on OpenROAD's extraction of the routed DEF with the
functional constraints::

  gating slack SS setup register: 189 enables, worst 158.1 ps at u_ref_window.u_gate_head.u_icg/ENA
  gating slack SS setup memory: 9 enables, worst 238.7 ps at u_hyp_red.u_clock_gate.u_icg/ENA
  gating slack FF hold register: 189 enables, worst 92.8 ps at u_reg_file.u_gate_access.u_icg/ENA
  gating slack FF hold memory: 9 enables, worst 60.4 ps at u_src_v1_even.u_clock_gate.u_icg/ENA

Layout-6 had 181.1, 246.6, 95.6 and 76.4 ps in the same order.

Not checked
-----------

The DRC deck ran on 89 of the 442 windows of the die, as sign-off draws them.
The memories have typical timing only. The cause of the larger skew among the
flip-flops was not traced.

Pictures of the layout, from ``make pictures``: ``runs/layout-7-placement.png``
(placed cells by unit) and ``runs/layout-7.png`` (routing).
