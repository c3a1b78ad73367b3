release-1.0: make signoff from a clean checkout
===============================================

Commit ``20c8d0e`` was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_ARGS=--release SYNTH_THREADS=8 PNR_THREADS=8`` ran
synthesis, the layout, the threshold-voltage ECO, the whole sign-off run of
each configuration under the release bars, and the own checks after each. It
took 77 minutes on 15 cores, with CI running beside it for part of the time, and
exited 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mvs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  frozen       5 of 5 items passed, 748 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mvs_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  vt mix: pass
  own checks: PASS

The record check compared every figure of ``runs/signoff.csv`` with the clean
rebuild and found them within 2%; the main figures came out equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mvs_engine``
     - ``mvs_engine_vt``
   * - setup slack, SS (ps)
     - +34.1
     - +10.6
   * - hold slack, FF (ps)
     - +11.3
     - +11.3
   * - power, TT, workload (mW)
     - 44.07
     - 43.68
   * - leakage, TT (mW)
     - 1.244
     - 1.193
   * - static drop, worse rail
     - 1.27%
     - 1.26%
   * - placed cells without fill and taps
     - 82,039
     - 82,039

Nothing is open: ``signoff/pending`` is empty. ``make views views-check`` then
ran on the rebuilt ECO database and passed (VIEWS CHECK PASS), with the same
differences as views-1. The items that sign-off reports
as not applicable have nothing to judge here: no view is committed, the block
has no hardened child, the kit has no antenna rules, and no fault is planted.
