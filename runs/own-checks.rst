own-checks: the project's own checks and the inputs they failed on
==================================================================

``make signoff`` runs these after each whole sign-off run; ``make views-check``
follows ``make views``. Each check ends in a PASS or FAIL line and exits non-zero
on a failure, a missing file or a line that it can't read. Each was run once on a
bad input made from the good one by the script named, and failed as shown. The
good runs are on layout-4 and on its ECO (vt-1).

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - Check
     - Good input
     - Bad input
     - Result on the bad input
   * - scan shift (``make scan-shift``)
     - PASS, 8 chains, 18.5 s
     - ``tests/scan/break_chain.py``: the scan inputs of two neighbouring
       flip-flops of chain 3 swapped
     - FAIL at the chain tracer, fewer flip-flops on the chains than in the
       netlist
   * - 
     - 
     - the same script: one flip-flop of chain 5 made a falling-edge SDFLx1
     - FAIL in simulation, chain 5, 210 mismatches
   * - 
     - 
     - the same script: a ``regclk`` flip-flop moved to a ``clk`` leaf net
     - FAIL at the tracer's clock check; the simulation alone also fails it
       (chain 7, 121 mismatches)
   * - four-state reset (``make reset-x``)
     - PASS on RTL and netlist, 489 samples without an unknown output
     - ``tests/reset_x/tie_reset.py``: the reset terms into the D gate of
       ``u_sequencer.done`` tied to 1
     - FAIL, ``res_done`` unknown in all 489 samples
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - PASS on the placed and the final DEF
     - ``tests/floorplan/break_def.py``: ``tile_tdata[0]`` moved to the east
       edge
     - FAIL, pin not on the west edge
   * - 
     - 
     - the same script: ``u_hyp_red`` turned from FN to N
     - FAIL on orientation, facing and keep-out
   * - memory power (``make memory-power``)
     - PASS, 0.16 to 0.58 mW an instance
     - ``tests/memory_power/raise_power.py``: ``u_src_v1_odd`` raised to 3.2 mW
       in a copy of the sign-off power report
     - FAIL, 3.2 mW against 3.0 mW
   * - threshold-voltage mix (``make vt-mix``)
     - PASS, SLVT 1.0%, RVT 84.5%
     - a copy of the ECO's DEF with one NAND2 given an unknown master
     - FAIL, a master that no LEF names
   * - 
     - 
     - a copy of the DEF with the simple RVT gates renamed to SLVT
     - FAIL, SLVT 65.4% and RVT 16.8%
   * - views against the layout (``make views-check``)
     - PASS at SS, TT and FF, 308 pins, 602 arcs a corner
     - ``tile_tvalid`` moved to the east edge of a copy of the abstract
     - FAIL, east edge in the abstract, west in the layout
   * - 
     - 
     - the SS timing model compared with the TT flat timing
     - FAIL, arcs off by up to 172 ps
   * - 
     - 
     - a stray word on one line of a timing model
     - FAIL, the statement can't be read
   * - synthesized netlist against the RTL, in parts
       (``make equivalence-rtl``)
     - 27 of 27 parts EQUIVALENT, 31,772 compare points (run equivalence-2)
     - ``tests/equivalence/swap_cell.py``: the AND2 ``_068250_`` of the
       synthesized netlist made an OR2, passed as ``EQ_RTL_NETLIST``
     - FAIL: parts ``u_reg_file`` and ``u_sequencer`` NOT-EQUIVALENT, the
       changed cell named as the suspect
   * - 
     - 
     - ``tests/equivalence/rewire_pin.py``: the clock pin of
       ``u_reg_file.rdata_hold[1]`` moved from its gate's output to ``clk``
     - FAIL: part ``u_reg_file`` NOT-EQUIVALENT at that clock pin
   * - stitched netlist against the synthesized netlist
       (``make equivalence-place``)
     - EQUIVALENT in 7 s (clean CI clone of commit ``97155b0``)
     - ``tests/equivalence/swap_cell.py``: the AND2 ``_068269_`` of the
       stitched netlist made an OR2, passed as ``PLACE_NETLIST``
     - NOT-EQUIVALENT (exit 1), the changed cell named as the suspect

The bad inputs of the two mix cases and the views were made by hand in a copy and
are not kept; the others are made by the scripts in ``tests/``. The reset check
would not catch a register whose reset is lost but whose D path still makes it
known, since it looks only for unknown control outputs.
