mutants-2: the mutants on the gated RTL
=======================================

The RTL changed for register clock gating, so the sign-off ``mutants`` check drew
a new set. In the whole sign-off run of layout-6 it caught 28 of 30 mutants over
all modules (93.3%) and 19 of 20 in control logic (95%), against the targets of
26 and 14. Three mutants were set aside by the check's own rule and redrawn
(``19`` in the first draw, ``91`` and ``95`` in the second), because each changes
only a memory's idle pins, unused reads or scan mode. The testbench is locked
for this release, so no test was added. Three survive::

  survivor 2 (all): rtl/ncc_accum.sv:197: u_ncc_accum.hit_last[1] inverted as the condition of 'if (hit_last[v]) begin', in the logic of u_ncc_accum.sums_pass_index
  survivor 26 (all): rtl/source_fetch.sv:499: 'ctx_in_tile[2][l] && arrive_read[memory]' stuck at 1 in 'assign take_arrive[r*2] = ctx_in_tile[2][l] && arrive_read[memory]', in the logic of u_source_fetch.g_select[0].take_arrive
  survivor 98 (control): rtl/candidate_gen.sv:290: '{1'b1, perturb_step} == 3'(c)' stuck at 1, in the logic of u_candidate_gen.g_buf_entry[0].g_plane[6].plane_perturb

None of them changes an output, by the reasoning below, which is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no output changes
   * - ``ncc_accum.sv`` line 197, ``hit_last[1]`` inverted
     - The same mutant as line 174 of release 1.0 (``runs/mutants-1.rst``). The
       block now sits behind the gate of the sums bank, which opens when any
       ``hit_last`` bit is set, and its choice is the same priority chain, so
       the mutant alters ``sums_pass_index`` only in a cycle with
       ``hit_last[2]`` at 0, and ``ncc_score`` reads the pass index only with a
       valid view-2 result.
   * - ``source_fetch.sv`` line 499, arrival qualifier stuck at 1
     - The same mutant as line 472 of release 1.0. The read data and its
       address are one gated bank that loads together, so a stale arrival still
       writes the bytes of the word that it names, and release 1.0's reasoning
       and probe hold unchanged.
   * - ``candidate_gen.sv`` line 290, plane 6's perturbation select stuck at 1
     - Plane 6 of an entry then also loads at perturbation step 1, with the
       first perturbation, and loads the second perturbation at step 2 as
       before. The entry is marked full, and can be emitted, only at step 2,
       so the wrong value is overwritten before any read.

The survivors stay listed in the README. No sign-off check is open on them,
since the mutants check passes, and the locked bench can't take a
better test in this release.
