release-1.3: both grades from a clean checkout
==============================================

Commit ``88aa4c6`` was cloned into a new folder with an empty ``build/``, and
``make -j2 signoff SIGNOFF_ARGS=--record SYNTH_THREADS=8 PNR_THREADS=8`` built
synthesis, the layout and the threshold-voltage ECO of both grades side by
side in 6 minutes. Both final layouts equal those of the development builds
byte for byte, and the base grade's equal release 1.2's::

  $ make release-1.2-compare
  cd build/mvs_engine/pnr && sha256sum --check --strict /work/rel13/runs/release-1.2.sha256
  9_final.def: OK
  10_vt.def: OK

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256
   * - ``mvs_engine``, ``9_final.def``
     - ``817a0612d3c3...``, as release 1.2
   * - ``mvs_engine``, ``10_vt.def``
     - ``10d160de7a8c...``, as release 1.2
   * - ``mvs_engine_fast``, ``9_final.def``
     - ``25325a22fc87...``, as run fast-2
   * - ``mvs_engine_fast``, ``10_vt.def``
     - ``aaefb05073a2...``, as run fast-2

The two grades' sign-off runs then started side by side, and the machine ran
out of its 47 GB: the kernel ended the fast grade's run six minutes in, while
each run held about 11 GB in its own process and up to eight OpenROAD
processes of about 3.4 GB. The same had ended two earlier sign-off runs of
``mvs_engine_fast_vt`` beside other jobs. The make run was stopped, the
Makefile now signs off the grades one after the other, and the four sign-off
runs of this build, each followed by its own checks, ran one at a time by hand
in the same folder with ``--record``.

The runs in order, one at a time in the release build:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Own checks
   * - ``mvs_engine_fast_vt``
     - SIGNOFF PASS, 29 passed
     - 52 min
     - PASS, and the Vt mix
   * - ``mvs_engine``
     - SIGNOFF PASS, 28 passed
     - 49 min
     - PASS
   * - ``mvs_engine_vt``
     - SIGNOFF PASS, 29 passed
     - 55 min
     - PASS, and the Vt mix
   * - ``mvs_engine_fast``
     - SIGNOFF PASS, 28 passed
     - 46 min
     - PASS

``mvs_engine_fast_vt`` had never finished before, and its run here gave::

  PASS  frozen       5 of 5 items passed, 676 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvs_engine_fast_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO swapped 16,151 cells in place and moved, added or removed none (the
frozen check found 0 changes in logic, pins, outline, placement and clock
tree). Setup at SS went from +25.8 to +10.7 ps against the ECO's margin of 12
ps, and hold at FF from +13.9 to +13.2 ps. Leakage at TT on the workload fell
from 1.306 to 1.219 mW and power from 34.42 to 33.83 mW (goal 38.9). The mix
went from RVT 62.0%, LVT 22.0% and SLVT 16.1% to RVT 75.7%, LVT 20.7% and SLVT
3.6% of the 70,827 logic cells. Static drop is 1.09% on VDD and 1.18% on VSS,
and ``pixel_time_ns`` is 218.74. Its own checks passed: scan shift through the
eight chains of ``10_vt.v``, the four-state reset run on the RTL and on
``10_vt.v``, the floorplan and scan targets on ``10_vt.def`` and the power of
each memory.

``mvs_engine_fast`` passed again in the release build, and its rows equal
those that its run in the development build (run fast-2) had written. All four
configurations of both grades thus sign off from the clean checkout, each
followed by its own checks, which all passed.

``mvs_engine`` and ``mvs_engine_vt`` in the release build rewrote their rows
of ``runs/signoff.csv`` with exactly the values of release 1.2 (setup +30.5
and +12.1 ps, hold +11.3 and +11.4 ps, 30.16 and 29.85 mW), with the
constraints now reading the period from ``CLK_PERIOD_PS``.
