skew-1: the clk skew of layout-7, and a tree with its nets bounded
==================================================================

Layout-7 has 41.4 ps of clk skew among its 14,850 flip-flops at SS (250.7 to
292.1 ps), against 33.8 ps on layout-6 (271.1 to 304.9 ps). Each flip-flop's
arrival was split into the parts of its clock path by
``scripts/clock_skew.tcl`` on the routed DEF and OpenROAD's extraction, with
``scripts/clock_skew.py`` for the groups::

  CLK_PERIOD_PS=889 SKEW_DEF=build/mvs_engine/pnr/9_final.def SKEW_SPEF=build/mvs_engine/pnr/9_final.spef \
    SKEW_CORNER=SS SKEW_DIR=build/analysis/clock_skew/layout7 openroad -exit -no_splash -threads 4 scripts/clock_skew.tcl
  python3 scripts/clock_skew.py build/analysis/clock_skew/layout7 SS --against build/analysis/clock_skew/layout6

The script gives sign-off's figures on layout-7 at all three corners. Layout-6
was rebuilt from 92ba9c0 for the comparison.

.. list-table::
   :header-rows: 1

   * - SS, routed (ps)
     - layout-6
     - layout-7
   * - all flip-flops
     - 33.8
     - 41.4
   * - free flip-flops (6,638)
     - 16.1
     - 22.0
   * - all but the six read data gates of the source fetch
     - 16.1
     - 22.6
   * - ``g_read_data[4]`` (136 flip-flops), latest from the mean
     - +26.4
     - +31.7
   * - the same group, placement estimate
     - +0.1
     - +12.1
   * - tree builder's own skew
     - 14.6
     - 20.3

Cause
-----

Two parts add up to the 41.4 ps. The late tail is the subtree of the read data
gate ``u_source_fetch.g_read_data[4]``, which stands in the congested mouth of
a channel between the source memories. Its gate drives one BUFx12f whose net
spans 112 by 88 um to nine leaf buffers, 264 um routed against 201 um of
half-perimeter, and the route detours around the memories. The far leaf then
sees 30.7 ps of wire delay (10.7 ps estimated) and a 114.5 ps input slew, and
clocks its registers 18.8 ps after the rest of the tree. Layout-6 had the same
tail (17.7 ps), so it is not what changed.

The change is in the bulk of the tree, from 16.1 to 22.6 ps, which matches the
tree builder's own skew (14.6 to 20.3 ps). The smaller die gave a shallower
tree of 7 or 8 levels, and layout-7's 7-level free branches arrive 4.7 ps
before its 8-level ones, where layout-6's 8- and 9-level branches were within
0.2 ps. Three drivers of the nets that the memory clock gates were moved to are
BUFx8, and one that carries both gates of the ``u_src_v2`` pair clocks its 180
registers 11 ps late.

Nets bounded to 60 um (fast-3)
------------------------------

The fix of the cause is to keep every net of the tree short, so that no route
can detour far, and to size the drivers of the memory gates' nets for their
load. A trial of the fast grade's tree stage gave the tree builder
``-distance_between_buffers 60`` and turned those drivers into BUFx12f. It was
routed and compared with the grade's first layout (fast-2), which has the
same netlist and placement:

.. list-table::
   :header-rows: 1

   * - Fast grade, routed, SS
     - fast-2 (tree as in release 1.2)
     - fast-3 (nets bounded to 60 um)
   * - clk skew among flip-flops (ps)
     - 24.2
     - 23.5
   * - insertion, mean (ps)
     - 284.0
     - 304.2
   * - tree cells
     - 1,247
     - 1,301
   * - tree builder's skew (ps)
     - 14.9
     - 17.4
   * - worst setup slack, OpenROAD's extraction (ps)
     - +24.6
     - +13.7
   * - hold buffers and delay cells
     - 2,116
     - 2,557

The bound shortened the tail's nets: on the path of the latest register, which
sits under a read data gate in both layouts, the longest net fell from 260 um
to 72 um, and that register from 15 ps to 13 ps over the mean.
But the tree grew from 8 to 10 levels, and the spread of the free branches
(21.5 ps) took the tail's place. Skew fell by 0.7 ps only, while insertion
rose by 20 ps, setup lost 11 ps and hold repair added 441 cells. The bound was
not taken. The fast grade keeps the tree of release 1.2, whose skew on its own
placement is 24.2 ps, 17 ps under layout-7's, with the read data tail at
+15 ps.

Open
----

The spread among free branches of different depth is the remaining part of
the skew, and the tree builder's balancing does not reach it. The detour of
the read data gates' nets is inferred from the route shapes and the congestion
at the channel mouths, not measured against a run without the memories.
