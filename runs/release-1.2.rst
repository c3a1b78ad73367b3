release-1.2: make signoff from a clean checkout
===============================================

Commit ``8df5350`` was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_ARGS=--release SYNTH_THREADS=8 PNR_THREADS=8`` ran
synthesis, the layout in the outline of release 1.2 with the chains ordered by
clock leaf, the threshold-voltage ECO, the whole sign-off run of each
configuration under the release bars, and the own checks after each. It took
92 minutes 49 seconds on 15 cores, with the views and the proofs run beside it
in the same build for part of the time, and exited 0::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mvs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  frozen       5 of 5 items passed, 707 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mvs_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  vt mix: pass
  own checks: PASS

The goals include the die area of release 1.2 (42,578 um2, at most 42,578.3)
beside the locked ceiling of 44,790 um2, the power goal (30.16 and 29.85 mW, at
most 35.0) and the ECO's leakage goal (1.195 mW, at most 1.215). The own checks
are the scan shift through all eight chains, the four-state reset run on the RTL
and on the final netlist (489 samples, none with an unknown control output), the
floorplan and scan targets on the final DEF, and the power of each memory.

The sign-off command does not record figures in a release run, so
``runs/signoff.csv`` was written by the ``--record`` runs of layout-7 and vt-3
at commit ``2bef9a0``. This run's final DEFs, ``9_final.def`` and
``10_vt.def``, are byte for byte those of that build, and its record check
compared every figure of the file with its own and found them within 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mvs_engine``
     - ``mvs_engine_vt``
   * - setup slack, SS (ps)
     - +30.5
     - +12.1
   * - hold slack, FF (ps)
     - +11.3
     - +11.4
   * - power, TT, workload (mW)
     - 30.16
     - 29.85
   * - die / core area (um2)
     - 42,578 / 41,494
     - 42,578 / 41,494
   * - cell area (um2)
     - 11,359
     - 11,359
   * - wire length (mm)
     - 479.8
     - 479.8
   * - synthesized cells
     - 62,284
     - 62,284

In the same build, ``make views views-check`` passed on the final database,
its tables of compared arcs equal to those of run views-4, and ``make equivalence equivalence-final`` passed: the synthesized
netlist against the RTL in 27 parts, all EQUIVALENT (31,772 compare points),
and the stitched and final netlists against the synthesized netlist, both
EQUIVALENT. The views and the proofs took 17 minutes 32 seconds together.
``signoff/pending`` is empty at this commit.

The commits after ``8df5350`` change the run records, the documents and the
hold-buffer scripts, which the build does not use, so release 1.2 builds from
``8df5350`` and from any later commit to the same layout.
