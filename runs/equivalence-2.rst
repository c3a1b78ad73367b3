equivalence-2: the synthesized netlist proved against the RTL, in parts
=======================================================================

Run equivalence-1 left the proof of the synthesized netlist against the RTL
undecided on the gated design. These runs looked at why, and at a proof that
finishes. They used the synthesis of the current RTL (the netlist is the same
file as that of the CI build of commit ``84c94df``), the word-level reference
``words.v`` of the same run, registers paired, ``scan_en`` held at 0.

The whole design as one job
---------------------------

.. list-table::
   :header-rows: 1

   * - Hints, options
     - Threads, budget
     - Result
   * - the stages, with ``mapped`` alone as the middle step
     - 4, 2,400 s
     - undecided, 10,499 of 31,772 points open
   * - the stages, with ``adders`` and ``mapped`` as middle steps
     - 4, 2,400 s
     - undecided, 10,499 points open
   * - none
     - 4, 2,400 s
     - undecided, 56 points open, all product bits of
       ``u_homography_setup.m1_low[1]``
   * - the stages, clock gates read as enables
     - 6, 3,600 s, stopped at 1,800 s
     - stopped without an answer, to free the cores for the proof in parts

With the checker's verbose log, the ladder that the hints build paired names
between each step and the next. Its first link, from the reference to its own
gate-level copy, paired 2,482 names of which 808 disagreed, the first of them
``head_hy``, which ``u_homography_setup`` reads from registers behind a clock
gate; on the ungated RTL of commit ``7a785ae`` the same link paired 3,563 names
and none disagreed. With the gates read as enables, 3,066 of 5,768 disagreed.
The ladder therefore loses its first links on nets that gated registers feed,
and the arithmetic behind them is left to the checker's own search, which does
not finish on the flat design.

Without hints only the 56 product bits of one multiplier (24 by 10 bits, the
low half of ``m0_t * m0_p``) stayed open. Their cone cut out alone, 24
flip-flops' D pins over 34 flip-flop outputs (35 word-level cells in the
reference, 621 cells in the netlist), was EQUIVALENT in 2.4 s. So the points
are provable; what fails is the search over the whole design at once.

The proof in parts
------------------

With registers paired by name, the whole proof is one proof for each compare
point as a function of the state elements' outputs and the inputs, so it can be
split by compare point. ``make equivalence-rtl`` now does that: Yosys reads both
designs, a script cuts them at the state elements (flip-flops, clock gates,
memories) after checking that both hold the same ones under the same names and
cells, groups the compare points by first-level instance, and the checker
proves each group's cones (the method, its checks and its limits are in the
tools README, section Equivalence)::

  cones: 31772 compare points, 15148 state elements, 27 parts
  g_lane_0_             0  Verdict: EQUIVALENT
  ...
  u_homography_setup    0  Verdict: EQUIVALENT
  ...
  u_tile_loader         0  Verdict: EQUIVALENT
  parts: 27 of 27 parts EQUIVALENT, 31772 compare points

The 31,772 points are the number that the checker collects on the whole design.
Each part's certificate was accepted by the checker's Lean judge; the parts took
0.9 to 18.3 s each (``u_homography_setup`` 18.3 s, the two lanes 9.5 and 8.5 s,
``u_source_fetch`` 4.7 s), and the whole target 2 minutes 19 seconds on an idle
machine, four parts at a time on two threads each.

.. list-table::
   :header-rows: 1

   * - Part
     - Points
     - Inputs
     - Cells, reference
     - Cells, netlist
   * - ``u_homography_setup``
     - 5,317
     - 2,460
     - 2,553
     - 4,386
   * - ``u_source_fetch``
     - 5,155
     - 3,515
     - 3,298
     - 5,359
   * - ``u_candidate_select``
     - 3,228
     - 2,605
     - 2,514
     - 1,849
   * - ``g_lane[1]``
     - 3,002
     - 2,261
     - 2,240
     - 11,655
   * - ``g_lane[0]``
     - 3,000
     - 2,260
     - 2,239
     - 11,579
   * - 22 others
     - 12,070
     - 
     - 
     - 

Inputs count every top input, which each part carries, and the state-element
outputs that its cones read. A cell can lie in the cones of several parts.

Bad inputs, each a copy of the synthesized netlist passed as
``EQ_RTL_NETLIST``:

* the AND2 ``_068250_`` made an OR2 (``tests/equivalence/swap_cell.py``): parts
  ``u_reg_file`` and ``u_sequencer`` NOT-EQUIVALENT, the first difference at
  ``u_reg_file.rdata_hold[0]`` with the changed cell named as the suspect; the
  target failed;
* the clock pin of ``u_reg_file.rdata_hold[1]`` moved from its gate's output to
  ``clk`` (``tests/equivalence/rewire_pin.py``): part ``u_reg_file``
  NOT-EQUIVALENT at that flip-flop's clock pin; the target failed.

What stands
-----------

The chain from the RTL to the final netlist is now proved link by link: the
synthesized netlist against synthesis's word-level reference (``make
equivalence-rtl``, in parts), the stitched netlist against the synthesized
netlist (``make equivalence-place``) and the final netlist after the ECO
against the synthesized netlist (``make equivalence-final``). The reference
itself is written by synthesis from the RTL and taken on trust, as before. The
split into parts is cut by the project's script, not by the checker: a fault in
it could hide a difference, which the pairing checks, the count of compare
points and the two bad inputs guard against. ``equivalence-rtl`` joins CI, and
the row ``equivalence`` leaves ``signoff/pending``.
