vt-2: the threshold-voltage ECO on the gated layout
===================================================

The ECO (``flow/eco_vt.tcl``, ``make eco-vt``) ran on layout-6 in the same clean
build as its sign-off (``runs/layout-6.rst``). It now times on parasitics that
OpenROAD extracts from the routed DEF, as sign-off does, in place of the router's
own extraction. It swapped 11,789 cells in place and resized, added, moved or
removed none. The clock tree, with its 189 register gates, kept its cells::

  vt: 20798 LVT and SLVT cells outside the clock tree, 1100 clock tree cells kept
  vt: 4589 cells to LVT, 8615 to RVT
  vt: 0 cells restored for slew or load
  vt: L to R 7200
  vt: SL to R 1415
  vt: SL to L 3174

``signoff/mvs_engine_vt.toml``, whose ``[frozen]`` table keeps logic, pins,
outline, placement and clock tree of layout-6, then passed every check::

  PASS  frozen       5 of 5 items passed
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... power_mw=30.189 period_ns=0.889 setup_slack_ns=0.011244 hold_slack_ns=0.010671 ... eco_cells_changed=11789
  SIGNOFF PASS mvs_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the ECO's database too, and the mix check gave::

  flavour      logic    share    with fill    share
  R           60270   82.13%       608840   85.63%
  L           12106   16.50%        73140   10.29%
  SL           1009    1.37%        29008    4.08%
  total       73385                710988

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-6
     - after the ECO
   * - RVT / LVT / SLVT, placed logic cells
     - 70.4% / 22.0% / 7.6%
     - 82.1% / 16.5% / 1.4%
   * - leakage, TT, workload
     - 1.248 mW (0.088 mW in the cells)
     - 1.199 mW (0.039 mW in the cells)
   * - power, TT, workload
     - 30.54 mW
     - 30.19 mW
   * - setup SS / hold FF (sign-off)
     - +15.9 / +10.7 ps
     - +11.2 / +10.7 ps
   * - static drop, VDD / VSS
     - 0.85% / 0.87%
     - 0.84% / 0.86%

The memories leak 1.160 mW of the total at TT, so the ECO can only act on the
cells' share, which it took from 0.088 to 0.039 mW.

Margin
------

The ECO's timer read the worst setup of layout-6 as +19.5 ps, 3.6 ps over
sign-off's +15.9 ps, and its end point as +12.0 ps, 0.8 ps over sign-off's
+11.2 ps; hold agreed within 0.1 ps. On layout-5 it had read 1.2 ps under
sign-off. The router's own extraction, which the ECO of release 1.0 used, had
read up to 7 ps over. The swaps keep a setup margin of 12 ps, which leaves
+11.2 ps at sign-off.

To price the margin, the same ECO was run once more on a copy of layout-6 with a
margin of 2 ps (a scratch run, not part of the flow). Its timer ended at
+0.8 ps, which at the 3.6 ps offset above would have failed sign-off. It swapped
4,724 cells to LVT and 9,225 to RVT. Leakage of both DEFs at TT, from OpenROAD's
``report_power`` with the typical libraries:

.. list-table::
   :header-rows: 1

   * - ECO margin
     - Flip-flops (uW)
     - Other cells (uW)
     - Cells in all (uW)
   * - none (layout-6)
     - 23.9
     - 55.5
     - 79.4
   * - 12 ps
     - 12.2
     - 23.2
     - 35.4
   * - 2 ps
     - 11.6
     - 21.8
     - 33.4

The 12 ps margin therefore costs about 2 uW of leakage at TT, 0.2% of the
block's 1.199 mW.
