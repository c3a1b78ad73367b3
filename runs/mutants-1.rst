mutants-1: the surviving mutants
================================

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more in
control logic. It caught 28 of 30 and 18 of 20 on the frozen RTL, before and
after the test below was added. Four mutants survive, and each was traced to the
outputs.

New test
--------

No run loaded new source pixels into the engine and then iterated again, so a
held source word that survived a load was never seen. Two cases were added to
the steep run: ``shrink``, whose views shrink the reference tile onto a few
source words so that most samples use a held word, and ``shrink2``, with the same
views and other source pixels, loaded right after it. A fetch stage that keeps
its held words across a load (``pass_start`` taken out of the clear of
``held_valid``) passes every other run and fails this one::

  result beat 0 (hx 1, hy 1): expected ffd6ffde12b917b2 ..., actual 00c4feb016d91766 [test steep, case shrink2]

The shrink case takes 53,965 cycles, exactly the fetch rule's prediction.

Survivors
---------

None of the four changes an output under any input, so no test can catch them.
They stay listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no output changes
   * - ``ncc_accum.sv`` line 174, ``hit_last[1]`` inverted
     - The block is a priority chain over views 0 to 2 in which the last true
       condition wins, so the mutant alters ``sums_pass_index`` only in cycles
       where ``hit_last[2]`` is 0. ``ncc_score`` reads the pass index only with a
       valid view-2 result, so the scores and everything after them are equal.
   * - same line, ``hit_last[0]`` stuck at 1
     - The view-1 and view-2 loads still take priority, so ``sum_s`` differs only
       in cycles with ``hit_last`` at 000, when ``sums_valid`` is 0. The score
       pipe loads every cycle without feedback and stores a result only with a
       valid view, so the value is never kept.
   * - ``source_fetch.sv`` line 472, arrival qualifier stuck at 1
     - The read data and its address register load together, so a stale arrival
       writes the bytes of the word that it names. The source memories are
       written only during a load, after which the held words are cleared, so a
       stale arrival writes what the genuine arrival writes and is overwritten by
       it in the same capture window. A probe copy of the unit with shadow pixel
       registers that behave like the mutant compared 1.8 million footprints over
       every bench run, about 65,000 of them with a stale arrival on a held
       sample, and found no difference.
   * - ``candidate_gen.sv`` line 247, capture enable stuck at 1 for plane 0 of a slot
     - The enable is 0 with a capture pending only between a reset and the first
       granted read; in that window the mutant writes a slot that the first job's
       own read overwrites before it is read.

For the two accumulator mutants, a property check on ``ncc_accum`` alone, with
free inputs, proved that both agree with the original on every field that
``ncc_score`` reads while ``sums_valid`` is high. The part in ``ncc_score`` was
not proved (undecided at 800 seconds because of the multipliers) and rests on the
reasoning above. The stale-arrival mutant rests on the reasoning and the probe,
since the sign-off check's own proof treats the memories as free inputs.
