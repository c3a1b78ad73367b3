gating-1: register banks of release 1.0 and their load shares
==============================================================

Release 1.0 clocks every register in every cycle. Its sign-off power report on
the workload at TT gives 44.07 mW, of which 22.36 mW is in flip-flops and
8.85 mW in the clock tree. A flip-flop of ``u_reg_file``, whose data moves once a
run, draws 1.37 uW, so nearly all of a flip-flop's power is its clock pin.

``make gating-analysis`` synthesizes release 1.0's RTL (commit 20c8d0e) with
every enable turned into a clock gate, runs the workload on that netlist, and
reads each enable's share of high cycles from the activity file. The enable of a
gate is the load condition of the flip-flops behind it, so the share is the
bank's share of loading cycles. Synthesis gated 11,405 of 14,974 register bits
(1,946 gates, split for drive). Registers whose load condition includes a
synchronous reset were not gated by synthesis, so their shares come from the
same run's toggle counts.

::

    workload: 129348 clk cycles
    unit                              enabled   free  saving_mW  gates_mW
    u_homography_setup                   2065    466       3.62      0.21
    u_candidate_select                   1552     26       2.74      0.06
    u_candidate_gen                       983     67       1.71      0.04
    u_source_fetch                       2105    462       1.63      0.03
    u_ref_window                          575     47       1.00      0.02
    u_sample_issue                        645     17       0.64      0.00
    u_ncc_accum                           370    183       0.47      0.01
    u_result_stream                       198     84       0.34      0.01
    u_tile_loader                         136     30       0.24      0.00
    g_lane[0].u_sample_lane              2586    224       0.19      0.00
    u_reg_file                             81   1010       0.14      0.00
    u_ncc_score                            67    661       0.08      0.00
    all banks: saving 12.79 mW, gates 0.39 mW, net 12.41 mW

"enabled" counts flip-flops behind an enable of 16 or more bits, and "free"
those without one. The two lanes share one enable (``advance``), so both count
under lane 0. The saving takes 1.37 uW a flip-flop for the clock pin and
0.40 uW for the leaf of the tree, times the share of cycles without a load.

Load shares by register group:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Banks
     - Flip-flops
     - Load share
   * - ``u_homography_setup``
     - ``slot_h``
     - 81
     - 1,944
     - 0.8%
   * - ``u_candidate_select``
     - ``plane_queue``
     - 16
     - 832
     - 0.2%
   * - ``u_candidate_gen``
     - ``buf_plane``, ``buf_partner``
     - 14
     - 856
     - 0.2%
   * - ``u_source_fetch``
     - ``read_data``, ``arrive_addr``
     - 6
     - 816
     - 12.7%
   * - ``u_source_fetch``
     - ``held_data``, ``ctx_*``
     - 1
     - 808
     - 91%
   * - ``u_source_fetch``
     - ``d_*`` fetch stage
     - 1
     - 108
     - 96%
   * - sample lanes
     - pipeline stages
     - 1
     - 2,586
     - 96%
   * - ``u_sample_issue``
     - ``group_*``
     - 1
     - 566
     - 37%
   * - ``u_sample_issue``
     - ``issue_*``
     - 1
     - 70
     - 91%
   * - ``u_ref_window``
     - ``window``
     - 6
     - 400
     - 0.4%
   * - ``u_ncc_accum``
     - ``acc_*``
     - 3
     - 267
     - 37%
   * - ``u_reg_file``
     - ``run_cycles``
     - 1
     - 32
     - 98% (126,616 steps)
   * - ``u_reg_file``
     - ``perf_count``
     - 1
     - 32
     - 42% (54,684 steps)

Choice
------

Banks that load in under half of the cycles are gated, one gate for each bank,
and the banks that load in 90% or more keep the free clock: the lanes, the held
source words and context, the fetch stage, the issue registers and
``RUN_CYCLES``. The specification lists the 189 gates over 8,262 flip-flops.
Their estimated saving at TT is 10.7 mW at the clock pins and 3.1 mW in the
leaves, less 0.46 mW for the gates, about 13.3 mW, which would reach the
35.0 mW target with 4.6 mW in hand if the tree above the gates does not grow.

The estimate is not a measurement. The leaf figure is a share of the tree's
average per flip-flop, not a measured figure, and the power of the gates'
subtrees is counted only as the leaf that each replaces.
