Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. A second pass over
the plan against the requirements added the cases S1 to S5. Every finding below
held for the plan. The specification and the design carry the fix, and the last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sample that misses its word is sent back to the window coordinate
       register. At three lanes, a group at source columns 13.5 to 17.5 straddles
       words 0 and 1; when it returns 11 cycles later the held word belongs to
       another window row, so it misses again on every pass. Out-of-tile samples
       and samples with w <= 0 can never fit a fetch.
     - high
     - Misses are served at the fetch stage: the bundle stays there until every
       footprint is complete, one read per memory a cycle, with the stages ahead
       held on a registered stall. Out-of-view samples finish at the bounds
       compare with s = 0 (specification, The fetch rule).
     - bench runs ``steep`` and ``edges`` (bit-exact against the model); the
       pipe-depth assertion in ``source_fetch``; ``workload`` compares
       ``PERF_CYCLES`` with the model's prediction within 2%
   * - R2
     - The last samples of pixel p reach the NCC products after issue has moved
       to pixel p+1, so a single current window or H set gives them the wrong
       pixel's data.
     - high
     - Every sample carries its pass index, candidate, view and reference value;
       two live H sets and one being built; sums kept for every candidate in
       flight.
     - every bench run compares each pixel of each half-iteration bit-exact
   * - R3
     - The memories have no write mask. Pixels (4,2) and (6,2) share a word; the
       second pixel's word is read before the first pixel's winner is written,
       and its later write puts the first pixel's old plane back.
     - high
     - A word is written once both of its pixels are decided; a halo partner's
       value comes from the read of the own plane.
     - ``workload2`` checks the map after two half-iterations; every run
       compares the whole map
   * - R4
     - A start write acknowledged just before ``rst_n`` falls is sometimes seen
       by the regclk side and sometimes not; otherwise the still-high request
       starts the engine again with default settings, and ``reg_ack`` can fall
       while ``reg_req`` is high.
     - high
     - ``reg_ack`` falls only after ``reg_req``; the clk reset state is
       synchronized into the regclk domain and stretched to three regclk
       periods; the front end withdraws and re-raises a request in flight; the
       outcomes are stated in the specification.
     - bench run ``clk_reset``: a clk reset in each of the four handshake
       phases, each followed by an access in the first cycle after the reset
   * - R5
     - A regclk reset cannot stop an access that the clk side has sampled; a
       reset of the held address and data would then write zero to address
       zero.
     - medium
     - The access is performed once and its acknowledge dropped; the held
       address, direction and data have no reset.
     - bench run ``reg_reset``: a regclk reset in each handshake phase, each
       followed by an access
   * - R6
     - ``rst_n`` falls 0.3 ns before an edge with ``tile_tvalid`` high;
       ``tile_tready`` is still 1 on that edge, the DMA retires the beat and the
       loader drops it. The same holds for ``res_tvalid`` and ``reg_ack``.
     - medium
     - The three handshake outputs are gated by their domain's reset
       synchronizer output; the path from the reset pin to the port is bounded
       by ``set_max_delay``.
     - bench runs ``clk_reset`` and ``reg_reset`` (assertions that no transfer
       completes at or after the reset edge); the timing run reports the bounded
       paths
   * - R7
     - With the footprint select inside each lane, every lane needs 1,536
       fetched and held bits, which the 62 um lane band cannot carry on M4 and
       M6.
     - high
     - The 2x2 footprint select for each lane slot sits in ``source_fetch``
       beside the read-data registers; each lane receives 32 pixel bits and its
       weights.
     - layout runs layout-2, layout-3 and layout-4: global routing at most three
       tracks over the adjusted capacity on any edge, no router violations
       (runs/)
   * - R8
     - Hold buffers on about 1,180 memory inputs and on shift paths add about
       8,000 cells after synthesis, so a lane count chosen at 50,000
       synthesized cells ends near 58,000 placed.
     - medium
     - ``LANES`` is chosen on the placed cell count of a trial layout through
       hold repair.
     - trial layout trial-3 through hold repair (synthesized and placed counts
       and the lane count in runs/); hold-1 and layout-4, where the memory clocks
       and hold margins take the hold buffers from 8,579 to 1,773
   * - S1
     - Two 12-bit view costs of 2,100 sum to 4,200, which wraps to 104 in a
       12-bit field, so a poor candidate beats a good one.
     - high
     - A view cost is 11 bits (0 to 2047), so the sum of the two best is at most
       4,094 and fits the 12-bit cost.
     - bench run ``edges`` (inverted and flat views reach the top of the range),
       bit-exact against the model
   * - S2
     - At three lanes and 3 degrees of yaw, one bundle can need three words from
       one memory (row 7 words 0 and 1, row 9 word 1). A single retry cycle
       cannot fetch them.
     - high
     - The fetch rule keeps the bundle at the fetch stage for as many cycles as
       its longest read list; the model counts the same cycles.
     - bench run ``steep``, which has bundles with three or more reads on one
       memory; ``PERF_CYCLES`` against the model
   * - S3
     - The clk side has sampled a start write and ``reg_rst_n`` pulses. A
       requester that still holds ``reg_req`` high either starts the engine
       twice or waits for an acknowledge that never comes.
     - medium
     - The requester is reset by ``reg_rst_n`` and holds ``reg_req`` low while
       it is asserted. A request raised after the reset is a new access, which
       the front end takes once the interrupted access's acknowledge level has
       fallen.
     - bench run ``reg_reset`` with a start write in each phase; register port
       test ``short_reg_reset``
   * - S4
     - A short ``rst_n`` pulse with no request pending: the clk side leaves reset,
       takes a request raised just after, and the front end, acting on the
       reset flag later, reissues it, so the access is performed twice.
     - medium
     - After its own reset the clk side takes a request only after the stretched
       reset flag has ended and it has then seen the request level low.
     - bench run ``clk_reset`` with a 1 ns reset pulse followed by a request on
       the next regclk edge
   * - S5
     - An acknowledge already in the regclk synchronizer when ``rst_n`` falls
       reaches ``reg_ack`` before the reset flag does, so a write erased by the
       reset is reported as done.
     - medium
     - The front end keeps a copy of ``rst_n`` on ``regclk``, cleared at once
       and released through three flip-flops, after the clk side's reset flag
       has come through its synchronizer. While either shows the reset, no
       acknowledge is taken and the request is withdrawn, so the access is
       performed after the reset (release 1.5).
     - register port test ``clk_reset_write``, which fails on the RTL of
       release 1.4; bench run ``clk_reset``

Register clock gating
---------------------

The gating plan (specification, Register clock gating) changes the clock
architecture, so it was reviewed in the same way before the RTL changed, against
the requirements and the specification alone. G1 was known from the start; G2
to G9 came from the review. The plan and the RTL carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate on ``rdata_hold`` that opens only on writes, or one on
       ``PERF_CYCLES`` that opens only at the start, leaves the first read
       unknown and the count at 0, so ``pixel_cycles`` is lost.
     - high
     - Every read opens the read-data gate, and the clear at reset or start,
       the window's opening and every counting cycle open the counter's gate.
     - bench run ``workload`` (reads ``PERF_CYCLES`` and checks every read for
       X); ``make equivalence-gating`` on ``reg_file``; a copy without the
       counting term failed ``edges``, and one whose read gate also opened on
       writes was found not equivalent (layout-5)
   * - G2
     - Nothing in the plan clocked a gate ahead of its bank. As a plain sink at
       leaf level, each gated bank would be clocked 80 to 120 ps after the free
       registers, so shift paths from free into gated registers miss hold and
       gated-to-free paths lose that much setup.
     - high
     - The tree builder balances every gate's subtree against the free
       branches and reaches the gates about 160 ps before the registers; the
       plan states this and the clock gating checks time the enables.
     - layout-5: sign-off ``clocks`` and ``slack`` in both modes at every
       corner; clock latency and skew by corner in the record
   * - G3
     - The plan named ``form`` as the enable of the ``group_*`` registers,
       which load on ``step``. After ``pass_start`` the groups would never
       load.
     - high
     - The enable is ``step``.
     - ``make equivalence-gating`` on ``sample_issue``; bench, 13 runs
   * - G4
     - One gate for ``SEED``, ``PERTURB``, ``ITER_HALVES`` and ``PERF_START``
       with the multiplexers removed would load all four on any configuration
       write, so writing ``SEED`` would set ``PERF_START`` to 330 and
       ``PERF_CYCLES`` would stay 0.
     - high
     - Each register keeps its choice by address inside the gated bank, so
       only the register addressed loads.
     - ``make equivalence-gating`` on ``reg_file``; bench run ``workload``
       (``PERF_CYCLES`` equal to the prediction)
   * - G5
     - The plan gated the best-cost registers on the stage's valid, while they
       load on ``cost_valid_q && better``; the winner written would be the
       better of the last two candidates. ``better`` is a 12-bit compare of a
       cost chosen in the same cycle, too deep for an enable.
     - high
     - The best-cost registers keep their multiplexer. The rule now says that
       the enable is exactly the load condition.
     - ``make equivalence-gating`` on ``candidate_select``; bench runs, bit-exact
       against the model
   * - G6
     - An equivalence proof of the netlist against the new RTL passes wrong
       enables, since the netlist implements them faithfully.
     - medium
     - Each gated unit is proved register by register equal to the ungated
       RTL, with each gate read as the enable of its flip-flops.
     - ``make equivalence-gating``: nine units equivalent (layout-5)
   * - G7
     - The power estimate did not reproduce from the table: the flip-flops'
       clock pins give 10.9 mW, and the rest rested on an unstated leaf figure.
     - low
     - The specification gives the basis of each term (10.7 mW at the pins,
       3.1 mW in the leaves, 0.46 mW for the gates).
     - sign-off power on the workload at TT (layout-5, vt-2)
   * - G8
     - The tile loader's enable comes from ``tile_tvalid``, a port, and its beat
       registers sit on port paths that must be clocked within 30 ps of the
       mean arrival.
     - low
     - The tile loader keeps its free clock and multiplexers.
     - sign-off ``clocks`` (registers on port paths) in layout-5
   * - G9
     - The capture registers of the register file load from signals held on
       regclk, and with the multiplexer gone the crossing is qualified only
       through the gate.
     - low
     - The gate opens on ``capture``, which is formed from the synchronized
       request, so the qualification is unchanged and the data is still held
       stable while it is sampled.
     - sign-off ``crossings`` in layout-5

Area recovery
-------------

The plan for release 1.2 (specification, Outline and Scan and test) keeps the
RTL and the testbench of release 1.1 and changes the chain order and the
outline. It was reviewed against the requirements and the specification before
the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The outline was sized from a routed figure that still held the clock
       tree and the functional hold buffers, not at the rule's stage. A
       one-point window on the stitched design would then fail while the
       routed design sits about 1.7 points higher, and the row figures mixed
       two values of n.
     - high
     - The area is taken after placement repair and before the tree, taps
       included, which gives n = 616 and a die of 252.72 by 168.48 um. The
       one-point window applies at that stage, and the routed figure is
       recorded.
     - ``make check-floorplan`` at the rule's stage, in CI: 55.92% on
       layout-7, and release 1.1's outline fails it at 53.18%. Routed
       utilization 56.64% (layout-7).
   * - A2
     - The expected hold buffers were wrong. The order touches only shift
       paths, release 1.0 already needed 1,006 shift buffers with neighbours
       within 10 ps, and the functional paths of release 1.1 carry 1,420
       against 767.
     - medium
     - The expectation is about 1,000 shift buffers and 2,400 to 2,600 in all,
       by class.
     - ``scripts/hold_buffers.tcl`` and ``scripts/shift_paths.tcl`` by class,
       before and after (hold-2): 396 shift buffers and 1,660 in all on
       layout-7, against 4,633 and 6,053 on layout-6.
   * - A3
     - A gate's bank is not one clock arrival. A gate drives about 78
       flip-flops on average through two or three buffer levels, so an order by
       gate still hops from leaf to leaf inside a bank.
     - medium
     - The clock group is the leaf of every flip-flop, the leaves under one
       gate are visited together, and the chains are ordered again after the
       tree, before hold repair.
     - Arrival difference between chain neighbours and shift buffers by class
       (hold-2); scan shift check through every chain (layout-7).
   * - A4
     - The outline changes after the RTL freeze while the RTL stays the same,
       and two die figures would stand as goals.
     - medium
     - The outline of releases 1.0 and 1.1 stays the ceiling in the locked
       limits, the derived outline is the fixed outline of release 1.2 and is
       only ever made smaller, and its die area is a goal in both sign-off
       configurations.
     - Locked die-area limit (44,790 um2) and the goal of 42,578.3 um2, in both
       sign-off configurations of layout-7.

Speed grade of 1.25 GHz
-----------------------

The plan for release 1.3 (specification, Speed grades) adds the fast grade at
800 ps with the same RTL, testbench and outline. It was reviewed against the
requirements and the specification before the constraints and the build
changed. The IDs of this section are its own.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The shift constraints keep their own 889 ps bound on both crossings and
       both resets. The locked bound on the longest ``set_max_delay`` is 0.8
       ns in every mode, so the shift mode fails it and both fast
       configurations fail sign-off.
     - medium
     - Both modes take the crossing and reset bounds from the grade's
       functional period, ``CLK_PERIOD_PS``, which each configuration sets
       per mode.
     - Sign-off ``sdc`` items ``limits/func`` and ``limits/shift`` of both
       fast configurations, with the figure ``max_delays_ns`` at 0.8 (runs
       fast-2 and release-1.3).
   * - S2
     - The power workload runs at 889 ps, the period of the design file, and
       sign-off fails a workload clock more than 1% slower than the ``func``
       period. Setting 800 ps in the design file fails the base grade instead.
     - medium
     - The fast configurations name a design file of their own,
       ``designs/mvs_engine_fast.json``, which differs from ``design.json``
       only in the ``clk`` period, so the workload runs at 800 ps there.
     - Sign-off ``power`` of both fast configurations, which reports the
       workload's ``clk`` at 0.8 ns against the mode's 0.8 ns (run fast-2).
   * - S3
     - The static drop of the fast grade is added to a processor share that
       was set against the base grade's drop, and the sum passes 2%.
     - medium
     - The integration notes give each grade its own share of the 2%, the
       fast grade's budgeted at its power goal of 38.9 mW.
     - Sign-off ``ir`` of the fast configurations and the table of shares by
       grade in the integration notes.
   * - S4
     - A second locked limits file makes the lock check fail on the released
       commits, which lack it, so their ``make signoff`` no longer passes.
     - medium
     - The base grade of release 1.3 rebuilds release 1.2, its final DEFs
       compared byte for byte with release 1.2's own build. The README says
       that the released commits still build their layouts and that their
       sign-off now fails the lock check.
     - ``make release-1.2-compare`` in the release run of 1.3, against the
       digests of a build of ``8df5350``.

Late functional change (release 1.4)
------------------------------------

The plan for release 1.4 (specification, Late functional change) adds the
``CHANGED`` register by an ECO on the released layouts. It was reviewed against
the requirements and the specification before the patches were written, and
again, with E6 to E10, after run eco-1 showed that the first form of the patch
cannot serve the fast grade. The IDs of this section are its own.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - All new flip-flops go into the nearest chain, which then holds about
       2,145 against 2,113 or 2,114, or into the ``regclk`` chain, and the
       floorplan and scan check fails.
     - high
     - The ECO stage stitches them only into the seven ``clk`` chains, four
       or five a chain, so that the lengths stay within one, each between two
       neighbours on free leaves where its chain passes closest.
     - Floorplan and scan check and scan shift on both grades' ``11_eco``:
       chains of 2,118 and 2,119 (run eco-2).
   * - E2
     - All new flip-flops on one leaf break its 60 ps clock slew and move its
       flip-flops' timing, on paths that a repair of changed nets alone never
       looks at.
     - high
     - At most two new flip-flops a leaf, none on a leaf that would drive more
       than the largest free leaf; after the route every endpoint is timed at
       SS and FF and repaired.
     - Worst clock slew at a new flip-flop 50.8 ps (base) and 49.4 ps (fast)
       at SS; sign-off ``clocks``, ``slack`` and ``electrical`` pass on both
       (run eco-2).
   * - E3
     - No net says which candidate won, and counting ``better`` counts a
       pixel twice.
     - high
     - The final cost differs from candidate 0's exactly when another
       candidate wins; ``first_cost`` holds candidate 0's cost and the
       registered ``pixel_changed`` compares it with the result.
     - Patched testbench on every case, with the held cost checker counting
       10 half-iterations that end on a changed pixel, 1,980 pixels improved
       twice and 775 that keep candidate 0 against an equal cost; the load
       checker under the frozen testbench (run eco-2).
   * - E4
     - The patched testbench reads the locked cases from a fixed path.
     - high
     - ``+cases=PATH``; each grade's ECO design file names its own copy.
     - ``make eco-bench``: passes on the copy, fails on the frozen RTL and on
       the frozen cases (runs eco-1 and eco-2).
   * - E5
     - A fresh synthesis as the equivalence reference maps unchanged logic
       anew and leaves points undecided.
     - medium
     - The reference is the released netlist with the new registers' cones
       spliced in and CHANGED joined to the read data, proved against the
       patched RTL in parts.
     - ``make eco-compare`` and ``make eco-equivalence``: 27 of 27 parts
       EQUIVALENT on both grades, 31,828 points (run eco-2).
   * - E6
     - Neither ECO sign-off can measure power or drop, because the design
       files name the run ``test=workload,cases=cases`` while the shared power
       table names ``test=workload``.
     - high
     - Each configuration names its own power workload.
     - Power and static drop items of both ECO sign-off runs (run eco-2).
   * - E7
     - The fast grade's proof cannot pair ``x2_v[11]`` of lane 0, a register
       that the released synthesis removed because nothing reads it.
     - high
     - The proof reads both register records; a register that one synthesis
       removed is freed on the side that keeps it, and listed.
     - Proofs of both grades' spliced references, 27 of 27 parts EQUIVALENT,
       with the freed registers listed; sign-off ``equiv`` of both ECO
       configurations (run eco-2).
   * - E8
     - The load checker rejects a pulse one cycle before ``HALVES_DONE``
       counts, which the revised patch makes on every case whose last pixel
       changes.
     - medium
     - The checker allows a pulse up to the cycle before the count, never in
       it or after.
     - Load checker on every run of the patched testbench; it fails on a copy
       with one more stage (``make eco-probes``, run eco-2).
   * - E9
     - The back-to-back test cannot happen, and a ``cost_valid_q`` term in
       the flag adds nothing and leaves a mutant that no test can kill.
     - low
     - The flag is registered from ``cost_index_q`` alone; an assertion bound
       into the select unit compares the held cost at ``result_valid`` with
       that pixel's candidate 0 cost.
     - Held cost checker on every run of the patched testbench; it fails on a
       copy that loads the held cost a cycle late (``make eco-probes``); the
       mutants of sign-off on the patched RTL (run eco-2).
   * - E10
     - The run-start clear read ``start_accepted``, which is combinational in
       the register file.
     - medium
     - ``changed_last`` clears from the registered ``run_start``, one cycle
       after ``HALVES_DONE`` clears; no read falls in that cycle.
     - Patched testbench read of ``CHANGED`` right after each start, the load
       checker's clear window, and the splice's stop on a shared gate, seen on
       the first form (run eco-2).

Register port repair (release 1.5)
----------------------------------

The repair of the register front end (specification, Register port repair) was
reviewed against the requirements, the interface description and the ECO flow
of release 1.4 before its layout run. The IDs of this section are its own.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A requester raises ``reg_req`` in the ``regclk`` cycle in which
       ``reg_ack`` falls. The wait state needs ``reg_req`` low at a further
       edge and never sees it, so the port hangs.
     - high
     - The acknowledge state returns to idle, where a request is taken only
       once the acknowledge level is low.
     - register port test ``ack_fall_request``, which fails on the RTL of
       release 1.4 (``make reg-port-tests-before``)
   * - P2
     - A ``reg_rst_n`` pulse with no ``regclk`` edge inside, and a request
       raised at once after it. The reset's edges see ``reg_req`` high and
       leave the front end in the wait state.
     - high
     - Either reset of the front end leaves it in idle.
     - register port test ``short_reg_reset``, which fails on the RTL of
       release 1.4
   * - P3
     - A copy of ``rst_n`` released through two stages ends one ``regclk``
       edge before the clk side's reset flag arrives, when the pulse ends
       before the first clk edge after it fell, so a stale acknowledge can
       still be taken.
     - high
     - Three stages, so that the flag always arrives first.
     - register port test ``short_clk_reset``, which fails on a copy with two
       stages and on one without the copy (``make reg-port-probes``)
   * - P4
     - A new code for the idle state changes the load enable of the 49 held
       address and data bits, and the splice copies their cones too, about 100
       more cells.
     - medium
     - The state codes of the released netlist are kept.
     - Splice of run eco-3: 36 changed points, all in ``u_reg_port``
   * - P5
     - The patched synthesis names 1,392 flip-flops of units that the patch
       does not touch after another inferred cell kind, and the splice stops
       on released points that it cannot find.
     - high
     - ``scripts/eco_names.py`` gives them their released names from both
       register records before the compare.
     - Splice and proof of run eco-3, 27 of 27 parts EQUIVALENT on both grades
   * - P6
     - The ECO stage clocks new registers only from ``clk`` leaves, so the
       copy's stages would run on the wrong clock.
     - high
     - Each new register takes a free leaf of its own clock's tree.
     - Run eco-3: the three stages on ``regclk`` leaves, clock slew 25.7 to
       28.8 ps at SS
   * - P7
     - The 86 and 87 gates that lose their loads are removed, which the
       frozen placement check counts as changes.
     - medium
     - They are listed by name under the ECO configurations' exceptions.
     - sign-off ``frozen`` of both ECO configurations
   * - P8
     - Sign-off's mutants leave the request level of the take branch stuck at
       0, which raises it one edge later and changes only the latency, and no
       document states the latency.
     - medium
     - The interface gives the acknowledge latency and when the next request
       is taken, and the register port bench checks both on every access that
       no reset touches. The ECO configurations run that bench as an extra
       bench.
     - ``make reg-port-probes``: the probe ``request_level_late`` fails all
       four tests; sign-off ``mutants`` of both ECO configurations
   * - P9
     - The gate-level netlist could lack the repair although the proof holds,
       if the proof's reference were wrong.
     - medium
     - The register port tests also run on each grade's ``11_eco`` netlist.
     - ``make reg-port-netlist``: passes on both ``11_eco`` netlists, and fails
       on ``10_vt`` (run eco-3)
