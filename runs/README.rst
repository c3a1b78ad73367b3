Runs
====

Each row is a run that decided something. Setup and hold are the worst slacks at
the SS and FF corners; "flow" figures are the layout tool's own, after its last
repair, and "sign-off" figures come from ``signoff run`` on the extracted layout.
Area is the standard-cell area without the memories (11,938 um2) unless stated.
The records below the table give the reports, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-1
     - 3
     - synthesis
     - -295 (estimate)
     - 
     - 
     - 
     - 
     - 85,824
     - 12,258
   * - trial-3
     - 3
     - GDS
     - +22 (flow, routed)
     - 0
     - -27 (extracted)
     - 33 tracks over the adjusted capacity, none over the raw one
     - 0
     - 105,067 after hold repair
     - 15,663 (60%)
   * - synth-2
     - 3
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 90,661
     - 12,656
   * - synth-3
     - 2
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 75,588
     - 10,544
   * - layout-1
     - 2
     - GDS, sign-off timing
     - +60.7 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 
     - 0
     - 
     - 53% placed
   * - layout-2
     - 2
     - GDS, whole sign-off
     - +15.5 (flow)
     - 0
     - +16.8 (flow)
     - 25 tracks over the adjusted capacity, none over the raw one
     - 0
     - 
     - 60% routed
   * - layout-3
     - 2
     - GDS, whole sign-off
     - +29.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 31 edges over the adjusted capacity by one or two tracks
     - 0
     - 74,971 synthesized, 88,838 placed
     - 13,037 (sign-off)
   * - layout-4
     - 2
     - GDS, whole sign-off, SIGNOFF PASS
     - +34.1 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 28 edges over the adjusted capacity by one to three tracks
     - 0
     - 74,971 synthesized, 82,039 placed
     - 12,495 (sign-off)
   * - vt-1
     - 2
     - ECO on layout-4, whole sign-off, SIGNOFF PASS
     - +10.6 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 
     - 0
     - 82,039 placed, 12,694 swapped
     - 12,495 (sign-off)
   * - release-1.0
     - 2
     - clean rebuild to GDS and ECO, both sign-off runs under the release bars
     - +34.1, +10.6 after ECO (sign-off)
     - 0
     - +11.3 (sign-off)
     - 
     - 0
     - 82,039 placed
     - 12,495 (sign-off)
   * - gating-1
     - 2
     - synthesis of release 1.0 with every enable gated, workload run
     - 
     - 
     - 
     - 
     - 
     - 61,326 (analysis only)
     - 
   * - layout-5
     - 2
     - GDS, partial sign-off (power, clocks, slack, electrical), then a whole run that failed rtl
     - +30.6 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 
     - 0
     - 62,247 synthesized
     - 
   * - layout-6
     - 2
     - clean rebuild to GDS, whole sign-off, SIGNOFF PASS
     - +15.9 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 
     - 0
     - 62,284 synthesized, 73,385 placed
     - 11,681 (sign-off)
   * - vt-2
     - 2
     - ECO on layout-6, whole sign-off, SIGNOFF PASS
     - +11.2 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 
     - 0
     - 73,385 placed, 11,789 swapped
     - 11,681 (sign-off)
   * - views-2
     - 2
     - hand-off views of vt-2 and their check, which failed on one arc
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1.1
     - 2
     - clean rebuild to GDS and ECO, both sign-off runs under the release bars
     - +15.9, +11.2 after ECO (sign-off)
     - 0
     - +10.7 (sign-off)
     - 
     - 0
     - 73,385 placed
     - 11,681 (sign-off)
   * - equivalence-1
     - 2
     - netlist proofs of the CI build and of release 1.1's final netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1.1, again
     - 2
     - clean rebuild of commit ``92ba9c0``, both sign-off runs under the release
       bars, views check and proofs; the same final layout
     - +15.9, +11.2 after ECO (sign-off)
     - 0
     - +10.7 (sign-off)
     - 
     - 0
     - 73,385 placed
     - 11,681 (sign-off)
   * - equivalence-2
     - 2
     - the synthesized netlist proved against the RTL in 27 parts, all
       EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - views-3
     - 2
     - hand-off views of vt-2, models timed with each gate input on its own arc;
       views check passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold-2
     - 2
     - every shift path of layout-6 traced by clock leaf and gate; the cause of
       its 4,633 shift buffers
     - 
     - 
     - -20.4 (flow, tree stage, shift paths)
     - 
     - 
     - 
     - 
   * - layout-7
     - 2
     - outline of release 1.2 (56% after placement repair), chains ordered by
       clock leaf; whole sign-off, SIGNOFF PASS
     - +30.5 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 16 edges 17 tracks over the adjusted capacity, all with free tracks
     - 0
     - 62,284 synthesized, 69,123 placed, 1,660 hold buffers
     - 11,359 (sign-off)
   * - vt-3
     - 2
     - ECO on layout-7, whole sign-off, SIGNOFF PASS
     - +12.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 
     - 0
     - 69,123 placed, 11,471 swapped
     - 11,359 (sign-off)
   * - views-4
     - 2
     - hand-off views of vt-3 with shift-mode models; views check passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1.2
     - 2
     - clean rebuild of commit ``8df5350``, both sign-off runs under the release
       bars, views check and proofs; the same final layout as layout-7
     - +30.5, +12.1 after ECO (sign-off)
     - 0
     - +11.3 (sign-off)
     - 
     - 0
     - 69,123 placed
     - 11,359 (sign-off)
   * - fast-1
     - 2
     - layout-7 timed at 800 ps before any change; gate delay against wire
       and what SLVT can buy back
     - -58.5 (OpenSTA, extracted)
     - -20.1
     - 
     - 
     - 
     - 768 failing endpoints; 44 with every cell on SLVT
     - 
   * - fast-2
     - 2
     - the fast grade synthesized at 800 ps and laid out by the same flow;
       whole sign-off, SIGNOFF PASS
     - +25.8 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 30 edges 31 tracks over the adjusted capacity, all with free tracks
     - 0
     - 62,983 synthesized, 70,827 placed, 2,116 hold buffers
     - 11,564 (sign-off)
   * - skew-1
     - 2
     - the cause of layout-7's clk skew of 41.4 ps; fast-3, the fast grade
       with its tree's nets bounded to 60 um, not taken
     - +13.7 (fast-3, flow, routed)
     - 0
     - +14.4 (fast-3, flow, routed)
     - 
     - 
     - 2,557 hold buffers (fast-3)
     - 
   * - views-5
     - 2
     - hand-off views of the fast grade with shift-mode models; views check
       passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-2
     - 2
     - the CHANGED register by an ECO on both grades' ``10_vt``; whole
       sign-off of both ECO configurations, SIGNOFF PASS
     - +7.6 base, +5.2 fast (sign-off)
     - 0
     - +7.0 base, +6.4 fast (sign-off)
     - 
     - 0
     - 181 and 199 added, 20 and 31 resized
     - 
   * - eco-3
     - 2
     - the register port repair with the CHANGED patch by one ECO on both
       grades' ``10_vt``; early sign-off checks, then whole sign-off of both
       ECO configurations
     - +7.0 base, +6.9 fast (sign-off)
     - 0
     - +7.9 base, +6.7 fast (sign-off)
     - 
     - 0
     - 311 and 330 added, 86 and 87 removed, 22 and 16 resized
     - 

Records
-------

* ``synth-1.rst``: the first synthesis and the paths that set the RTL changes
* ``trial-3.rst``: the trial layout at three lanes and the lane count
* ``layout-1.rst``: the first layout at two lanes and its sign-off timing
* ``layout-2.rst``: the resized outline and the first whole sign-off run
* ``layout-3.rst``: the frozen RTL on the final outline, the denser top straps
  and the whole sign-off run
* ``rtl-recode.rst``: the unpacked arrays recoded for the rtl check
* ``mutants-1.rst``: the held-word test and the four surviving mutants
* ``hold-1.rst``: the hold buffers by class, their cause and the clock tree fix
* ``layout-4.rst``: the first SIGNOFF PASS
* ``views-1.rst``: the hand-off views and their comparison with the layout
* ``release-1.0.rst``: ``make signoff`` under the release bars from a clean
  checkout, both configurations
* ``own-checks.rst``: the own checks and the bad inputs that each failed on
* ``vt-1.rst``: the threshold-voltage ECO and its sign-off (``signoff.csv`` holds
  the figures of both runs)
* ``gating-1.rst``: the register banks of release 1.0, their load shares on the
  workload and the choice of banks to gate
* ``layout-5.rst``: the first layout with register clock gating, its power and
  the rtl check that led to packed arrays
* ``layout-6.rst``: the gated design's SIGNOFF PASS, clock tree, gating checks
  and hold buffers
* ``mutants-2.rst``: the mutants on the gated RTL and the three survivors
* ``vt-2.rst``: the threshold-voltage ECO on the gated layout, its margin and
  what the margin costs
* ``views-2.rst``: the hand-off views of release 1.1, the one arc beyond the
  check's tolerance, its cause and three attempts to mend it
* ``release-1.1.rst``: ``make signoff`` under the release bars from a clean
  checkout of release 1.1
* ``equivalence-1.rst``: the netlist proofs of release 1.1 split at the
  synthesized netlist, and the runs that located why the proof against the RTL
  does not finish
* ``equivalence-2.rst``: why the checker leaves the whole gated design
  undecided, and the proof of the synthesized netlist against the RTL in parts
* ``views-3.rst``: the cause of views-2's one arc, the timer setting that mends
  it and the views check that passes
* ``hold-2.rst``: every shift path of layout-6 and layout-7 by the clock leaves
  and gates of its flip-flops, and where the hold buffers came from
* ``layout-7.rst``: the outline of release 1.2, the chain order by clock leaf,
  the known risks read again, and the clock tree
* ``vt-3.rst``: the threshold-voltage ECO on layout-7, its margin and what the
  margin costs
* ``views-4.rst``: the shift-mode timing views and the views check of release
  1.2
* ``release-1.2.rst``: ``make signoff`` under the release bars from a clean
  checkout of release 1.2, with the views and the proofs in the same build
* ``fast-1.rst``: layout-7 timed at 800 ps, failing endpoints by unit and path
  class, and the part that threshold voltage can buy back
* ``fast-2.rst``: the fast grade's first layout and its sign-off, the known
  risks read at placement, hold buffers by class and the Vt mix by stage
* ``skew-1.rst``: the cause of layout-7's clock skew, and the tree with its
  nets bounded (fast-3) that was not taken
* ``views-5.rst``: the hand-off views of the fast grade and their check
* ``eco-1.rst``: the CHANGED register as an ECO on both grades' released
  layouts, the spliced reference and its proof, and the layout stage
* ``eco-2.rst``: the revised CHANGED patch on both grades, the splice's stop
  on shared logic, the proof's freed registers and both ECO sign-off runs
* ``eco-3.rst``: the register port repair with the CHANGED patch on both
  grades, its tests on the RTL and the netlists, the renamed registers of the
  patched synthesis, the layout stage and both ECO sign-off runs
