eco-1: the CHANGED register as an ECO on both grades' released layouts
=====================================================================

The patches of ``eco/`` were applied to each grade's copy (``make
eco-source``), the patched RTL was synthesized at the grade's period
(``make eco-synth``), and the spliced reference and its delta were written
(``make eco-splice``). The layout stage ``flow/eco_change.tcl`` then ran on each
grade's ``10_vt`` database of a build of ``97c28c9``, whose final DEFs match
release 1.3's digests (``make release-1.2-compare`` and ``make
release-1.3-compare``). Each stage took about 9 minutes at 7 threads.

Patch and reference
-------------------

Fresh synthesis of the patched RTL maps the whole design anew, so it cannot
stand beside the released netlist. ``make eco-compare`` on the base grade:

.. code-block:: text

   points: 19362 identical, 12418 differ (2449 sized, 9969 remapped, 0 changed), 40 new, 0 lost
   outside the changed units: ... points 2158 sized, 7638 remapped, 0 changed
   eco compare: PASS

The splice therefore copies only the cones of the 20 new registers, ending
them at registers, ports and gates that the layout still holds by name. A
first splice that copied the whole cone of the held read data of bits 8:0 took
437 cells and swept 194. The read data now keeps its original cone and takes
CHANGED as an OR term, which is exact because every other source of the read
multiplexer reads 0 at 0x0024.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Fast grade
   * - cells of the patch (flip-flops)
     - 161 (20)
     - 158 (20)
   * - of them, the counter, held value and flags
     - 138
     - 135
   * - of them, the address decode and the read data OR terms
     - 23
     - 23
   * - proof of the spliced netlist against the patched RTL
     - 27 of 27 parts EQUIVALENT, 31,812 points
     - fails to pair registers (below)

Layout stage
------------

Every start cell was locked while the new cells were legalized into gaps.
Each flip-flop took ``clk`` from the nearest free leaf with room, at most two
on a leaf, and joined a ``clk`` chain between two neighbours on free leaves.
Timing is OpenROAD's, on parasitics extracted from the DEF as sign-off
extracts them.

.. list-table::
   :header-rows: 1

   * - Step
     - Base grade, setup SS / hold FF
     - Fast grade, setup SS / hold FF
   * - start (``10_vt``)
     - +10.85 / +11.34 ps
     - +11.22 / +13.23 ps
   * - after the change, routed
     - -51.85 / -27.63 ps
     - -202.60 / -41.96 ps
   * - after repair, final
     - +6.93 / +7.22 ps
     - +5.19 / +5.31 ps
   * - cells added: patch, hold, slew and setup, fill
     - 161, 2, 7, 54
     - 158, 2, 439, 268
   * - start cells swapped in Vt / moved
     - 32 / 0
     - 1,400 / 0
   * - fillers taken out
     - 765
     - 2,248
   * - worst clock slew at a new flip-flop, SS
     - 51.6 ps
     - 43.5 ps

The first layout of the base grade moved each new flip-flop's QN onto its
scan link, which left 20 pins of the patch undriven, and sign-off's
``structure`` check failed on them. SDFH has only QN, so the next scan stage
now shifts from the functional output, and the base grade's figures here are
from the third layout, described below. The fast grade's are from the first layout.

A sign-off run of that second layout then passed ``structure``, ``equiv``,
``frozen``, ``placement``, ``lvs``, ``slack`` and ``corners`` among others,
and failed ``electrical`` at SS in both modes: 50 pins over the 320 ps slew
limit, the worst the scan input of ``changed_last[6]`` at 378 ps. A new
flip-flop's scan input hangs on its predecessor's output net, which also
carries that flip-flop's functional loads, and the detour to the new
flip-flop overloads the weak SDFH output. The run was stopped there. The
stage now repairs slew and load with buffers, start cells held to their
masters, before it repairs timing. In the third layout it put 7 buffers on
7 nets, and the stage ended with no slew or load violation on its extraction.

The chains of both grades hold 2,116, 2,117, 2,117, 2,117, 2,117, 2,117 and
2,116 flip-flops on ``clk`` and 85 on ``regclk``. Before repair, the base
grade's worst paths ended at ``rdata_hold[8]`` and at ``pixel_changed``, and
its worst hold at a scan input next to a new flip-flop. Vt swaps and buffers
mended them. The routers' last iterations left 0 violations.

The fast grade's ``first_best`` missed by 202.6 ps after the change. In its
layout the select unit's cost compare is no longer held by its synthesized
gate names, so the splice copied the compare from fresh synthesis and placed
it as a second copy. Repair closed it with 439 buffers and 1,400 Vt swaps, a
change far larger than the patch, and that layout has not been taken to
sign-off.

The layout of the base grade around the new cells (``runs/eco-1-area.png``,
about 39 by 90 um above the memory row) shows routing spread evenly, with no
gap or pile-up of wires at the new cells.

Sign-off of the third layout
----------------------------

``signoff run signoff/mvs_engine_eco.toml --record`` on the base grade's third
``11_eco``, first checks in the order they ended:

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, coverage, placement,
         crossings, frozen, grid, macros, lvs
   PASS  electrical   13 of 13 items passed, 990 s
   PASS  slack        42 of 42 items passed, 1002 s
   PASS  corners      11 of 11 items passed, 1003 s

The run ended ``SIGNOFF FAIL``: 26 checks passed (routing, drc, rtl,
gatesim with 18 of 18 items, mutants, clocks, sdc and the rest) and power, ir
and goals failed, because the shared power table names the workload run
``test=workload`` while the ECO design file's runs are named
``test=workload,cases=cases``. Setup slack 6.9 ps, hold slack 7.2 ps, 62,651
timed endpoints; its figures are in ``runs/signoff.csv``. Power and the drop
were therefore not measured.

Own checks on the base grade's ``11_eco``
-----------------------------------------

.. code-block:: text

   scan chain 0: 2116 flip-flops, not inverting, on clk, ... 0 mismatches: pass
   ...
   scan-shift: PASS on .../mvs_engine/pnr/11_eco.v
   check_floorplan: PASS on build/mvs_engine/pnr/11_eco.def  (utilization 56.69%, recorded)
   vt mix: pass  (RVT 81.36%, SLVT 1.43% of 69,293 logic cells)
   reset-x rtl: PASS on build/mvs_engine/eco/src/rtl
   reset-x netlist: PASS on build/mvs_engine/pnr/11_eco.v

Benches of the patched copy, base grade: ``make eco-bench`` 9 of 9 BENCH PASS
(0.9 to 2.3 s a run), and with ``ECO_BENCH_RTL=.`` on the frozen RTL 7 of 9
fail on CHANGED reading 0, as they must (the two reset tests run no
half-iteration). ``make eco-bench-frozen`` runs the frozen testbench on both
RTLs with the load checker bound in: 9 tests PASS, with equal FIGURE and case
lines. ``make eco-cases`` regenerates the cases and the patched model passes
them.

Not done
--------

* The fast grade's proof of the spliced netlist fails before it starts:
  ``g_lane[0].u_sample_lane.x2_v[11]`` of the patched RTL's word-level
  reference has no partner, because the released synthesis dropped that unread
  register and kept two others. The pairing needs the released netlist's
  register set.
* The fast grade's layout needs its cost compare joined in the layout rather
  than copied.
* The size of the patch is not yet a goal of the ECO configurations.
