vt-3: the threshold-voltage ECO on the outline of release 1.2
=============================================================

The ECO (``flow/eco_vt.tcl``, ``make eco-vt``) ran unchanged on the routed
database of layout-7, on parasitics that OpenROAD extracts from the routed DEF
as sign-off does. It swapped 11,471 cells in place and resized, added, moved or
removed none. The clock tree, with its register gates, kept its cells::

  vt: 20463 LVT and SLVT cells outside the clock tree, 1252 clock tree cells kept
  vt: 4329 cells to LVT, 8658 to RVT
  vt: 0 cells restored for slew or load
  vt: L to R 7142
  vt: SL to R 1516
  vt: SL to L 2813

``signoff/mvs_engine_vt.toml``, whose ``[frozen]`` table keeps logic, pins,
outline, placement and clock tree of layout-7, then passed every check::

  PASS  frozen       5 of 5 items passed, 561 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... power_mw=29.852 period_ns=0.889 setup_slack_ns=0.012059 hold_slack_ns=0.011364 ... eco_cells_changed=11471
  SIGNOFF PASS mvs_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mix check of the ECO's database gave::

  flavour      logic    share    with fill    share
  R           56234   81.35%       538127   83.75%
  L           11909   17.23%        77552   12.07%
  SL            980    1.42%        26853    4.18%
  total       69123                642532

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-7
     - after the ECO
   * - RVT / LVT / SLVT, placed logic cells
     - 68.8% / 23.5% / 7.7%
     - 81.4% / 17.2% / 1.4%
   * - leakage, TT, workload
     - 1.238 mW (0.078 mW in the cells)
     - 1.195 mW (0.035 mW in the cells)
   * - power, TT, workload
     - 30.16 mW
     - 29.85 mW
   * - setup SS / hold FF (sign-off)
     - +30.5 / +11.3 ps
     - +12.1 / +11.4 ps
   * - static drop, VDD / VSS
     - 0.84% / 0.81%
     - 0.84% / 0.81%

Margin
------

The ECO's timer read the worst setup of layout-7 as +29.3 ps, 1.2 ps under
sign-off's +30.5 ps, and ended at +10.9 ps, where sign-off reads +12.1 ps.
The swaps keep the setup margin of 12 ps that vt-2 set.

To price the margin, the same ECO was run once more on a copy of layout-7 with a
margin of 2 ps (a scratch run, not part of the flow). Its timer ended at
+1.6 ps. It swapped 4,441 cells to LVT and 9,035 to RVT. Leakage of the DEFs
at TT, from OpenROAD's ``report_power`` with the typical libraries and no
activity:

.. list-table::
   :header-rows: 1

   * - ECO margin
     - Flip-flops (uW)
     - Other cells (uW)
     - Cells in all (uW)
   * - none (layout-7)
     - 16.9
     - 52.4
     - 69.3
   * - 12 ps
     - 9.7
     - 22.0
     - 31.7
   * - 2 ps
     - 8.9
     - 21.0
     - 29.9

The 12 ps margin costs about 1.8 uW of leakage at TT, 0.15% of the block's
leakage after the ECO. The memories leak 1.160 mW of it, which no swap can
reach.
