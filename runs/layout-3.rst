layout-3: frozen RTL, final outline and the whole sign-off run
==============================================================

The frozen RTL (74,971 synthesized cells) was laid out on the outline sized from
its placed area (259.20 by 172.80 um die, 55.8% placed), with M8 and M9 straps at
a 5.4 um pitch. The layout flow reached GDS in 90 seconds at eight threads, with
setup +22.1 ps and hold +14.9 ps after routing, no router violations, no antenna
violations. Global routing left 31 edges one or two tracks over the adjusted
capacity (``congestion.rpt`` of the run), which detailed routing cleared. Hold repair inserted
8,285 buffers after the clock tree and about 380 in later rounds. The routed
design has 88,838 cells without fill and taps, 14,940 of them flip-flops.

.. image:: layout-3.png

The whole ``signoff run signoff/mvs_engine.toml --record``, in modes ``func`` and
``shift`` at SS, TT and FF, wrote ``signoff.csv`` and ended in SIGNOFF FAIL on one
check, ``rtl``; every other check passed or had nothing to judge:

::

  PASS  bench        13 of 13 items passed
  PASS  coverage     lines 99.7% (1390 of 1394), branches 99.5% (621 of 624)
  PASS  mutants      all 28 of 30 caught, control 18 of 20 caught
  PASS  gatesim      18 of 18 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    8 of 8 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       port skew 8.8 ps at most (limit 44.5), clock slew 28.1 ps (limit 60)
  PASS  power        44.5 mW on the run test=workload, mode func, corner TT
  PASS  ir           VDD 1.27% (8.92 mV at clkbuf_5_5__f_clk), VSS 1.22% (limit 2%)
  PASS  drc          84736 markers in 15 rules that stock blocks break too, not judged
  FAIL  rtl          2703 of 14920 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-2
     - layout-3
   * - setup slack (ps)
     - +21.3
     - +29.5
   * - hold slack (ps)
     - +18.8
     - +13.6
   * - static drop VDD / VSS
     - 3.13% / 4.30%
     - 1.27% / 1.22%
   * - power (mW)
     - 44.5
     - 44.5
   * - die area (um2)
     - 43,126
     - 44,790
   * - wire length (mm)
     - 538
     - 509

Per memory, sign-off's power report on the workload gives 0.50 to 0.58 mW for
each source memory, 0.16 to 0.19 mW for the hypothesis memories and 0.24 mW for
the reference memory, against budgets of 3 mW and 2 mW.

The denser top straps took the drop under its limit on both rails; the worst point
is now beside a clock buffer in the middle of the logic, 1.3% of the supply.

The ``rtl`` failure lies in four modules, and the mismatched registers belong to
unpacked arrays that are assigned whole (``m1_valid <= m0_valid``). A five-line
experiment showed the check's reader packing such an array with element 0 at the
top bit, while the netlist names element 0 as ``[0]``; the check then pairs each
register with the other element. The equivalence proof of the placed netlist
against the RTL (``make equivalence``) ended EQUIVALENT, and ``equiv`` proved the
final netlist equal to the synthesized one. The item stands in the pending list
with the reason 'tool:'.

The project's own checks ran on the routed netlist of this layout. The scan shift
simulation (``make scan-shift``) passed on all eight chains, seven clk chains of
2,120 or 2,121 flip-flops and one regclk chain of 85, once the chain tracer
followed the port buffers that routing had added in front of ``scan_out``. The
four-state reset simulation (``make reset-x``) found no unknown control output in
489 samples, on the RTL and on the netlist.

Three mutants survived and are open: the accumulator's last-hit flags
(``ncc_accum.sv`` line 174, inverted and stuck at 1), which change only a tag that
no output reads, and the arrival qualifier of the footprint select
(``source_fetch.sv`` line 472, stuck at 1), which no testbench run reaches with
a stale arrival.
