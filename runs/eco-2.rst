eco-2: the revised CHANGED patch on both grades' released layouts
=================================================================

Run eco-1 showed that the first form of the patch cannot serve the fast grade:
it read ``better``, the select unit's combinational cost compare, which that
grade's layout no longer holds under its synthesized name. The patch now reads
only flip-flop outputs (specification, Late functional change): a load flag
registered from ``cost_index_q == 0``, the 12-bit ``first_cost`` holding
candidate 0's cost, the registered ``pixel_changed``, the 9-bit count and the
9-bit ``changed_last``, 32 flip-flops. The same patch serves both grades. The
build is of ``fafae99`` and later, on the ``10_vt`` databases of release 1.3,
whose final DEFs match the release digests.

Splice and proof
----------------

The splice now copies every cone back to flip-flops, ports and macro pins and
stops where a copied gate more than two levels above them also serves logic of
release 1.3. On the first form's fresh netlist it stops, as it should:

.. code-block:: text

   eco_cones: 44 gates of the new cones are released combinational logic:
   _102442_ (OR2x6_ASAP7_75t_SL) also reaches u_candidate_select.best_cost[0]$_DFFE_PP_/D, ...

A first version of the rule, which allowed only one level, also stopped on the
revised patch, at the reset term ``!rst_n || run_start`` with its scan
override, which synthesis shares with the candidate generator's reset. That is
a read of two registers and a port, so two levels are allowed.

The proof pairs registers by the released netlist's register record. A
register that one synthesis removed as unread and the other kept is taken out
of the side that keeps it, and its output becomes a free input of both
designs. The fast grade's proof first stopped there with an undriven bit, as
the rule requires, because the patched synthesis reads ``x2_v[11]`` of lane 0
in logic that the released synthesis removed. With the free input it closes.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Fast grade
   * - cells of the patch (flip-flops)
     - 174 (32)
     - 172 (32)
   * - of them, held cost, flag, change, count and held value
     - 151
     - 149
   * - of them, address decode and read data OR terms
     - 23
     - 23
   * - registers freed in the reference (released synthesis removed them)
     - ``g_lane[1].u_sample_lane.x2_v[11]``
     - ``g_lane[0].u_sample_lane.x2_v[11]``
   * - registers freed in the candidate (patched synthesis removed them)
     - ``x2_u[9]``, ``x2_u[10]``, ``x2_u[11]`` of lane 1, ``x2_u[10]`` of lane 0
     - ``x2_u[11]``, ``x2_v[9]`` of lane 1, ``x2_u[9]``, ``x2_u[11]`` of lane 0
   * - proof of the spliced netlist against the patched RTL
     - 27 of 27 parts EQUIVALENT, 31,828 points
     - 27 of 27 parts EQUIVALENT, 31,828 points

Every freed register lies below the coordinate shift of at least 12 in the
sample lanes. Both proofs ended before their layout stage ran, which the make
rule of ``11_eco`` now requires.

Layout stage
------------

``flow/eco_change.tcl`` ran on each grade's ``10_vt`` at 6 threads, both at
once, in about 6 minutes. Timing is OpenROAD's, on parasitics extracted from
the DEF as sign-off extracts them.

.. list-table::
   :header-rows: 1

   * - Step
     - Base grade, setup SS / hold FF
     - Fast grade, setup SS / hold FF
   * - start (``10_vt``)
     - +10.85 / +11.34 ps
     - +11.22 / +13.23 ps
   * - after the change, routed
     - -44.72 / -33.08 ps
     - -30.45 / -39.65 ps
   * - after repair, final
     - +6.29 / +6.09 ps
     - +5.29 / +5.43 ps
   * - cells added: patch, slew, hold, fill
     - 174, 3, 4, 78
     - 172, 4, 23, 82
   * - start cells swapped in Vt / moved
     - 20 / 0
     - 31 / 0
   * - fillers taken out
     - 876
     - 940
   * - worst clock slew at a new flip-flop, SS
     - 50.8 ps
     - 49.4 ps
   * - chains on ``clk``
     - 2,118 to 2,119
     - 2,118 to 2,119

Before repair the base grade's worst setup paths ended at ``rdata_hold[8]``,
``[7]`` and ``[5]`` (-44.7, -42.0 and -25.1 ps), through the OR term of
``CHANGED`` in front of the held read data. Its worst hold was a scan input
next to a new flip-flop (``emit_index[2]/SI``, -33.1 ps) and the new
``changed_count[1]`` (-9.5 ps). In the fast grade the worst setup path was
``u_ref_window.load_pass_index[1]`` (-30.5 ps), which the patch does not
touch, behind the added clock load and the router's moves, then
``rdata_hold[8]`` and ``[3]``. Vt swaps of start cells mended setup, and the
hold buffers and five padding buffers the hold paths. The fast grade needed 23
repair cells and 31 swaps, against 439 buffers and 1,400 swaps for the first
form in run eco-1. Both stages ended with no slew or load violation.

The pictures of the changed areas (``runs/eco-2-area.png`` for the base grade,
``runs/eco-2-fast-area.png`` for the fast grade, each the box of the new cells
with 5 um around it) show a column of about 36 by 109 um from the memory row up
to the select unit. Routing is spread evenly across it, with no gap or pile-up
of wires at the new cells.

Early sign-off checks
---------------------

``signoff run CONFIG --only slack,electrical,frozen,clocks`` on both
``11_eco`` databases, each with its own ``--out``:

.. code-block:: text

   mvs_engine_eco       PASS frozen 5 of 5, electrical 13 of 13, slack 42 of 42, clocks 16 of 16
   mvs_engine_fast_eco  PASS frozen 5 of 5, electrical 13 of 13, slack 42 of 42, clocks 16 of 16
   note: clock_tree: frozen.except allows 32 changes

Sign-off's worst setup slack is +7.6 ps (base) and +5.2 ps (fast), both at SS
in ``func``, and its worst hold slack +7.0 ps and +6.4 ps, both at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base grade
     - Fast grade
   * - scan shift, eight chains
     - PASS, 8 passed
     - PASS, 8 passed
   * - reset, four-state, RTL and netlist, with reads of ``CHANGED``
     - PASS, 489 samples, 3 reads known
     - PASS, 489 samples, 3 reads known
   * - floorplan and scan check
     - PASS, utilization 56.70%
     - PASS, utilization 57.19%
   * - Vt mix (logic cells)
     - PASS, RVT 81.38%, SLVT 1.42%
     - PASS, RVT 75.72%, SLVT 3.59%

The reset check now reads ``STATUS``, ``CHANGED`` and ``ID`` after both
resets. A copy of the patched RTL without the ``rst_n`` clear of
``changed_last`` fails it (``read of 0024 ...: reg_rdata 00000Xxx``). The fast
grade's utilization is recorded, not held, at this stage. Release 1.3's routed
fast grade was at 57.13%, and the ECO adds 0.06 points, so it stays above the
one-point band that the check holds after placement repair.

A probe of the reset check found a weakness of the register port: a requester
that raises ``reg_req`` again in the same ``regclk`` cycle in which
``reg_ack`` falls, before the next edge, leaves the port in its wait state,
which needs ``reg_req`` low at one edge after the acknowledge falls. The
interface description does not state that gap. The reset check waits one more
edge. The README lists it.

Sign-off, base grade
--------------------

``signoff run signoff/mvs_engine_eco.toml --record`` on the base grade's
``11_eco``, 18:08 to 19:20 with nothing else heavy beside it, ended
``SIGNOFF PASS mvs_engine_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 458 s
   PASS  frozen       5 of 5 items passed, 747 s
   PASS  slack        42 of 42 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 3453 s
   PASS  gatesim      18 of 18 items passed, 3758 s
   PASS  power        4 of 4 items passed, 3828 s
   PASS  ir           2 of 2 items passed, 4205 s
   PASS  goals        10 of 10 items passed, 0 s
   power_mw      29.922 (at most 35)
   cells_added   181 (at most 240)
   cells_resized 20 (at most 200)
   cells_moved   0 (at most 0)
   drop/VDD      0.84129 % (at most 2)
   drop/VSS      0.80929 % (at most 2)

Setup slack is +7.6 ps at SS and hold slack +7.0 ps at FF on 62,700 timed
endpoints. The memories draw 3.83 mW together, none over 0.57 mW, by ``make
memory-power`` on this run. The bench's nine runs took 59 s against the
advised 40 s, as they did in run eco-1 (53.6 s), since the patched cases add
a half-iteration.

Mutants ran on the patched RTL of the base grade's copy: 28 of 30 over all
modules (93.3%) and 19 of 20 in control logic (95%) were caught. None of the
drawn mutants lies in the patch's logic. The survivors are the three of the
frozen RTL (``runs/mutants-2.rst``), numbers 2, 26 and 98 of the draw. The
patch's logic was probed by hand instead, with 206 one-line mutants of
``changed_last``, ``changed_count``, ``first_load``, ``first_cost`` and the
compare, each run through the patched testbench without the checkers. Every
one failed a run. Six of them are caught only by the ``converged`` case,
whose count of 36 is the only one with bit 5 set and under 256.

Sign-off, fast grade
--------------------

``signoff run signoff/mvs_engine_fast_eco.toml --record`` on the fast grade's
``11_eco``, 19:20 to 20:37 with nothing else heavy beside it, ended
``SIGNOFF PASS mvs_engine_fast_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 552 s
   PASS  slack        42 of 42 items passed, 1402 s
   PASS  power        4 of 4 items passed, 3306 s
   PASS  mutants      2 of 2 items passed, 3619 s
   PASS  gatesim      18 of 18 items passed, 3943 s
   PASS  ir           2 of 2 items passed, 4021 s
   PASS  goals        11 of 11 items passed, 0 s
   power_mw      33.912 (at most 38.9)
   cells_added   199 (at most 240)
   cells_resized 31 (at most 200)
   cells_moved   0 (at most 0)
   drop/VDD      1.0913 % (at most 2)
   drop/VSS      1.1837 % (at most 2)

Setup slack is +5.2 ps at SS and hold slack +6.4 ps at FF. The memories draw
4.12 mW together, none over 0.62 mW (``make memory-power``). ``equiv`` passed
on the fast grade's spliced reference, which run eco-1 could not prove.
Mutants drew the same set as on the base grade, with the same result: 28 of
30 and 19 of 20 caught, the survivors 2, 26 and 98 of the frozen RTL.

CI
--

A clean clone of ``5fc5a92`` with an empty HOME ran ``.ci/run`` in 1,367 s
with nothing else running, over CI's 20 minutes. Its ECO steps (the base ECO
configuration's ``design`` and ``bench``, ``make eco-bench`` and ``make
eco-probes``) passed and took about three and a half minutes.

Not run
-------

The release run, ``make signoff`` of all six configurations from clean
checkouts, has not been made for release 1.4. The two ECO sign-off runs above
were made in the working build, whose final and ``10_vt`` DEFs of both
grades still match the release digests (``make release-1.2-compare`` and
``make release-1.3-compare``, both OK after the runs).
