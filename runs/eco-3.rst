eco-3: the register port repair with the CHANGED patch on both grades' released layouts
=======================================================================================

Release 1.4's register front end had three faults in both grades. A request
raised in the ``regclk`` cycle in which ``reg_ack`` falls was never
acknowledged, and neither was one raised at once after a ``reg_rst_n`` pulse
with no ``regclk`` edge inside. Both times the front end sat in its wait state,
which left only on a further edge that sampled ``reg_req`` low, and a
four-phase requester need not give it one. A write in flight when ``rst_n``
fell could be acknowledged 2.3 to 4.9 ns later, while ``rst_n`` was still low,
and then read back as its reset value: the acknowledge level already in its
synchronizer reached the front end before the clk side's reset flag.

The repair is ``eco/rtl_reg_port.patch`` (specification, Register port repair).
The acknowledge state and both resets go to idle, the wait state is gone, and
a copy of ``rst_n`` on ``regclk``, cleared at once and released through three
flip-flops, withdraws the request and blocks the acknowledge together with the
flag. The state codes of the released netlist are kept. The build is of
``b7fb475`` on the ``10_vt`` databases of release 1.3, whose final DEFs match
the release digests (``make release-1.2-compare`` and ``make
release-1.3-compare``, OK).

Tests
-----

The register port testbench (``tests/reg_port/reg_port_tb.sv``) drives the
block's ports only. Each test must pass on the patched copy and fail on
release 1.4's RTL, the frozen RTL with the CHANGED patch alone.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - Release 1.4, trials failed
     - Repaired, both grades' periods
   * - ``ack_fall_request``
     - next read or write raised 0.05 to 1.8 ns after the edge where
       ``reg_ack`` fell
     - 10 of 12, no acknowledge in 40 edges
     - 12 of 12 pass
   * - ``short_reg_reset``
     - ``reg_rst_n`` pulse of 0.6 to 1.6 ns between two edges during a read,
       next read 50 ps after the release
     - 10 of 12, no acknowledge in 40 edges
     - 12 of 12 pass
   * - ``clk_reset_write``
     - ``rst_n`` low for 12 periods, falling 1 to 3.6 periods after a write
       of ITER_HALVES is raised
     - 6 of 14, acknowledge while ``rst_n`` low, read back 2
     - 14 of 14 pass
   * - ``short_clk_reset``
     - ``rst_n`` pulses of 0.03 to 1.5 ns with none or one clk edge inside,
       or ending just before a ``regclk`` edge that comes before the first clk
       edge
     - 24 of 32
     - 32 of 32 pass

Every test also checks the acknowledge latency that the interface gives
(Register port handshake) on each access that no reset touches, 134 over the
four tests: ``reg_ack`` rises at the third ``regclk`` edge after the edge that
takes the request, and the next request is not taken before the third edge
after the previous ``reg_ack`` rose. With that bound set to four edges,
``ack_fall_request`` fails 10 of its trials; with two it still passes, because
the bench's requester cannot present a request earlier than the third edge.
The trial counts include two startup trials of three reads each.

``make reg-port-probes`` runs the tests on three bad copies of the repair. With
the copy of ``rst_n`` cut to two stages, ``short_clk_reset`` fails in 9 of its
30 trials, all of the pulses that end before the first clk edge, by an
acknowledge about five edges after the request and a read back of 2. Without
the copy, ``clk_reset_write`` and ``short_clk_reset`` fail. With the request
level of the take branch stuck at 0, all four fail on the latency alone. At 800 ps the clk
and ``regclk`` phases repeat every 4 ns, and at a few ``regclk`` offsets
(0.42 to 0.46 ns) no pulse of the last shape fits, so the two-stage copy
escapes there; the target's offset of 0.3 ns catches it. Each run takes
0.1 to 0.3 s on the RTL and 0.7 to 1.9 s on a netlist.

Synthesis, splice and proof
---------------------------

The first splice stopped on 1,392 points of the released netlist that the
fresh one lacked, such as ``u_reg_file.view_word[0]$_SDFF_PP0_/D``. Synthesis
had named the same flip-flops after another inferred cell kind
(``$_DFF_P_``), and trials of the patch, piece by piece, showed that it did so
whenever the front end's reset set its state to a constant. ``scripts/eco_names.py`` now gives them their released names from the
two register records. The second splice copied 85 changed points, 380 cells:
the new idle code changed the load enable of the 49 held address and data
bits. With the released codes kept, 36 points change.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Fast grade
   * - changed points (all in ``u_reg_port``), new flip-flops
     - 36, 35
     - 36, 35
   * - cells of the patch, with read path
     - 303
     - 306
   * - cells of the reference removed as dead logic
     - 84
     - 85
   * - proof of the spliced netlist against the patched RTL
     - 27 of 27 parts EQUIVALENT, 31,842 points
     - 27 of 27 parts EQUIVALENT, 31,844 points

Layout stage
------------

The first layout runs stopped twice. The dead-logic sweep met a net that it
had already removed, listed twice, and the base grade found no ``regclk`` leaf
with room for the second stage, because the bound came from that tree's own
largest leaf of 23 sinks. The bound is now that of either tree, 24 sinks.

.. list-table::
   :header-rows: 1

   * - Step
     - Base grade, setup SS / hold FF
     - Fast grade, setup SS / hold FF
   * - start (``10_vt``)
     - +10.85 / +11.34 ps
     - +11.22 / +13.23 ps
   * - after the change, routed
     - -41.26 / -13.88 ps
     - -71.93 / -39.27 ps
   * - after repair, final
     - +6.62 / +7.92 ps
     - +6.94 / +6.74 ps
   * - cells added: patch, slew, hold, fill
     - 307, 3, 1, 298
     - 310, 1, 19, 327
   * - logic cells removed, start cells swapped in Vt, moved
     - 86, 22, 0
     - 87, 16, 0
   * - fillers taken out
     - 1,150
     - 1,234
   * - clock slew at the three new ``regclk`` stages, SS
     - 25.7 to 26.1 ps
     - 28.1 to 28.8 ps

The patch's 307 and 310 cells include four tie cells. Before repair, the
worst setup paths of both grades ended at ``u_reg_port.state[0]`` (-70.1 ps in
the fast grade), and three new nets of the read data enable, each driving 32
multiplexers, were over the slew limit of 320 ps. Repair buffered them and
swapped 22 and 16 start cells to faster flavours. The layout removed two
repair buffers between the dead gates in each grade besides the reference's
84 and 85.

The register port tests on each grade's ``11_eco`` netlist, with the cells'
models and no timing (``make reg-port-netlist``), pass. On the fast grade's
``10_vt`` netlist they fail as on release 1.4's RTL.

Early sign-off checks
---------------------

``signoff run CONFIG --only frozen,crossings,slack,electrical,clocks,equiv``
on both ``11_eco`` databases, each with its own ``--out``:

.. code-block:: text

   mvs_engine_eco       PASS crossings 8 of 8, frozen 5 of 5, equiv 6 of 6, electrical 13 of 13, slack 42 of 42
   mvs_engine_fast_eco  PASS crossings 8 of 8, frozen 5 of 5, equiv 6 of 6, electrical 13 of 13, slack 42 of 42
   note: clock_tree: frozen.except allows 35 changes

A first ``frozen`` run on the fast grade failed on the removed gates
(``fail placement: 87 changes: _075173_ (removed), ...``). The ECO
configurations now list them by name. ``crossings`` accepts the three-stage
copy as a chain of the reset scheme of ``rst_n``.

The pictures of the repaired front end (``runs/eco-3-area.png`` for the base
grade, ``runs/eco-3-fast-area.png`` for the fast grade, each the box of the
changed flip-flops of ``u_reg_port`` and the three new stages, with 5 um
around it) show the register port's pins on the north edge and the new
multiplexers below them. Routing is spread evenly, with no pile-up at the new
cells.

Release build
-------------

A clean clone of ``b7fb475``, with ``build/`` a new folder, built both grades
from synthesis to ``11_eco``. The base grade's first attempt, under ``make
-j2``, started the ECO synthesis beside the released one and stopped on the
missing register record; ``763f02b`` makes the first wait for the second, and
the clone was brought to it before the base grade's ECO. Both grades'
``9_final`` and ``10_vt`` DEFs match the digests of releases 1.2 and 1.3, and
both ``11_eco`` DEFs equal those of the working build byte for byte. Their
digests are in ``runs/release-1.5-mvs_engine.sha256`` and
``runs/release-1.5-mvs_engine_fast.sha256`` (``make release-1.5-compare``).

Sign-off
--------

The clone was brought to ``a1dc40f`` before the sign-off runs, which changes
no build input. ``make signoff-eco SIGNOFF_ARGS=--record`` ran for each grade,
one at a time: the ECO configuration's whole sign-off run, the Vt mix, the own
checks on ``11_eco``, the ECO checks, the register port tests on the netlist
and the views.

A first run of the fast grade, before the configurations named the register
port bench as an extra bench, passed with one new surviving mutant, number 9:
the request level of the take branch stuck at 0, which delays the request by
one ``regclk`` edge. The interface now states the acknowledge latency, the
register port bench checks it, and the ECO configurations run that bench for
coverage and the mutants. In the base grade's run that mutant is caught by
``reg_port_tb`` (``test=short_reg_reset``).

Base grade, ``signoff run signoff/mvs_engine_eco.toml --record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 182 s
   PASS  frozen       5 of 5 items passed, 299 s
   PASS  slack        42 of 42 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  gatesim      18 of 18 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1444 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS mvs_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw      29.93 (at most 35)
   cells_added   311 (at most 380)
   cells_resized 22 (at most 200)
   cells_moved   0 (at most 0)
   drop/VDD      0.84129 % (at most 2)
   drop/VSS      0.80929 % (at most 2)

Setup slack is +7.0 ps at SS and hold slack +7.9 ps at FF. Mutants caught 28
of 30 over all modules and 19 of 20 in control logic; the survivors are 2, 26
and 98 of the frozen RTL, as in runs mutants-2 and eco-2. Lines and branches
reach 99.9% and 99.8%. The own checks passed: scan shift through the eight
chains (2,118 to 2,119 on ``clk``, 85 on ``regclk``), the four-state reset run
on the patched RTL and on ``11_eco.v``, the floorplan and scan check at
56.70%, memory power (3.83 mW together, none over 0.57 mW) and the Vt mix
(RVT 81.39%, SLVT 1.43%). The ECO checks passed, with the held cost checker
counting 10 half-iterations that end on a changed pixel, 1,980 pixels
improved twice and 775 that keep candidate 0, and so did the register port
tests on the RTL, on release 1.4's RTL, on the three probes and on
``11_eco.v``. The views check passed in both modes, every arc within 0.86 ps
of flat timing.

Fast grade, ``signoff run signoff/mvs_engine_fast_eco.toml --record``, run
again with the register port bench:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       5 of 5 items passed, 283 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1283 s
   PASS  rtl          7 of 7 items passed, 1353 s
   PASS  gatesim      18 of 18 items passed, 1396 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS mvs_engine_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw      33.911 (at most 38.9)
   cells_added   330 (at most 380)
   cells_resized 16 (at most 200)
   cells_moved   0 (at most 0)
   drop/VDD      1.0911 % (at most 2)
   drop/VSS      1.1837 % (at most 2)

Setup slack is +6.9 ps at SS and hold slack +6.7 ps at FF. The worst
``regclk`` setup, +65.6 ps, is the path from ``rst_n`` through the copy's
last stage to ``u_reg_port.state[0]``, under the reset inputs' bound of one
clk period. Mutants caught 28 of 30 and 19 of 20; number 9 is now caught by
``reg_port_tb`` (``test=short_reg_reset``), and the survivors are 2, 26 and
98. The bench's nine runs took 27.5 s. The memories draw 4.12 mW together,
none over 0.62 mW, and the Vt mix is RVT 75.74% and SLVT 3.57%.
The own checks, the ECO checks, the register port tests on ``11_eco.v`` and
the views check of both modes (every arc within 0.85 ps) passed, and ``make
signoff-eco`` ended with status 0 for both grades.

CI
--

A clean clone of ``949e54b`` with an empty HOME ran ``.ci/run`` in 510 s with
nothing else running, and one of ``6a1a4dd`` in 889 s beside a whole sign-off
run. Both passed, with the register port tests, release 1.4's failing runs
and the three probes among the ECO steps.

Not run
-------

The four configurations of the released layouts (``mvs_engine``,
``mvs_engine_vt``, ``mvs_engine_fast``, ``mvs_engine_fast_vt``) were not run
again in this build; their layouts are byte for byte those of releases 1.2
and 1.3. The register port tests were not run with a requester that presents
a request earlier than the third ``regclk`` edge after ``reg_ack`` rose.
