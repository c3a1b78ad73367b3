rtl-recode: unpacked arrays copied whole, and the rtl check
===========================================================

On layout-3 the sign-off ``rtl`` check read 2,703 registers as different from the
RTL, all in ``u_homography_setup``, ``u_sample_issue``, ``u_ref_window`` and the
lanes' ``p1_valid``. Each of these registers sits in an unpacked array with an
ascending range (``logic v [2]``) that is copied whole (``m1_valid <=
m0_valid``), or is fed from one. The check's reader packs such an array with
element 0 at the top bit, while the netlist names element 0 as ``v[0]``, so each
register was paired with its neighbour's element.

Fix
---

The arrays that are copied whole, and the arrays they are copied from, were given
descending ranges (``[1:0]``, ``[2:0]``) in ``homography_setup.sv``,
``sample_issue.sv`` and ``sample_lane.sv``. Only declarations changed, and both
sides of every whole copy were turned together, since turning one side alone
swaps the elements. ``ref_window.sv`` needed no change: its registers differed
because the registers that feed them had been paired wrongly.

The recoded RTL was shown equal to the frozen RTL in two ways:

* the netlist synthesized from the recoded RTL against the word-level reference of
  the frozen RTL's synthesis, by the equivalence tool as ``make equivalence`` sets
  it up: EQUIVALENT, register by register, with ``scan_en`` at 0
* module by module, RTL against RTL, with Yosys (``read_slang``, a miter, and
  ABC's ``dprove``): ``homography_setup``, ``sample_issue``, ``ref_window`` and
  ``sample_lane`` equal. Three wrong versions of ``sample_issue`` (one output
  tied to 0, one array left ascending on one side only, twice) were each reported
  not equal.

Synthesis of the recoded RTL gave the same 74,980 cells and 14,940 registers
under the same names. The testbench passed 13 of 13 runs on it.

Result
------

``signoff run --only rtl`` on a layout of the recoded RTL:

::

  PASS  rtl          7 of 7 items passed
        13,874 of 14,982 registers proved; 0 differ in 64 random runs of 20,000 cycles

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Differ before
     - Differ after
     - Left to random runs after
   * - ``u_homography_setup``
     - 2,531
     - 1,952
     - 0
     - 108
   * - ``u_sample_issue``
     - 662
     - 521
     - 0
     - 0
   * - ``u_ref_window``
     - 622
     - 228
     - 0
     - 0
   * - each sample lane
     - 1,500
     - 1
     - 0
     - 405
   * - ``u_ncc_score``
     - 728
     - 0
     - 0
     - 186
   * - ``u_source_fetch``
     - 2,567
     - 0
     - 0
     - 4

The 1,108 registers that the proof leaves undecided lie in the multiplier and NCC
datapaths and rest on the random runs, as before the fix. ``ncc_accum.sv`` and
``source_fetch.sv`` still copy ascending arrays whole; the check pairs those
registers correctly today, and they were left as they are.
