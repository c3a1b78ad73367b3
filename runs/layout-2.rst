layout-2: trial outline and the first whole sign-off run
========================================================

The two-lane netlist on the trial outline (254.34 by 169.56 um, from the
synthesized area) reached GDS with the flow reporting setup +15.5 ps and hold
+16.8 ps after routing, no router violations, no antenna violations, and 25
global-route edges over the adjusted capacity, none over the raw one. Hold repair
inserted about 8,500 buffers, most of them on the memory inputs and shift paths.

The whole ``signoff run`` on this layout passed lock, size, design, structure,
bench (13 of 13), placement, crossings (8 of 8), equiv, grid, lvs, macros,
electrical, parasitics, slack (42 of 42), corners, drc, routing, power,
constrained, clocks, exceptions, sdc and goals (4 of 4). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, all modes and corners
     - +21.3 ps
   * - hold slack
     - +18.8 ps
   * - power on the workload
     - 44.5 mW
   * - synthesized cells
     - 74,592
   * - standard-cell area
     - 13,111 um2
   * - wire length
     - 538 mm
   * - pixel_cycles against pixel_cycles_nominal
     - 273.42 against 273

What failed:

::

  FAIL  ir        VDD 3.13%, VSS 4.30% (limit 2%), highest at clock buffers
  FAIL  gatesim   reg_reset run on the netlist
  FAIL  rtl       final netlist against the RTL in the tree
  FAIL  coverage, mutants   both met their bars, but stood on the pending list

The netlist was older than the RTL in the tree, which by then held the register
port fix that the reg_reset run had called for. The gatesim and rtl failures were
read as that mismatch, and both checks were run again on a netlist synthesized
from the frozen RTL (layout-3).

The drop came from the feed points: each bump site feeds one point of an M9 strap,
and with M8 and M9 straps 21.6 um apart the current spread through few straps. M8
and M9 carry no signals, so both went to a 5.4 um pitch (layout-3).

Mutant survivors in that run were answered with tests. One fetch-stage valid bit
stuck at 1 added a few stall cycles and stayed inside the 2% cycle bound, so the
testbench now holds the cycle count to the fetch rule's prediction within four
cycles. Two survivors in the accumulator's last-hit flags change only a tag that
no output reads.

The sign-off run's report was not kept with the repository; the figures above are
copied from it.
