layout-5: the first layout with register clock gating
=====================================================

The gated RTL (189 register gates over 8,262 flip-flops, specification, Register
clock gating) was synthesized and laid out with the flow of release 1.0
unchanged, at 8 threads.

Function
--------

- Bench: 13 of 13 runs pass (``signoff run --only lock,design,bench``),
  ``pixel_cycles`` 273.42 as before.
- ``make equivalence-gating``: each of the nine gated units is equivalent to the
  ungated RTL, register by register, with every gate read as the enable of its
  flip-flops (mode strict, ``scan_en`` held at 0). A copy whose read-data gate
  also opened on writes was found not equivalent::

    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all
    registers, and a trace differs in the job's mode

- A copy of ``reg_file`` whose ``PERF_CYCLES`` gate left out the counting term
  failed bench run ``edges``: ``BENCH FAIL: PERF_CYCLES reads 0 after the first
  half-iteration``.
- Coverage and mutants (``signoff run --only coverage,mutants``): lines 99.7%,
  branches 99.5%, mutants 27 of 30 and 16 of 20 on the new draw.

Clock tree
----------

The tree builder built a tree under each gate (each ICGx1 drives one BUFx12f)
and balanced the gated subtrees against the free branches, reaching the gates
about 160 ps before the registers::

  [WARNING CTS-0927] clk reaches a clock gate or divider 160.3 ps before its last register.
  [INFO CTS-0901]  Latency 267.7 - 287.0 ps, skew 19.3 ps, largest slew at a register 37.4 ps

Insertion at SS grew from 217.6 to 242.4 ps (release 1.0) to 245.3 to
274.5 ps, with a skew of 29.2 ps among the flip-flops (sign-off clocks check).

Sign-off, partial
-----------------

``signoff run --only power,clocks,slack,electrical`` passed every item::

  PASS  electrical   13 of 13 items passed, 838 s
  PASS  slack        42 of 42 items passed, 840 s
  PASS  power        4 of 4 items passed, 1094 s
  PASS  clocks       16 of 16 items passed, 1523 s
  figures: power_mw=30.344 period_ns=0.889 setup_slack_ns=0.030632 hold_slack_ns=0.011282

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-4 (release 1.0)
     - layout-5
   * - power, TT, workload
     - 44.07 mW
     - 30.34 mW
   * - flip-flops' power
     - 22.36 mW
     - 12.52 mW
   * - leakage, TT
     - 1.244 mW
     - 1.245 mW (0.085 mW in the cells)
   * - setup, SS / hold, FF (sign-off)
     - +34.1 / +11.3 ps
     - +30.6 / +11.3 ps
   * - synthesized cells
     - 74,971
     - 62,247
   * - hold buffers
     - 1,773
     - 5,837 (4,665 on shift paths)
   * - utilization
     - 56.4%
     - 54%

The clock gating checks (``make gating-slack`` on OpenROAD's extraction) have
worst setup +158.8 ps at SS on the register gates and +216.7 ps on the memory
gates, and worst hold +89.2 ps and +67.8 ps at FF.

The hold buffers rose from 1,773 to 5,837, of which 4,665 are on shift paths
(``scripts/hold_buffers.tcl``). The chains are stitched by placement, so many
shift paths run between a gated subtree and a free leaf, whose arrivals differ
by up to the tree's skew at FF, where release 1.0's paths ran mostly within one
leaf. This was not traced path by path. The buffers hold timing in shift mode
and cost area and some power on the scan inputs.

A whole sign-off run of this layout then failed one check besides the record
(which still held release 1.0's figures)::

  ERROR rtl          0 of 1 items passed, 225 s
        error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The check's RTL reader takes an unpacked array as a memory, and an array whose
entries are written under different gated clocks can't be mapped to flip-flops.
Twenty-seven such arrays in eight units were declared as packed arrays, which the
reader keeps as flip-flops; no statement changed. The bench and the proof
against the ungated RTL passed again on the recoded RTL (layout-6).
