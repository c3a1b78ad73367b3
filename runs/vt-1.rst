vt-1: leakage recovery by threshold-voltage swaps
=================================================

The ECO (``flow/eco_vt.tcl``, ``make eco-vt``) runs on layout-4's routed database
and swaps cells in place between their LVT, RVT and SLVT forms, which share one
footprint, so no cell moves and no wire changes. It reads the extracted
parasitics of the routed layout and the functional constraints with ``scan_en``
free, so shift paths are timed at the functional period too. It works in two
rounds, SLVT to LVT and then LVT or SLVT to RVT, each in batches by the setup
slack of the cell's worst path, from 300 ps down to 24 ps. After each batch the
cells on any path left under 12 ps are swapped back. Resizing and hold buffers,
with incremental routing, follow only where setup goes negative or hold falls
under 5 ps; neither happened, so the stage added, resized and moved nothing.

The clock tree keeps its LVT buffers and clock gates: a slower buffer there would
move insertion delay and skew, for 1.7 uW of leakage at most. The flip-flops are
swapped with the rest, since the SLVT flip-flops leaked about 16 uW, and their
clock pins differ by under 0.03 fF between flavours; sign-off's clock skew and
latency stayed the same to 0.1 ps.

The mix before the ECO already met both limits. The ECO then took every swap that
the slack allowed: 12,694 cells (7,857 LVT to RVT, 1,655 SLVT to RVT and 3,182
SLVT to LVT).

Both databases went through the whole sign-off run of ``make signoff``, the ECO
with ``signoff/mvs_engine_vt.toml``, whose ``[frozen]`` table holds logic, pins,
outline, placement and clock tree to layout-4::

  PASS  frozen       5 of 5 items passed, 850 s
  PASS  slack        42 of 42 items passed, 1208 s
  PASS  goals        6 of 6 items passed, 0 s
        leakage_power_mw | 1.1925 (at most 1.215)
  SIGNOFF PASS mvs_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  vt mix: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-4
     - after the ECO
   * - RVT, placed logic cells
     - 59,828 (72.9%)
     - 69,340 (84.5%)
   * - LVT
     - 16,538 (20.2%)
     - 11,863 (14.5%)
   * - SLVT
     - 5,673 (6.9%)
     - 836 (1.0%)
   * - RVT / LVT / SLVT with fill and taps (693,262 cells)
     - 84.1% / 11.6% / 4.3%
     - 85.5% / 10.9% / 3.6%
   * - leakage at TT, workload (mW)
     - 1.244
     - 1.193
   * - of which standard cells (mW)
     - 0.084
     - 0.032
   * - power at TT, workload (mW)
     - 44.07
     - 43.68
   * - setup slack, SS, func / shift (ps)
     - +34.1 / +638.2
     - +10.6 / +638.0
   * - setup slack, FF, func (ps)
     - +207.7
     - +202.8
   * - hold slack, FF, func and shift (ps)
     - +11.3
     - +11.3
   * - hold slack, SS, func (ps)
     - +33.0
     - +34.4
   * - static drop VDD / VSS
     - 1.27% / 1.16%
     - 1.26% / 1.15%
   * - port skew, clock slew (ps)
     - 11.1, 26.2
     - 11.1, 26.1
   * - cells swapped / resized / added
     - 
     - 12,694 / 0 / 0

The standard cells' leakage fell by 62%, but the nine memories leak 1.160 mW at
TT by their Liberty and are untouched, so the block's leakage fell by 4%. Setup
at SS ended 10.6 ps over the limit, under the ECO's own 12 ps margin. The ECO
times with the router's extraction, which read the worst path 7 ps under
sign-off's before the swaps (+26.9 against +34.1 ps) and 1 ps over it after them
(+11.6 against +10.6 ps), so the margin is not a bound on sign-off's figure.

Not checked: the mix on the memories (they have no flavour), and leakage at SS,
which the kit's tables put at about seven times the TT figure.
