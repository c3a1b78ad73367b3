hold-2: shift-path hold buffers of layout-6 by clock class
==========================================================

Layout-6 (release 1.1) has 6,053 hold buffers and delay cells, 4,633 of them on
shift paths, against 1,006 shift buffers in release 1.0. The eight chains are
stitched by location, so a shift path often joins two flip-flops on different
leaves of the clock tree or under different register gates. The leaf of a
flip-flop is the net on its clock pin, and its gate is the nearest ICG ahead of
that leaf through the tree's buffers (a flip-flop without one is free). Every
shift path falls in one of six classes: one leaf, two leaves under one gate, gated
to free, free to gated, two gates, and two free leaves.

``scripts/shift_paths.tcl`` traces each chain from its ``scan_in`` port to its
``scan_out`` port, and for each of the 14,874 shift paths records the leaf and
gate of both flip-flops, their clock arrivals, the clock term of the hold check
and the hold slack at the scan input at the fast corner, with ``scan_en`` free and
propagated clocks. It counts the hold buffers on each path by the rule of
``scripts/hold_buffers.tcl``, so a buffer is counted once. A buffer from which
buffers alone also lead to a memory pin, or which sits behind an inverter, is not
a shift buffer under that rule.

Method
------

The state before hold repair was rebuilt from release 1.1's ``6_repair.odb`` with
the tree stage of ``flow/cts.tcl`` (commit ``92ba9c0``) cut just before
``repair_timing -hold``, at 8 threads. Its clock tree equals that of release
1.1's ``7_cts.odb`` net for net (1,102 clock nets with the same drivers, cells,
locations and loads), and its setup repair printed the same table as the
release's. That database already holds 51 hold buffers, which the setup repair
inserted itself (3 of them on shift paths). Its slacks are on placement
estimates, as the hold repair saw them. The routed figures are from
``9_final.odb`` with ``9_final.spef``.

Cause
-----

Chain neighbours are not skewed on average. The arrival difference (capture
minus launch, early arrivals at FF) has a mean of 0.0 ps in every class that does
not cross between gated and free leaves. What the hold check charges is its clock
term: the capture clock late, plus 8 ps of uncertainty, less the common path
(CRPR), less the launch clock early. Past the uncertainty and the arrival
difference, that term holds the early/late spread of the two clock paths below the
point where they part, mostly because the constraints derate every delay to 0.95
early and 1.05 late. That spread is 0.2 ps on one leaf, 4.2 ps under one gate, 6.4 ps
between free leaves and 11.4 ps between two gates, since two flip-flops under
different gates share the tree only above both gates. With the uncertainty alone
as their clock term, the shift paths would have 27.7 ps of slack on average, so
under two gates about half of them fall under the 15 ps margin of the repair.

The derates were confirmed as the carrier by timing the same database with a copy
of the constraints that has no ``set_timing_derate`` lines, as a diagnostic and not
as a proposal. Paths under the margin went from 3,782 to 567, and between two
gates from 2,610 to 152.

The gates' subtrees are also balanced early. Gated scan flip-flops are clocked 5.9
ps before free ones on average (159.7 against 165.6 ps, early at FF before
repair), and 162 of the 188 gates with scan flip-flops lie more than 3 ps early.
This adds about 7 ps to the 621 paths from a gated to a free leaf, the costliest
class per path (1.25 buffers a path after routing), and takes as much from the
620 paths the other way. Those two classes carry 988 of the 4,633 buffers. The
chain order is therefore the cause, through the unshared clock path rather than
through skew. Paths on one leaf or under one gate took 257 buffers for 6,507 paths
(0.04 a path), the rest 4,376 for 8,367 (0.52 a path).

.. list-table:: Shift paths by class. Before: tree stage without hold repair,
   placement estimates. After: routed, ``9_final.spef``.
   :header-rows: 1

   * - Class
     - Paths
     - Arrival difference before, mean (min to max), ps
     - Clock term before, mean, ps
     - Hold slack before, worst / mean, ps
     - Under 0 / under 15 ps before
     - Arrival difference after, mean (min to max), ps
     - Hold buffers after
   * - one leaf
     - 6,065
     - 0.0 (-3.8 to 1.3)
     - 8.2
     - 7.2 / 27.8
     - 0 / 193
     - 0.0 (-1.7 to 1.6)
     - 193
   * - one gate
     - 442
     - 0.0 (-3.4 to 3.5)
     - 12.2
     - 1.7 / 27.0
     - 0 / 63
     - 0.0 (-4.9 to 21.1)
     - 64
   * - gated to free
     - 621
     - 7.1 (-3.3 to 19.3)
     - 30.9
     - -20.4 / 6.3
     - 167 / 497
     - 5.7 (-16.9 to 16.0)
     - 775
   * - free to gated
     - 620
     - -7.1 (-19.1 to 3.3)
     - 16.8
     - -5.1 / 22.2
     - 1 / 126
     - -5.8 (-16.0 to 17.1)
     - 213
   * - two gates
     - 5,048
     - 0.0 (-8.2 to 7.7)
     - 19.4
     - -13.2 / 14.8
     - 80 / 2,610
     - 0.0 (-21.4 to 23.1)
     - 2,985
   * - two free leaves
     - 2,078
     - 0.0 (-12.8 to 12.7)
     - 14.4
     - -10.2 / 22.1
     - 28 / 293
     - 0.0 (-10.4 to 10.3)
     - 403
   * - all
     - 14,874
     - 0.0 (-19.1 to 19.3)
     - 14.3
     - -20.4 / 21.4
     - 276 / 3,782
     - 0.0 (-21.4 to 23.1)
     - 4,633

``scripts/hold_buffers.tcl`` on ``9_final.odb``, split by stage with the names
of the two earlier databases, agrees with the total of 6,053 and the 4,633 on
shift paths::

  class                           setup     tree    route      all
  memory                             28      427       15      470
  memory_through_logic               20       58        0       78
  shift                               3     3827      803     4633
  rest:flop_data                      0      380      490      870
  rest:scan_in                        0        1        1        2
  total                              51     4693     1309     6053

Of the two ``rest:scan_in`` buffers, one lies behind an inverter on a scan path
and one after the ``scan_in[2]`` port. After routing, one gate
(``u_source_fetch.g_read_data[4]``, 136 scan flip-flops) is clocked 9.2 ps later
than on estimates while the others are clocked about 8 ps earlier, which accounts
for the widest routed arrival differences (up to 23.1 ps). Of the 803 shift
buffers of the routing stage, 347 are between two gates and 261 from gated to free.

Fix
---

The chains are now stitched by clock gate and location after placement, and
ordered again by clock leaf once the tree is built (``flow/scan_order.tcl``, the
stage between the tree and its repair). A leaf's flip-flops are neighbours, the
leaves behind one gate follow each other, and the banks and free leaves are
visited in band order of their centres. The gates' subtrees were left as they
are, since after the new order only 72 shift paths join a gated and a free leaf.

On layout-7, the first layout with the new order and the outline of release
1.2, the same script gives the table below. Before: the tree stage after setup
repair and before hold repair (``flow/cts_repair.tcl`` cut before
``repair_timing -hold``), placement estimates. After: ``9_final.odb`` with
``9_final.spef``. The hold buffers are those of the routed layout.

.. list-table:: Shift paths by class on layout-7
   :header-rows: 1

   * - Class
     - Paths (layout-6)
     - Paths
     - Arrival difference before, mean (min to max), ps
     - Hold slack before, worst / mean, ps
     - Under 15 ps before
     - Arrival difference after, mean (min to max), ps
     - Hold buffers after (layout-6)
     - Hold buffers after
   * - one leaf
     - 6,065
     - 14,031
     - 0.0 (-5.9 to 5.3)
     - 6.4 / 27.5
     - 261
     - 0.0 (-5.2 to 4.0)
     - 193
     - 283
   * - one gate
     - 442
     - 218
     - 0.0 (-9.4 to 6.5)
     - 9.0 / 34.4
     - 6
     - -0.1 (-15.4 to 8.3)
     - 64
     - 7
   * - gated to free
     - 621
     - 36
     - 2.8 (-6.8 to 10.0)
     - 7.7 / 47.5
     - 5
     - 1.7 (-14.8 to 8.7)
     - 775
     - 9
   * - free to gated
     - 620
     - 36
     - -3.3 (-9.5 to 2.1)
     - 14.6 / 45.2
     - 1
     - -1.6 (-8.6 to 21.0)
     - 213
     - 7
   * - two gates
     - 5,048
     - 152
     - -0.1 (-7.6 to 4.2)
     - 9.8 / 34.7
     - 1
     - 0.0 (-6.4 to 4.5)
     - 2,985
     - 7
   * - two free leaves
     - 2,078
     - 401
     - 0.0 (-7.7 to 6.1)
     - -3.7 / 26.9
     - 51
     - 0.0 (-7.7 to 7.4)
     - 403
     - 83
   * - all
     - 14,874
     - 14,874
     - 0.0 (-9.5 to 10.0)
     - -3.7 / 27.8
     - 325
     - 0.0 (-15.4 to 21.0)
     - 4,633
     - 396

The shift buffers fell from 4,633 to 396, below release 1.0's 1,006, and the
hold buffers in all from 6,053 to 1,660::

  class                           setup     tree    route      all
  memory                              4      330        8      342
  memory_through_logic                8       95        0      103
  shift                               0      321       75      396
  rest:flop_data                      1      266      546      813
  rest:scan_in                        0        4        2        6
  total                              13     1016      631     1660

What remains on shift paths lies on one leaf, where the clock term is the 8 ps
uncertainty and a short path from a fast flip-flop leaves less than the 15 ps
margin (261 paths before repair). The functional paths carry 1,264 buffers
against 1,420 in layout-6, mostly because the smaller die has shorter clock
paths and less spread between them.

Commands
--------

``$PNR`` is the layout tool of ``tools/pnr.mk``. The tree stage without hold
repair, with ``PLATFORM_DIR``, ``RESULTS_DIR`` (a folder holding a link to
``6_repair.odb``), ``SDC_FILE=constraints/func.sdc`` and ``SCAN_EN_FREE=1``::

  $PNR -exit -no_splash -threads 8 -log 7_cts_before_hold.log cts_before_hold.tcl

The tables, from the top of the repository::

  SHIFT_DESIGN=7_cts_before_hold.odb SHIFT_CSV=before_hold.csv \
    $PNR -exit -no_splash -threads 8 scripts/shift_paths.tcl
  SHIFT_DESIGN=9_final.odb SHIFT_SPEF=9_final.spef SHIFT_CSV=final.csv \
    $PNR -exit -no_splash -threads 8 scripts/shift_paths.tcl
  HOLD_DESIGN=9_final.odb HOLD_EARLIER="setup=names_before_hold.txt tree=names_cts.txt" \
    HOLD_STAGE=route $PNR -exit -no_splash -threads 8 scripts/hold_buffers.tcl

The name lists come from ``HOLD_NAMES`` runs of the same script on the two
earlier databases. The diagnostic without derates added
``SHIFT_SDC=func_no_derate.sdc`` to the first table's command, and the routed
table was repeated from the DEF with OpenROAD::

  SHIFT_DESIGN=9_final.def SHIFT_SPEF=9_final.spef SHIFT_CSV=final_def.csv \
    openroad -exit -no_splash -threads 8 scripts/shift_paths.tcl

The script was seen to fail on a copy of the tree-stage database in which one
scan input of chain 3 was moved to the flip-flop two places ahead::

  FAIL: chain forks at g_lane\[0\].u_sample_lane.i1_tag\[7\]$_DFF_P_: it drives the scan inputs of g_lane\[0\].u_sample_lane.i2_tag\[8\]$_DFF_P_ and g_lane\[0\].u_sample_lane.n0_tag\[3\]$_DFFE_PP_

It exited 1 there, and also on a missing database and a missing SPEF.

Not checked
-----------

The early/late spread that remains without derates (about 5 ps between two
gates) was not traced to its source in the timer. Shift paths were judged at FF
with ``scan_en`` free, as the layout flow times them, and not in the shift mode
of sign-off. OpenROAD ran the script on ``9_final.def`` with the SPEF and found the same
chains, classes and hold buffers as the layout tool on ``9_final.odb``, with slacks
and arrivals within 0.5 ps.
