equivalence-1: the netlist proofs of release 1.1, split at the synthesized netlist
===================================================================================

On the gated design the proof of the stitched netlist against the RTL ended
undecided in CI at its 1,800 s budget, with 15,372 of 31,772 compare points
open, and CI took 41 minutes 51 seconds (commit ``39679df``). These runs looked
for the cause and for a proof that finishes. Unless said otherwise they used the
synthesis and placement of that CI build, the job of ``make equivalence`` (the
word-level reference ``words.v``, registers paired, ``scan_en`` held at 0) and
4 threads.

.. list-table::
   :header-rows: 1

   * - Golden
     - Candidate
     - Hints, options
     - Budget
     - Result
   * - RTL
     - synthesized netlist
     - stages
     - 1,500 s
     - undecided, 10,499 points open
   * - RTL
     - synthesized netlist
     - stages, 8 threads
     - 3,600 s
     - undecided, 10,499 points open
   * - RTL
     - synthesized netlist
     - stages, clock gates read as enables
     - 900 s
     - undecided
   * - RTL
     - synthesized netlist
     - stages, the clock gate read as a box compared at its pins
     - 1,800 s
     - undecided, 10,499 points open
   * - RTL
     - stitched netlist
     - none
     - 1,500 s
     - undecided, 65 points open, all product bits of
       ``u_homography_setup.m1_low``
   * - RTL before gating (commit ``7a785ae``)
     - its synthesized netlist
     - stages
     - 900 s
     - EQUIVALENT in 36 s
   * - gated RTL before the arrays were packed (commit ``b222905``)
     - its synthesized netlist
     - stages
     - 900 s
     - undecided, 10,510 points open
   * - gated RTL with the ungated ``reg_file`` of commit ``7a785ae``
     - its synthesized netlist
     - stages, 3 threads
     - 900 s
     - undecided, 11,464 points open
   * - ``homography_setup`` alone, gated
     - its netlist, synthesized alone with its stages
     - stages, 2 threads
     - 600 s
     - EQUIVALENT in 6 s
   * - synthesized netlist
     - stitched netlist
     - none
     - 900 s
     - EQUIVALENT in under a minute
   * - synthesized netlist
     - final netlist of release 1.1 (commit ``5143bec``, after the ECO)
     - none
     - 1,800 s
     - EQUIVALENT in 7 s

With the synthesis stages as hints, every undecided run reported that the
hints' intermediate steps were not proved in the time and left points open, and
the number of open points did not move between 1,500 s at 4 threads and 3,600 s
at 8. On the ungated RTL the hints alone gave the proof; on the gated unit alone
they also left points open, but the checker's next step closed them in seconds.
A listing of the points that the hints leave open, on the first job, stopped
after 12 minutes, held 450 product and quotient bits of ``u_homography_setup``,
the sample lanes and ``u_ncc_score``, the last two of which have no clock gate.
So on the gated design the hints leave the arithmetic open, and the step that
closes it on a unit alone does not finish on the flat design. Neither the packed
arrays, nor the configuration registers' gates, nor the clock gate's cell model
is the cause. ``tools/README.rst`` gives the checker's own words for each case.

What stands:

* ``make equivalence-place`` (in CI) and ``make equivalence-final`` prove the
  stitched and the final netlist equal to the synthesized netlist, register by
  register. A copy of the stitched netlist with one AND2 made an OR2 failed
  (``runs/own-checks.rst``). Sign-off's equiv check proves the final netlist
  equal to the synthesized one as well.
* ``make equivalence-rtl``, the synthesized netlist against the RTL, stays
  undecided and is not in CI. Synthesis's own self-check reports each of its
  steps proved, sign-off's rtl check passes with 1,120 of 46,132
  points resting on random cycles, the nine gated units are proved equal to
  the ungated RTL (``make equivalence-gating``), and the locked testbench and
  the gate-level runs of sign-off pass on the netlists. None of these is a
  proof of the whole synthesized netlist against the RTL, which stays open in
  ``signoff/pending``.

CI in a clean clone of commit ``97155b0``, with an empty HOME, passed in
13 minutes 13 seconds.

Run equivalence-2 found why the ladder fails on the gated design and proves
the synthesized netlist against the RTL in parts.
