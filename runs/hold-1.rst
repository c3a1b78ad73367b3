hold-1: where the hold buffers came from
========================================

Hold repair on layout-3 inserted 8,579 buffers, about a tenth of the placed cells.
``scripts/hold_buffers.tcl`` counts the hold buffers of a routed database by class:
those between a memory input and its driver with only buffers between, those whose
worst hold path ends at a memory input through logic, those on a shift path
(only buffers between a scan flip-flop's output and the next one's scan input),
and the rest.

Cause
-----

The shift paths were not skewed: neighbouring scan flip-flops are clocked within
10 ps of each other (median 0.0 ps), 1.8 um apart at the median, so the chain
order was not the cause. Only 21 of the 14,761 shift paths failed hold at the
clock tree stage, but 6,862 lay under the 25 ps margin of the repair, since a
scan flip-flop's clock-to-output less its hold time and the uncertainty leaves 15
to 30 ps. Their slack moved by -0.1 ps (median) from the tree stage to the
extracted layout, so most of that margin was not needed.

The memories were clocked late. Each memory's clock gate hung on a leaf of the
register tree and added its own delay, so at the fast corner a memory's clock
arrived 10 to 26 ps after the registers that drive it, and 248 memory inputs
failed hold outright. The delay cells (``HB*``), which give about 34 ps at the
fast corner against 13 ps for a BUFx2, were barred with the other cells of less
than unit drive.

Fix
---

``flow/cts.tcl`` moves each memory clock gate up to the net that drives its leaf
buffer, so the memory is clocked with its drivers (routed: -7.6 to +9.5 ps, median
-0.9 ps). The hold margin is 15 ps on registers, 5 ps over the routed margin, and
stays 25 ps on the memory inputs through a larger hold uncertainty at their clock
pins during that repair alone. The delay cells are let in for that repair only.
The fetch decision's address path, the next-address select to the six source
memories, went from +458.9 to +427.4 ps of slack; the worst source memory address
pin from +240.0 to +286.6 ps.

.. list-table:: Trials judged at the clock tree stage, then routed
   :header-rows: 1

   * - Setting
     - Hold buffers (tree + routing)
     - Routed setup / hold (ps)
   * - margin 25 ps (layout-3)
     - 8,336 + 243
     - +22.1 / +14.9
   * - margin 10 ps
     - 1,324 + 1,462
     - +38.9 / +12.1
   * - margin 15 ps, memories 25 ps
     - 2,363 + 304
     - +34.2 / +12.3
   * - margin 20 ps, memories 25 ps
     - 3,940 + 239
     - +26.6 / +15.8
   * - margin 15/25 ps, gates moved up
     - 1,867 + 293
     - +36.9 / +10.1
   * - the same with delay cells (chosen)
     - 1,468 + 305
     - +26.9 / +11.4

A margin of 10 ps alone pushes about 1,000 shift buffers into the routing stage.

.. list-table:: Hold buffers in the routed database by class
   :header-rows: 1

   * - Class
     - layout-3
     - with the fix
   * - memory inputs
     - 461
     - 385
   * - memory inputs through logic
     - 413
     - 66
   * - shift paths
     - 7,205
     - 1,006
   * - the rest
     - 500
     - 316
   * - total
     - 8,579
     - 1,773

.. list-table:: Trial layout with the fix against layout-3
   :header-rows: 1

   * - Figure
     - layout-3
     - with the fix
   * - cells without fill and taps
     - 88,838
     - 82,048
   * - standard-cell area (um2)
     - 25,165
     - 24,620
   * - routed setup / hold, flow (ps)
     - +22.1 / +14.9
     - +26.9 / +11.4
   * - setup / hold, sign-off (ps)
     - +29.5 / +13.6
     - +34.1 / +11.3
   * - port skew / clock slew, sign-off (ps)
     - 8.8 / 28.1
     - 11.1 / 26.2
   * - global-route edges over capacity
     - 35
     - 30
   * - wire length (mm)
     - 509
     - 506
   * - router violations, antennas
     - 0, 0
     - 0, 0

The sign-off figures of the trial are from ``signoff run --only
slack,clocks,electrical``; all three checks passed. Hold at sign-off is 2.3 ps
thinner and still rests on the routed margin of 10 ps. The whole sign-off run on
the fix is layout-4.
