Engine units
============

The engine is built from the units below, one module a file in ``rtl/``. The top,
``mvs_engine``, holds the nine memory wrappers, the two reset synchronizers and
the multiplexers that share the memory ports between phases.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``tile_loader``
     - unpacks the tile stream and writes the nine memories
   * - ``reg_port``
     - four-phase front end on regclk
   * - ``reg_file``
     - configuration, status and performance registers on clk
   * - ``sequencer``
     - run phases: load, half-iterations, unload
   * - ``candidate_gen``
     - pixel order of a half-iteration, reads of own and neighbour
       hypotheses, LFSR perturbations
   * - ``homography_setup``
     - H = A + t*p^T for each candidate and view, with shared multipliers
   * - ``ref_window``
     - reads the 5x5 reference window of each pixel ahead of its issue
   * - ``sample_issue``
     - forms the sample stream and its bundles, with tags and reference values
   * - ``sample_lane`` (x ``LANES``)
     - projection, reciprocal, source coordinates, interpolation, NCC terms
   * - ``source_fetch``
     - bounds compare, fetch rule, read addresses of the six source memories,
       read-data capture, held words, footprint select for each lane slot
   * - ``ncc_accum``
     - five sums for every candidate and view in flight
   * - ``ncc_score``
     - view costs from the sums
   * - ``candidate_select``
     - candidate cost, selection, word write-back
   * - ``result_stream``
     - raster read of the final map, result stream
   * - ``sram_256x128``, ``sram_256x64``
     - macro wrappers, each with its own clock gate
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - cell wrappers; ``clock_gate`` also gates the register banks of the
       units that load in few cycles

Conventions
-----------

Every clk-domain unit takes ``clk`` and ``rst_n``, the output of the clk reset
synchronizer, and resets synchronously. The regclk units take ``regclk`` and
``reg_rst_n`` alike. Nine clk-domain units (``reg_file``, ``homography_setup``,
``candidate_select``, ``candidate_gen``, ``source_fetch``, ``ref_window``,
``sample_issue``, ``ncc_accum``, ``result_stream``) also take ``scan_en`` for the
test enable of their register clock gates (specification, Register clock
gating). A pulse is high for one clock. Memory index ``m`` of a source
memory is ``2*view + parity`` (``u_src_v0_even`` is 0, ``u_src_v2_odd`` is 5); a
bus over memories places memory ``m`` at ``[m*W +: W]``. Hypothesis memory 0 is
red and 1 is black. The view constants reach the datapath as ``cfg_view``
(864 bits): entry ``k`` of view ``v`` (``A00``, ``A01``, ``A02``, ``A10``, ``A11``,
``A12``, ``A20``, ``A21``, ``A22``, ``t0``, ``t1``, ``t2``) at
``[(v*12 + k)*24 +: 24]``.

Boundaries
----------

Candidate stream
~~~~~~~~~~~~~~~~

``candidate_gen`` sends every candidate of a half-iteration in order. A candidate
is taken in a cycle with ``cand_valid`` and ``cand_ready`` high; the top forms
``cand_ready`` from ``homography_setup``'s ready and ``candidate_select``'s
``select_ready``, and tells both units of each take.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cand_valid``, ``cand_ready``
     - 1
     - handshake
   * - ``cand_pass_index``
     - 9
     - pass index of the pixel
   * - ``cand_hx``, ``cand_hy``
     - 5
     - map coordinates of the pixel
   * - ``cand_index``
     - 3
     - candidate 0 to 6
   * - ``cand_plane``
     - 52
     - ``{a, b, c}``
   * - ``cand_last``
     - 1
     - last candidate of the half-iteration
   * - ``cand_partner``
     - 64
     - the other hypothesis of the pixel's own word, as read
   * - ``cand_partner_halo``
     - 1
     - that hypothesis is a halo pixel

Cost stream
~~~~~~~~~~~

``ncc_score`` gives one cost record a candidate, in candidate order, with no
back-pressure.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cost_valid``
     - 1
     - a record this cycle
   * - ``cost_pass_index``
     - 9
     - pass index of the pixel
   * - ``cost_index``
     - 3
     - candidate
   * - ``cost_view``
     - 33
     - view cost ``v`` at ``[v*11 +: 11]``

Memory ports
~~~~~~~~~~~~

Each memory has an enable, a write enable, an address and write data; read data
is valid in the cycle after an enabled read. In the load phase only
``tile_loader`` drives the memories. In a half-iteration ``source_fetch`` reads the
source memories, ``ref_window`` the reference memory, ``candidate_gen`` reads the
hypothesis memories and ``candidate_select`` writes them. A write by
``candidate_select`` wins over a read by ``candidate_gen`` of the same memory in the
same cycle; ``candidate_gen`` sees ``gen_rd_grant`` low and repeats the read. In
the unload phase ``result_stream`` reads the hypothesis memories.

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``start_accepted``
     - ``reg_file``
     - ``sequencer``
     - pulse: ``CTRL.START`` written while idle or done
   * - ``run_start``, ``load_start``, ``pass_start``, ``unload_start``
     - ``sequencer``
     - units
     - pulses that start a run, the load, a half-iteration and the unload
   * - ``pass_color``, ``first_pass``
     - ``sequencer``
     - units
     - colour of the current half-iteration; it is the first of the run
   * - ``load_done``, ``pass_done``, ``unload_done``
     - ``tile_loader``, ``candidate_select``, ``result_stream``
     - ``sequencer``
     - pulses: last segment ended; last word of the half-iteration written;
       last result beat accepted
   * - ``busy``, ``done``, ``phase``, ``halves_done``
     - ``sequencer``
     - ``reg_file``
     - status
   * - ``issue_pixel_start``, ``issue_pass_index``
     - ``sample_issue``
     - ``reg_file``
     - pulse when the first sample of a pixel issues, and its pass index
   * - ``err_early``, ``err_late``, ``err_tuser``
     - ``tile_loader``
     - ``reg_file``
     - pulses that set the load flags
   * - ``req_level``, ``hold_write``, ``hold_addr``, ``hold_wdata``
     - ``reg_port``
     - ``reg_file``
     - request level (synchronized in ``reg_file``) and held access
   * - ``ack_level``, ``rdata_hold``, ``clk_reset_flag``
     - ``reg_file``
     - ``reg_port``
     - acknowledge level, held read data and the stretched clk reset state
       (synchronized in ``reg_port``)
