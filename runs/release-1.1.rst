release-1.1: make signoff from a clean checkout
===============================================

Commit ``5143bec`` was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_ARGS=--release SYNTH_THREADS=8 PNR_THREADS=8`` ran
synthesis, the layout, the threshold-voltage ECO, the whole sign-off run of
each configuration under the release bars, and the own checks after each. It
took 100 minutes on 15 cores, with CI and the views run beside it for part of the
time, and exited 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mvs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  frozen       5 of 5 items passed, 628 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mvs_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  vt mix: pass
  own checks: PASS

The record check compared every figure of ``runs/signoff.csv``, written by the
clean ``--record`` run of commit ``a2fc386`` (runs layout-6 and vt-2), with this
rebuild and found them within 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mvs_engine``
     - ``mvs_engine_vt``
   * - setup slack, SS (ps)
     - +15.9
     - +11.2
   * - hold slack, FF (ps)
     - +10.7
     - +10.7
   * - power, TT, workload (mW)
     - 30.54
     - 30.19
   * - synthesized cells
     - 62,284
     - 62,284

Not part of this run: the views and their check (run views-2, which failed on
one arc), and CI (which failed on the undecided proof of the placed netlist).
Both stand in ``signoff/pending``, which was empty at commit ``5143bec``.

The release run again, at commit ``92ba9c0``
--------------------------------------------

Commit ``92ba9c0``, which adds the views fix (run views-3) and the proof in
parts (run equivalence-2) and changes neither the RTL nor the layout scripts,
was cloned into a new folder with an empty ``build/``, and the same command
ran. It took 77 minutes 39 seconds on 15 cores, alone on the machine, and
exited 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mvs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mvs_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  vt mix: pass
  own checks: PASS

Its final DEF is byte for byte that of the first release run's build, so the
figures of the table above stand. In the same build, ``make views views-check``
passed (every port arc within 0.81 ps of flat timing, the table of arcs equal
to run views-3's) and ``make equivalence equivalence-final`` passed: the
synthesized netlist against the RTL in 27 parts, all EQUIVALENT (31,772 compare
points), and the stitched and final netlists against the synthesized netlist,
both EQUIVALENT. CI on the same commit passed in 14 minutes 26 seconds.
``signoff/pending`` is empty at this commit.

