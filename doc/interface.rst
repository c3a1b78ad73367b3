Swansdown-MVS engine interface
==============================

This is what the engine shows at its ports and registers. Behaviour inside the
engine is given in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - engine clock, 1.125 GHz
   * - ``regclk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - clk domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - regclk domain reset, active low
   * - ``tile_tdata``
     - in
     - 128
     - clk
     - tile stream data
   * - ``tile_tvalid``
     - in
     - 1
     - clk
     - tile stream valid
   * - ``tile_tlast``
     - in
     - 1
     - clk
     - last beat of a segment
   * - ``tile_tuser``
     - in
     - 3
     - clk
     - segment code
   * - ``tile_tready``
     - out
     - 1
     - clk
     - tile stream ready
   * - ``res_tdata``
     - out
     - 64
     - clk
     - one hypothesis
   * - ``res_tvalid``
     - out
     - 1
     - clk
     - result stream valid
   * - ``res_tlast``
     - out
     - 1
     - clk
     - last of the 900 beats
   * - ``res_tready``
     - in
     - 1
     - clk
     - result stream ready
   * - ``res_done``
     - out
     - 1
     - clk
     - level: the last result of a run has been accepted
   * - ``reg_req``
     - in
     - 1
     - regclk
     - request
   * - ``reg_write``
     - in
     - 1
     - regclk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - regclk
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - regclk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - regclk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - regclk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, regclk
     - chain inputs; chain 7 is on ``regclk``
   * - ``scan_out``
     - out
     - 8
     - clk, regclk
     - chain outputs; low before the chains are stitched

Streams
-------

Both streams follow AXI4-Stream. A transfer takes place on a rising edge of
``clk`` where valid and ready are both high. The tile segments, their order and
packing, and the handling of early and late ``tile_tlast`` are given in the
specification under Tile stream. The result stream carries the 900 interior
hypotheses in raster order and marks the last with ``res_tlast``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tile_tvalid`` low for any number of cycles
     - the load waits
   * - beats offered outside the load phase
     - ``tile_tready`` is low, nothing is taken
   * - reference segment (code 0)
     - each beat fills two 64-bit memory words over two cycles, so
       ``tile_tready`` is low in the cycle after each reference beat that is
       written; a dropped beat does not lower it
   * - ``res_tready`` low for any number of cycles
     - the beat on ``res_tdata`` stays until taken; the engine waits
   * - ``rst_n`` asserted
     - ``tile_tready`` and ``res_tvalid`` fall at once; no beat is taken or
       given on that edge or while reset is held
   * - run started while ``res_done`` is high
     - ``res_done`` falls in the cycle after the start is performed
   * - last result beat accepted
     - ``res_done`` rises in the next cycle

Registers
---------

Addresses are byte addresses; every register is 32 bits. An address with bits
1:0 other than 0, or one not listed, reads as 0 and ignores writes. Bits
outside a register's named fields read as 0 and ignore writes. ``reg_rdata`` is
valid only for reads; after a write it repeats the data of the last read
performed, even one whose acknowledge a reset dropped. Neither reset clears it,
and it is undefined before the first read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``: writing 1 starts a run when idle or done; reads as 0
   * - 0x0004
     - ``STATUS``
     - R
     - 0
     - see below
   * - 0x0008
     - ``ITER_HALVES``
     - RW
     - 2
     - bits 7:0, half-iterations a run
   * - 0x000C
     - ``SEED``
     - RW
     - 1
     - LFSR seed; 0 loads 1
   * - 0x0010
     - ``PERTURB``
     - RW
     - 0x6082
     - bits 3:0 ``sab`` and 7:4 ``sc`` of perturbation 1, bits 11:8 ``sab``
       and 15:12 ``sc`` of perturbation 2
   * - 0x0014
     - ``PERF_START``
     - RW
     - 100
     - bits 8:0, first pass index of the throughput window; at most 249
   * - 0x0018
     - ``PERF_CYCLES``
     - R
     - 0
     - cycles of the throughput window; 0 until the window has ended, and 0
       when the first half-iteration ends before it does
   * - 0x001C
     - ``RUN_CYCLES``
     - R
     - 0
     - clk cycles of the run: 0 in the cycle after the start is performed,
       one more in each later cycle, frozen from the cycle after the last
       result beat is accepted, saturating
   * - 0x0020
     - ``ID``
     - R
     - 0x4D565301
     - engine identifier
   * - 0x0024
     - ``CHANGED``
     - R
     - 0
     - bits 8:0, pixels whose plane changed in the last finished
       half-iteration (0 to 450); added in release 1.4, see below
   * - 0x0100 + 0x40*v + 4*k
     - ``VIEW[v][k]``
     - RW
     - identity
     - view ``v`` (0 to 2) constants ``k``: 0 to 8 are ``A00`` to ``A22`` by rows,
       9 to 11 are ``t0`` to ``t2``; bits 23:0 are stored and reads are
       sign-extended. Reset: ``A`` is the identity (0x010000 on the diagonal),
       ``t`` is 0.

``STATUS``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - a run is in progress (phase not 0)
   * - 1
     - ``DONE``
     - same as ``res_done``
   * - 3:2
     - ``PHASE``
     - 0 idle, 1 load, 2 iterate, 3 unload
   * - 4
     - ``START_IGNORED``
     - a start arrived while busy
   * - 5
     - ``WRITE_IGNORED``
     - a configuration write arrived while busy
   * - 6
     - ``EARLY_TLAST``
     - a segment ended early
   * - 7
     - ``LATE_TLAST``
     - a segment ran past its size
   * - 8
     - ``TUSER_MISMATCH``
     - a beat carried the wrong segment code
   * - 23:16
     - ``HALVES_DONE``
     - half-iterations finished in this run

Bits 4 to 8 are sticky and clear when a run starts. ``HALVES_DONE`` clears when
a run starts.

``CHANGED`` counts the pixels of a half-iteration whose winning candidate was
not candidate 0, the pixel's own hypothesis. Because equal costs go to the
lower index and a plane's cost depends only on the plane, this is the number of
pixels whose plane changed. The count is loaded in the clk cycle in which
``HALVES_DONE`` counts that half-iteration, so a read sees one whole
half-iteration and agrees with ``HALVES_DONE`` at the time of the read. While
the first half-iteration of a run is in progress it reads 0. ``CHANGED``
clears when a run starts and on ``rst_n``. Firmware can use it to judge how far
a tile has converged. The register is added in release 1.4 by an ECO on the
layouts of release 1.3, in both speed grades. In release 1.3 the address is
unlisted and reads 0. Nothing else at the ports or registers differs between
the two releases.

Register port handshake
-----------------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Requester
     - Engine
   * - 1
     - drives ``reg_write``, ``reg_addr``, ``reg_wdata``; raises ``reg_req``
     -
   * - 2
     -
     - performs the access once; raises ``reg_ack`` with ``reg_rdata`` valid
   * - 3
     - lowers ``reg_req``
     -
   * - 4
     -
     - lowers ``reg_ack``

The requester holds its outputs from phase 1 until it sees ``reg_ack`` high. It
raises a new request only after ``reg_ack`` is low, and may raise it as soon as
it sees ``reg_ack`` low.

Outside resets, the engine takes a request at the first ``regclk`` edge at which
``reg_req`` is high, but not before the third edge after the one at which
``reg_ack`` rose for the previous access, and ``reg_ack`` rises at the third
``regclk`` edge after the one that took the request. Each of the two
synchronizers on the way can add one edge where it resolves late.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to a configuration register while busy
     - acknowledged, dropped, ``WRITE_IGNORED`` set
   * - ``START`` while busy
     - acknowledged, dropped, ``START_IGNORED`` set
   * - read of ``STATUS``, ``RUN_CYCLES``, ``PERF_CYCLES`` or ``CHANGED``
       while running
     - the value in the clk cycle in which the read is performed
   * - write to ``STATUS``, ``PERF_CYCLES``, ``RUN_CYCLES``, ``ID`` or
       ``CHANGED``
     - acknowledged, no effect
   * - ``rst_n`` in phase 1 or 2 (not yet acknowledged)
     - the access is performed once after the clk domain leaves reset, then
       acknowledged; ``reg_ack`` stays low while ``rst_n`` is low
   * - ``rst_n`` in phase 3 or 4 (acknowledged)
     - the access took effect before the reset; the handshake completes
   * - ``reg_rst_n`` in any phase
     - ``reg_ack`` falls at once; an access already sampled by the clk side is
       performed once and not acknowledged; an access that the clk side has not
       yet sampled is performed once or dropped; the requester is reset too and
       holds ``reg_req`` low
   * - first request after either reset ends
     - ``reg_req`` may rise as soon as the reset ends; the request is taken at
       the third ``regclk`` edge after ``reg_rst_n`` rises at the earliest, and
       after a clk reset it is performed once the clk side's reset flag, which
       falls 18 clk cycles after ``rst_n`` rises, has passed the synchronizers;
       it is performed once
