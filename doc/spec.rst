Swansdown-MVS engine specification
==================================

The engine refines the depth hypotheses of one reference tile by PatchMatch
multi-view stereo. A tile is loaded over the tile stream, the engine runs a
configured number of red-black half-iterations over the 30x30 interior pixels,
and the final hypotheses leave over the result stream. For each pixel of the
current colour, seven candidate planes are scored against three source views by
normalized cross-correlation (NCC) over a 5x5 window, and the best candidate is
written back. The design is one flat level, ``mvs_engine``, hardened on ASAP7 at
889 ps.

This document is the reference for the RTL, the reference model
(``model/mvs_model.py``) and the testbench. The ports and registers are given
in full in the interface description (``doc/interface.rst``).

Operation
---------

A run starts when firmware writes 1 to ``CTRL.START`` while the engine is idle
or done. The engine then passes through four phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``STATUS.PHASE``
     - What happens
   * - Idle
     - 0
     - Nothing. ``res_done`` is low after reset.
   * - Load
     - 1
     - ``tile_tready`` is high from the second cycle after the start is
       performed. The five tile segments are written to the nine memories.
   * - Iterate
     - 2
     - ``ITER_HALVES`` half-iterations run, alternating red (colour 0) and black
       (colour 1), red first.
   * - Unload
     - 3
     - The 900 interior hypotheses leave on the result stream in raster order.

After the last result beat has been accepted the engine returns to phase 0 with
``res_done`` and ``STATUS.DONE`` high. Both fall when the next run starts.
With ``ITER_HALVES`` = 0 the loaded hypotheses are unloaded unchanged, and
``PHASE`` goes from 1 to 3.

Coordinates and colours
-----------------------

Three coordinate systems are used.

.. list-table::
   :header-rows: 1

   * - System
     - Range
     - Meaning
   * - Reference ``(X, Y)``
     - 0 to 33
     - pixel of the 34x34 reference tile (30x30 interior and a 2-pixel border)
   * - Map ``(hx, hy)``
     - 0 to 31
     - hypothesis of the 32x32 map; ``X = hx + 1``, ``Y = hy + 1``
   * - Source ``(u, v)``
     - u 0 to 127, v 0 to 63
     - pixel of a source-view tile, column u and row v

Interior map pixels have ``hx`` and ``hy`` from 1 to 30. Map pixels with
``hx`` or ``hy`` equal to 0 or 31 are the halo. They come from adjacent tiles
and are never updated. The colour of a map pixel is ``(hx + hy) mod 2``; colour
0 is red and colour 1 is black.

A half-iteration of colour ``c`` visits the 450 interior pixels of that colour in
raster order (``hy`` from 1 to 30, then ``hx`` from 1 to 30). The position of a
pixel in this order is its pass index, 0 to 449.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. Where a value is
rounded, it is rounded half up: ``round(x, n) = (x + 2^(n-1)) >> n`` with an
arithmetic shift. ``sat_k(x)`` clamps ``x`` to the range of a k-bit signed
number.

A hypothesis is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:48
     - ``a``
     - signed, 16 fraction bits (inverse depth per reference column)
   * - 47:32
     - ``b``
     - signed, 16 fraction bits (inverse depth per reference row)
   * - 31:12
     - ``c``
     - signed, 16 fraction bits (inverse depth at ``X = Y = 0``)
   * - 11:0
     - ``cost``
     - unsigned, 0 to 4094

The plane of a hypothesis gives inverse depth ``d = a*X + b*Y + c`` at
reference pixel ``(X, Y)``, in units of 2^-16. The cost field of a loaded
hypothesis is not read. Every hypothesis that the engine writes carries the cost
of its winning candidate.

Each view ``v`` has twelve constants in registers: the 3x3 matrix ``A`` and the
vector ``t``, all 24-bit signed numbers with 16 fraction bits.

Candidates
----------

For the pixel ``(hx, hy)`` of colour ``c``, the seven candidates are, by index:

.. list-table::
   :header-rows: 1

   * - Index
     - Plane
   * - 0
     - own hypothesis at ``(hx, hy)``
   * - 1
     - left neighbour ``(hx - 1, hy)``
   * - 2
     - right neighbour ``(hx + 1, hy)``
   * - 3
     - upper neighbour ``(hx, hy - 1)``
   * - 4
     - lower neighbour ``(hx, hy + 1)``
   * - 5
     - own plane with perturbation 1
   * - 6
     - own plane with perturbation 2

The neighbours have the other colour, so a half-iteration reads neighbours that
it never writes. Halo neighbours are valid candidates.

Perturbations
~~~~~~~~~~~~~

A 32-bit Galois LFSR with the polynomial x^32 + x^22 + x^2 + x + 1 supplies the
perturbations. One step is: ``lsb = s & 1; s = s >> 1; if lsb: s = s ^ 0x80200003``.
The state is loaded from ``SEED`` when a run starts (a zero seed loads 1) and
is kept across half-iterations.

For each pixel, perturbation 1 is formed first, then perturbation 2. Each first
advances the LFSR by 24 steps, then reads three signed 8-bit fields of the new
state: ``ra = s[7:0]``, ``rb = s[15:8]`` and ``rc = s[23:16]``. With the shifts
``sab`` and ``sc`` of that perturbation from the ``PERTURB`` register:

| ``a' = sat_16(a + (ra << sab))``
| ``b' = sat_16(b + (rb << sab))``
| ``c' = sat_20(c + (rc << sc))``

The shifts are used as written, 0 to 15. The reset value of ``PERTURB``
(0x6082) gives perturbation 1 steps of up to 0.008 a pixel in slope and 0.5 in
inverse depth, and perturbation 2 steps of up to 0.002 and 0.125. Because the
plane is anchored at ``X = Y = 0``, a slope step moves the inverse depth at the
far side of the tile by about 30 times as much, so slope shifts stay small.

Homography setup
----------------

For candidate plane ``p = (a, b, c)`` and view ``v``, each of the nine entries of
``H = A + t * p^T`` is

``H[r][k] = sat_24(A[r][k] + round(t[r] * p[k], 16))``

with ``p[0] = a``, ``p[1] = b`` and ``p[2] = c``. The products are exact before
the rounding (24 by 20 bits).

Window samples
--------------

The 5x5 window of the pixel at reference ``(X0, Y0)`` has the samples
``(X0 + dx, Y0 + dy)`` with ``dx`` and ``dy`` from -2 to 2. Samples are
numbered row by row, ``dy`` outer, ``dx`` inner, both rising. The reference value
``r`` of a sample is the reference tile pixel at ``(X, Y)``.

Projection
~~~~~~~~~~

Each sample is projected exactly:

``h_r = H[r][0]*X + H[r][1]*Y + H[r][2]`` for ``r`` = 0, 1, 2

``w = h_2``. When ``w <= 0`` the sample is out of view: its source value ``s`` is
0 and it needs no fetch.

Reciprocal
~~~~~~~~~~

For ``w > 0``, let ``e`` be the bit position of the leading one of ``w`` and
``n = w << (30 - e)``, so that bit 30 of ``n`` is set.

1. Table: ``i = n[29:23]`` and ``r0 = T[i]``, where
   ``T[i] = ((2^25 div (257 + 2i)) + 1) >> 1`` for ``i`` from 0 to 127
   (``T[0]`` = 65281, ``T[127]`` = 32832).
2. Newton step: ``m = n >> 14`` (17 bits), ``q = round(m * r0, 16)``,
   ``g = 2^17 - q`` and ``r1 = round(r0 * g, 16)``.

``r1 / 2^(16 + e)`` approximates ``1 / w``.

Source coordinates
~~~~~~~~~~~~~~~~~~

``u4 = round(h_0 * r1, 12 + e)`` and ``v4 = round(h_1 * r1, 12 + e)``. These are the
source coordinates with 4 fraction bits. ``ui = u4 >> 4`` and ``vi = v4 >> 4`` (floor),
``fx = u4 & 15`` and ``fy = v4 & 15``.

The sample is in the tile when ``0 <= ui <= 126`` and ``0 <= vi <= 62``, so that
all four footprint pixels exist. Otherwise it is out of view, with ``s`` = 0.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With ``p00`` at ``(ui, vi)``, ``p01`` at ``(ui + 1, vi)``, ``p10`` at ``(ui, vi + 1)``
and ``p11`` at ``(ui + 1, vi + 1)``:

``s = round((16-fx)(16-fy) p00 + fx(16-fy) p01 + (16-fx) fy p10 + fx fy p11, 8)``

``s`` is 8 bits unsigned.

NCC and cost
~~~~~~~~~~~~

For each candidate and view, the 25 samples give five sums: ``Sr``, ``Ss``,
``Srr``, ``Sss`` and ``Srs``. Out-of-view samples count with ``s`` = 0. Then

| ``cov = 25*Srs - Sr*Ss`` (27 bits signed)
| ``vr = 25*Srr - Sr*Sr`` and ``vs = 25*Sss - Ss*Ss`` (26 bits unsigned)

When ``vr`` or ``vs`` is 0, the view cost is 1024. Otherwise both are
normalized for a reciprocal square root. For ``x`` in ``{vr, vs}``, ``ex`` is the
bit position of the leading one and ``nx = ex & ~1`` (even). The index is
``ix = x >> (nx - 4)`` when ``nx >= 4`` and ``x << (4 - nx)`` otherwise, so
``16 <= ix <= 63``. The table entry is taken at the middle of its interval,
``Q[i] = round(2^18 / sqrt(i + 0.5))`` for ``i`` from 16 to 63, computed exactly
as the largest integer ``Q`` with ``(2Q - 1)^2 * (2i + 1) <= 2^39`` (``Q[16]`` =
64535, ``Q[63]`` = 32897). The midpoint keeps the error of the truncated index
within about 3% either way; an entry at the interval's start biased every NCC
upward by up to 6% and clamped good matches to cost 0.

| ``g = round(Q[ir] * Q[is], 16)`` (17 bits)
| ``ncc = round(cov * g, 6 + (nr + ns)/2)``, then clamped to -1024 to 1024
| ``view_cost = min(1024 - ncc, 2047)``

``view_cost`` is 11 bits, 0 for a perfect match and 2047 for an inverted one.

The candidate cost is the sum of the two lowest of its three view costs, 12 bits
and at most 4094, so it never wraps. The candidate with the lowest cost wins.
Equal costs go to the lower candidate index. The winner's plane and cost are
written back as the pixel's new hypothesis.

Memories
--------

All memories are single-port, 256 words, with no write mask. Each sits behind a
wrapper with its own clock gate, enabled only in a cycle with an access. Read data
is valid in the cycle after the access and is registered by its consumer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Size
     - Contents
     - Address of a pixel
   * - ``u_src_v0_even`` to ``u_src_v2_odd``
     - 256x128
     - rows of one parity of source view v, 16 pixels a word
     - ``(v >> 1) * 8 + (u >> 4)``, pixel ``u & 15`` in bits ``8k+7:8k``
   * - ``u_ref``
     - 256x64
     - reference tile, 8 pixels a word, 5 words a row
     - ``Y * 5 + (X >> 3)``, pixel ``k = X & 7`` in bits ``8k+7:8k``; words 0
       to 169 are used
   * - ``u_hyp_red``, ``u_hyp_black``
     - 256x128
     - hypotheses of one colour, two a word
     - ``hy * 8 + (j >> 1)`` with ``j = hx >> 1``; even ``j`` in bits 63:0

Reference pixels at ``X`` from 34 to 39 fill the last word of a row and are never
read.

Write-back of a word
~~~~~~~~~~~~~~~~~~~~

Because a write replaces both hypotheses of a word, a word is written once both of
its pixels are decided. In a half-iteration the two interior pixels of a word are
consecutive in pass order. Where the partner is a halo pixel, its value is the one
read with the own plane. The value written for the first pixel is held until
the second is decided.

Tile stream
-----------

The tile stream is AXI4-Stream, 128 bits, from the tile DMA. ``tile_tuser`` is
the segment code of each beat. A load takes five segments, in this order, each
ended by ``tile_tlast`` on its last beat.

.. list-table::
   :header-rows: 1

   * - Code
     - Segment
     - Beats
     - Beat ``k`` carries
   * - 0
     - reference tile
     - 85
     - reference words ``2k`` (bits 63:0) and ``2k + 1`` (bits 127:64)
   * - 1, 2, 3
     - source views 0, 1, 2
     - 512
     - row ``k >> 3``, pixels ``16*(k & 7)`` to ``16*(k & 7) + 15``, lowest pixel
       in bits 7:0; written to the memory of that row's parity
   * - 4
     - starting hypotheses
     - 512
     - beats 0 to 255 are red memory words 0 to 255, beats 256 to 511 are black
       memory words 0 to 255, as stored

A beat whose ``tile_tlast`` comes before the segment's last beat ends that
segment early. The words that were not sent keep their earlier contents, the load
goes on with the next segment, and ``STATUS.EARLY_TLAST`` is set. When the last
beat of a segment has no ``tile_tlast``, further beats are accepted and dropped
up to and including the next beat with ``tile_tlast``, and ``STATUS.LATE_TLAST`` is
set. A beat taken, a dropped one included, whose ``tile_tuser`` differs from the
segment in progress sets ``STATUS.TUSER_MISMATCH``, and a beat that is written
goes to the segment in progress. The three flags clear when the next run starts.
The load ends after the last segment.

``tile_tready`` is high only in the load phase, and low while the clk domain is
in reset. A beat is taken on each clock edge with ``tile_tvalid`` and
``tile_tready`` high. Gaps in ``tile_tvalid`` are allowed anywhere.

Result stream
-------------

The result stream is AXI4-Stream, 64 bits, to the depth-fusion block. In the
unload phase, the engine sends the 900 interior hypotheses in raster order
(``hy`` from 1 to 30, then ``hx`` from 1 to 30), one a beat, in the format above.
``res_tlast`` marks the 900th beat. ``res_tready`` may stay low for any time; a
beat is held until it is accepted. ``res_tvalid`` is low while the clk domain is
in reset. ``res_done`` rises in the cycle after the last beat is accepted and
falls when the next run starts.

Schedule and throughput
-----------------------

The sample stream
~~~~~~~~~~~~~~~~~

A pixel's 525 samples (7 candidates, 3 views, 25 samples) are issued as one
stream, candidate by candidate. The 75 samples of a candidate form 15 groups,
each one window row of one view, in the order row 0 of views 0, 1 and 2, then
row 1 of views 0, 1 and 2, and so on. The streams of consecutive pixels of a
half-iteration follow each other without a gap. Each cycle the lanes take the
next ``LANES`` samples of the stream, a bundle, which may span two groups,
candidates or pixels. The last bundle of a half-iteration may be short.

Every sample carries its pass index, candidate, view and sample number and its
reference value, so that the ends of two pixels can share the pipe.

The sample pipe
~~~~~~~~~~~~~~~

A sample takes at most 22 cycles from the window coordinate register to the NCC
accumulator, plus the stall cycles that its bundle meets at the fetch stage. The
stages are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - projection
     - 3
   * - reciprocal table and normalize
     - 1
   * - Newton step
     - 3
   * - coordinate multiplies: products, rounded sums, shift and range
     - 3
   * - sample coordinate register, bounds compare and read lists
     - 1
   * - fetch stage: one read a memory a cycle
     - 1
   * - channel address register and memory read
     - 2
   * - footprint select and transport
     - 1
   * - interpolation
     - 2
   * - NCC products
     - 2
   * - accumulate
     - 1
   * - total (2 spare)
     - 20

A bundle reaches the fetch stage 12 cycles after it issues. The read lists and
the number of cycles a bundle stays are worked out one stage ahead of the fetch
stage, from the sample coordinate registers and from what each memory will hold
after the bundles ahead of it, so the stall that holds the upstream stages comes
from a flip-flop.

Out-of-view samples pass the fetch stages without a fetch and reach the
accumulator at the same depth.

The fetch rule
~~~~~~~~~~~~~~

Each of the six source memories can read one word a cycle and holds the last word
it read. The held words are forgotten at the start of every half-iteration. For
a bundle at the fetch stage:

1. For each memory ``m``, the needed list holds, in the order of the bundle's lane
   slots, the words that the bundle's in-tile samples need from ``m``: for a
   sample, the row ``vi`` and ``vi + 1`` words at columns ``ui >> 4`` and
   ``(ui + 1) >> 4`` of its view, in column order. An address already in the
   list, from this or an earlier sample of the bundle, is not listed again.
2. The read list of ``m`` is its needed list without the held word.
3. The bundle stays at the fetch stage for ``k = max(1, longest read list)``
   cycles. Memory ``m`` reads its read list one word a cycle, and then holds
   the last word of it. A memory with an empty read list keeps its held word.

A sample that straddles two words leaves the second one held, so the next
bundle of the same view may read the first word again. That read costs no stall
unless the bundle needs another word from the same memory.

The stages ahead of the fetch stage hold for the ``k - 1`` stall cycles.
Every sample of the bundle leaves the fetch stage with its full footprint.

Throughput
~~~~~~~~~~

The nominal figure is ``21 * ceil(25 / LANES)`` cycles a pixel, 189 at three
lanes. The measured figure ``pixel_cycles`` is ``PERF_CYCLES / 200``:
``PERF_CYCLES`` counts the clk cycles from the cycle in which the first sample of
pass index ``PERF_START`` issues to the cycle in which the first sample of pass
index ``PERF_START + 200`` issues, in the first half-iteration of a run. A
sample issues in the cycle in which its bundle enters the window coordinate
register. With ``PERF_START`` above 249 the window never ends and
``PERF_CYCLES`` stays 0. On the
workload it must be at most 1.2 times the nominal figure. The reference model
counts the bundles and their stall cycles by the fetch rule and predicts
``PERF_CYCLES`` within 2%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - datapath, memories, streams, register file
     - 0.889 ns
     - 10 ns
   * - ``regclk``
     - register port front end
     - 4.0 ns
     - 10 ns

The clocks are asynchronous to each other. ``rst_n`` resets the clk domain and
``reg_rst_n`` the regclk domain. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. The register front end also
keeps a copy of ``rst_n`` on ``regclk``, released through three flip-flops
(Register port). Every other flip-flop has a synchronous reset or none. The
handshake outputs ``tile_tready``, ``res_tvalid`` and ``reg_ack`` are gated by
their domain's synchronizer output, so they fall as soon as the reset is
asserted and no transfer completes on the first edge of a reset. Either reset
acts in full for a pulse of any width.

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine returns to idle, every register takes its reset value, ``res_done``
falls and the stream handshakes stop. The memories keep their contents. A tile
beat or result beat in flight is lost. Every tile beat taken before ``rst_n``
falls is written, except the upper word of a reference beat taken on the last
clk edge before the fall. The DMA and fusion block must start the tile again.
The register front end is not reset. It keeps an access in flight and completes
it as described under the register port.

Reset of the regclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end returns to idle and ``reg_ack`` falls. The engine and its registers
are not affected. An access that the clk side has already sampled is performed
once, and its acknowledge is dropped. The requester is reset by the same
``reg_rst_n`` and must hold ``reg_req`` low while it is asserted. It may raise a
new request as soon as ``reg_rst_n`` rises. The front end takes it at the third
``regclk`` edge after the release at the earliest, once the acknowledge level of
an access that the reset interrupted has fallen.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Register banks that load in few cycles have their clock gated. A bank is a set
of flip-flops that load under one enable. Each gated bank gets a
``clock_gate`` wrapper of its own, whose enable is exactly the bank's load
condition, its synchronous reset included: it adds no condition and leaves none
out, so every flip-flop holds the same value in every cycle as with a free
clock. The flip-flops behind the gate load on every gated edge, so the hold arm
of their enable multiplexers is removed. A register that takes one of several
values (a reset value, or a choice by address) keeps that choice. The test
enable of every gate is ``scan_en``, so every flip-flop is clocked in ``shift``
mode.

The rules for a bank are:

- A bank of fewer than 16 flip-flops keeps its multiplexer and the free clock.
- The enable is formed from registered signals (valid, load, stall, pointers)
  in a few gate levels. A bank whose enable would come from a long path, such
  as a datapath compare, keeps its multiplexer.
- The gate opens on every load condition of the bank. A gate that opened only on
  writes would leave the read-data register unknown on the first read and lose
  ``PERF_CYCLES``.
- The ``regclk`` domain, the synchronizers and the reset synchronizers keep a
  free clock. So do the registers on port paths, which must be clocked within
  30 ps of the mean arrival, and banks that load in most cycles (the sample
  lanes, which advance in 96% of cycles, the fetch stage, the held source words
  and ``RUN_CYCLES``).
- Memory clock gates stay as they are, one per memory wrapper.

The tree builder balances each gate's subtree against the free branches, so a
gate is clocked ahead of its flip-flops by its subtree's delay (two or three
buffer levels). That delay comes off the enable's cycle, and the clock gating
checks at the gate's enable pin time it at SS and FF.

The gated banks are listed below, with the share of clk cycles in which each
loaded in a run of the workload on release 1.0 (run gating-1). A row with
several banks (an array) gives the sum of their flip-flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Banks
     - Flip-flops
     - Load share
     - Enable
   * - ``u_homography_setup``
     - ``slot_h`` entries
     - 81
     - 1,944
     - 0.8%
     - multiplier result for that slot and entry
   * -
     - slot labels
     - 3
     - 69
     - 0.8%
     - ``take`` into that slot
   * -
     - ``build_plane``
     - 1
     - 52
     - 2.4%
     - ``take``
   * - ``u_candidate_select``
     - ``plane_queue`` entries
     - 16
     - 832
     - 0.2%
     - ``cand_take`` at that write pointer
   * -
     - ``pixel_*`` entries
     - 4
     - 296
     - 0.1%
     - ``pixel_push`` at that write pointer
   * -
     - cost stage
     - 1
     - 95
     - 2.4%
     - ``cost_valid``
   * -
     - ``result``
     - 1
     - 65
     - 0.4%
     - last candidate's cost
   * -
     - write-back address and data
     - 1
     - 136
     - 0.4%
     - ``result_valid``
   * -
     - ``held``
     - 1
     - 64
     - 0.2%
     - ``result_valid`` on an even word
   * - ``u_candidate_gen``
     - ``buf_*`` entries, ``delta_*``
     - 17
     - 968
     - 0.2% to 1%
     - capture or perturbation into that entry and plane
   * - ``u_source_fetch``
     - ``read_data``, ``arrive_addr`` per memory
     - 6
     - 816
     - 12.7%
     - that memory's ``m_en``
   * -
     - skid buffer
     - 1
     - 133
     - 4.0%
     - ``c_move`` while the fetch stage is full
   * - ``u_ref_window``
     - ``window`` rows, row and low words
     - 8
     - 617
     - 0.4% to 1.7%
     - window move, row ready, data word
   * - ``u_sample_issue``
     - ``group_*``
     - 1
     - 566
     - 37%
     - ``step``
   * - ``u_ncc_accum``
     - ``acc_*`` per view, ``sum_*``
     - 4
     - 370
     - 7% to 37%
     - hit of that view, last sample of any view
   * - ``u_result_stream``
     - ``fifo_*`` entries
     - 3
     - 195
     - 0.2%
     - write to that entry
   * - ``u_reg_file``
     - view constants
     - 36
     - 864
     - under 0.1%
     - reset, or accepted write to that word
   * -
     - ``SEED``, ``PERTURB``, ``ITER_HALVES``, ``PERF_START``
     - 1
     - 65
     - under 0.1%
     - reset, or accepted write to a configuration register
   * -
     - ``access_*`` capture registers
     - 1
     - 49
     - under 0.1%
     - ``capture`` (every request)
   * -
     - ``rdata_hold``
     - 1
     - 32
     - under 0.1%
     - every read
   * -
     - ``PERF_CYCLES`` and its flags
     - 1
     - 34
     - 42%
     - reset, start, window open, and every cycle while counting

In all, 189 gates serve 8,262 flip-flops. In the configuration bank each
register keeps its choice by address, so a write loads only the register
addressed. The best-cost registers of ``u_candidate_select`` keep their
multiplexer, because their enable is a 12-bit compare of a cost that is chosen
in the same cycle. The tile loader's beat registers keep theirs, because they
sit on the tile stream's port paths and take their load from ``tile_tvalid``.

The register file's banks load under a synchronous reset, which the analysis
run does not turn into gates, so their shares are counted from the same run's
toggles: 40 register writes and a few reads in 129,348 clk cycles, and 54,684
steps of ``PERF_CYCLES``.

The saving is estimated at TT on the workload from two figures of release 1.0's
sign-off power report: 1.37 uW for a flip-flop whose data does not move, which
is its clock pin, and an average of 0.59 uW of clock tree for each flip-flop, of
which 0.40 uW is taken as the leaf net and leaf buffer that a gate stops. The
banks' flip-flops then save 10.7 mW at their clock pins and about 3.1 mW in the
leaves. A gate costs its clock pin (2.2 fF, 1.2 uW) and about 1.2 uW inside, so
the 189 gates take 0.46 mW back. The estimate is 44.07 - 13.3 = 30.8 mW, before
any growth of the tree above the gates. The sign-off power run of the routed
layout (layout-6) gave 30.54 mW, and 30.19 mW after the threshold-voltage ECO.

Register port
-------------

The register port is a four-phase request and acknowledge port on ``regclk``.
The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises
``reg_req`` and holds all four until ``reg_ack`` rises. For a read, ``reg_rdata``
is valid while ``reg_ack`` is high. The requester then lowers ``reg_req``, and the
engine lowers ``reg_ack``; a new request may start once ``reg_ack`` is low.

The front end holds the address, direction and write data in registers without
reset, and passes a request level to the clk domain through a two-flop
synchronizer. The register file in the clk domain performs the access once, holds
the read data, and returns an acknowledge level through a synchronizer. The
front end raises ``reg_ack`` once it sees that level, and lowers it at the first
``regclk`` edge at which ``reg_req`` is low. It takes the next request at the
first edge at which ``reg_req`` is high and the previous acknowledge level has
fallen, so the requester may raise ``reg_req`` as soon as it sees ``reg_ack``
low. The held address, data and read data are qualified by these levels.

The front end learns of a clk reset in two ways. ``rst_n`` clears a copy of the
reset on ``regclk`` at once, and the copy is released through three flip-flops.
The clk side's reset flag is set on the first clk edge of the reset, held until
16 clk cycles after the clk reset ends, and synchronized into the regclk
domain. Because a clk period is shorter than a regclk period, the flag arrives
before the copy is released, so the front end sees the reset from the fall of
``rst_n`` until the flag has fallen. It reacts as follows.

* A request in flight while the clk domain is in reset is withdrawn (the request
  level falls), no acknowledge is taken, and the request is raised again once
  the reset has ended.
* After its own reset, the clk side takes a request only after the stretched flag
  has ended and it has then seen the request level low.

An access acknowledged before ``rst_n`` falls took effect before it. Any other
access in flight is performed once after the clk side leaves reset and is then
acknowledged, so ``reg_ack`` does not rise while ``rst_n`` is low.

Register accesses while the engine runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a configuration register (``ITER_HALVES``, ``SEED``, ``PERTURB``,
``PERF_START`` and the view constants) while ``STATUS.BUSY`` is high is
acknowledged and dropped, and ``STATUS.WRITE_IGNORED`` is set. A start while busy
is dropped in the same way and sets ``STATUS.START_IGNORED``. Reads are
performed at any time and return the value in the clk cycle in which the access
is performed. Both flags clear when the next run starts.

Scan and test
-------------

All flip-flops except the synchronizer stages are scan flip-flops in eight
chains of one clock each (seven on ``clk`` whose lengths differ by one flip-flop
at most, one on ``regclk``), between ``scan_in[i]`` and ``scan_out[i]``. The
chains are stitched after placement by clock gate and location, and ordered
again once the clock tree is built, before hold repair. The flip-flops of one
leaf of the tree are then neighbours, the leaves behind one clock gate follow
each other, and the gates' banks and the free leaves are visited in bands of 20
rows by their centres, so that a chain still follows the placement. In the RTL the scan
outputs are tied low, so that the port list never changes. In ``shift`` mode
``scan_en`` is 1, both clocks run at 100 MHz, the clock gates are enabled through
their test enable, and both resets are held inactive.

Workload
--------

The workload is one tile of a nadir drone flight: overlapping consecutive
frames, small yaw and scale near 1. It is generated by ``tests/cases/generate.py``
with fixed seeds, and the same tile serves the throughput figure and the power
estimate.

The ground is a synthetic texture with gentle relief. Its inverse depth is
``1 + 0.03 sin(2 pi (0.8x + 0.6y)/75 + 0.7) + 0.02 sin(2 pi (-0.5x + 0.87y)/50 + 2.1)``
at reference pixel ``(x, y)``. Each source camera has a focal length of 1000
pixels, is turned by its yaw about the optical axis, and moves along the flight
line by its baseline (pixels of disparity at inverse depth 1). A scale other
than 1 is a change of altitude, which gives ``t`` a third component. The
source tiles are rendered from the same texture through the true homographies,
with a gain and an offset for each view, so that the matches are real and NCC,
not the raw difference, finds them.

.. list-table::
   :header-rows: 1

   * - View
     - Yaw
     - Scale
     - Baseline (u, v)
     - Gain, offset
   * - 0
     - +3 degrees
     - 1.00
     - (12, 0)
     - 1.00, 0
   * - 1
     - -2 degrees
     - 1.02
     - (-10, 0)
     - 1.04, +3
   * - 2
     - +1 degree
     - 0.98
     - (0, 8)
     - 0.97, -2

Reference pixel (0, 0) at inverse depth 1 lands at source pixel (47, 15) in every
view, so the whole reference tile projects inside the source tiles at the true
depth. The starting hypotheses are fronto-parallel (``a = b = 0``) with inverse
depth drawn uniformly from 0.8 to 1.2. The registers are ``ITER_HALVES`` 1,
``SEED`` 0x1D2C3B4A, ``PERTURB`` at its reset value and ``PERF_START`` 100.

Derived sizes and margins
-------------------------

Lanes
~~~~~

``LANES`` is 2. Synthesis of the complete engine gave 90,661 cells at three lanes
and 75,588 at two, and a trial layout at three lanes reached 105,067 cells after
the clock tree and hold repair. Both lane counts lie above the planned 50,000
placed cells, and two lanes come nearest. The nominal figure is then 273 cycles a
pixel, and the limit on the workload 327.6.

Cells by unit
~~~~~~~~~~~~~

The requirements estimate 50,000 placed cells. The lane count moves the size
most, and two lanes, the fewest allowed, give 62,284 synthesized cells and
73,393 placed cells without fill and taps (layout-6, release 1.1). Release 1.0,
before register clock gating, had 74,971 and 82,039: the gated banks lost their
hold multiplexers, which frees 1,151 um2 of the synthesized logic (10,789 to
9,637 um2) and 1,044 um2 of the units' routed area. The outline is unchanged,
so utilization fell from 56.4% to 54%.

The table shows what each cell serves. ``scripts/unit_cells.py`` gives
registers, memories and clock gates to their unit by instance path. Gates lose
their unit in flat synthesis, so each is given to the units whose registers,
memories or outputs its fan-out reaches, shared equally where it reaches
several, so the totals differ from whole counts by rounding. The memories' own
area (11,938 um2) is left out.

.. list-table:: Cells by unit, synthesized netlist and routed layout-6
   :header-rows: 1

   * - Unit
     - Cells, synthesis
     - Flip-flops
     - Area, synthesis (um2)
     - Cells, routed
     - Area, routed (um2)
   * - ``u_tile_loader``
     - 416
     - 166
     - 74.2
     - 408
     - 86.4
   * - ``u_ref_window``
     - 1,253
     - 622
     - 231.7
     - 1,253
     - 277.3
   * - ``u_candidate_gen``
     - 2,485
     - 1,050
     - 463.5
     - 2,473
     - 539.4
   * - ``u_homography_setup``
     - 6,762
     - 2,531
     - 1,234.5
     - 6,736
     - 1,426.4
   * - ``u_sample_issue``
     - 2,506
     - 662
     - 398.2
     - 2,490
     - 444.7
   * - ``u_source_fetch``
     - 7,838
     - 2,567
     - 1,382.4
     - 7,819
     - 1,569.1
   * - sample lane 0
     - 12,771
     - 1,500
     - 1,691.1
     - 12,683
     - 1,799.2
   * - sample lane 1
     - 12,836
     - 1,501
     - 1,691.9
     - 12,747
     - 1,798.7
   * - ``u_ncc_accum``
     - 2,967
     - 553
     - 403.2
     - 2,964
     - 442.8
   * - ``u_ncc_score``
     - 4,967
     - 728
     - 688.8
     - 4,941
     - 744.3
   * - ``u_candidate_select``
     - 3,209
     - 1,578
     - 659.1
     - 3,205
     - 774.8
   * - ``u_result_stream``
     - 700
     - 282
     - 129.5
     - 699
     - 150.5
   * - ``u_reg_file``
     - 2,316
     - 1,091
     - 457.8
     - 2,316
     - 534.2
   * - ``u_reg_port``
     - 292
     - 89
     - 41.8
     - 289
     - 47.9
   * - ``u_sequencer``
     - 94
     - 17
     - 12.5
     - 93
     - 13.8
   * - reset synchronizers
     - 6
     - 4
     - 1.6
     - 9
     - 1.7
   * - source memories, logic at the pins
     - 180
     - 0
     - 12.7
     - 127
     - 15.3
   * - hypothesis memories, logic at the pins
     - 524
     - 0
     - 48.4
     - 512
     - 48.7
   * - reference memory, logic at the pins
     - 96
     - 0
     - 9.7
     - 87
     - 10.5
   * - output ports, logic at the pins
     - 77
     - 0
     - 4.8
     - 68
     - 3.1
   * - total
     - 62,295
     - 14,941
     - 9,637.4
     - 61,919
     - 10,728.8

The routed counts of the units are lower where repair merged or removed gates,
and their areas higher where it sized gates up. The layout adds these cells:

.. list-table:: Cells added by the layout, layout-6
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - timing repair buffers
     - 4,165
     - 320.1
   * - slew and load repair
     - 51
     - 4.9
   * - hold buffers and delay cells
     - 6,053
     - 398.9
   * - clock tree buffers
     - 902
     - 203.4
   * - port buffers
     - 303
     - 24.4
   * - taps and row ends (not counted as placed cells)
     - 7,278
     - 212.2

Outline
~~~~~~~

The core is sized at 56% utilization of the placed design with scan flip-flops,
after placement repair and before the clock tree, memories and taps included.
Releases 1.0 and 1.1 keep the outline derived for the RTL as first frozen, 259.20
by 172.80 um (44,790 um2), and that outline stays the ceiling of the die area.
The register clock gates of release 1.1 took logic area out, so release 1.2
derives its outline from release 1.1's area at the rule's stage (layout run
layout-6, after placement repair).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - nine memories: 8 x 16.72 x 84.00 + 16.72 x 42.00
     - 11,938.1
   * - standard cells after placement repair, with scan and port buffers
     - 11,076.3
   * - taps and row ends
     - 212.2
   * - total / 0.56
     - 41,476

With 0.27 um rows, 1.62 um margins at the sides and 1.08 um at the bottom and top,
a 3:2 die of n rows has a core of 0.405 n by 0.27 n um. The width is a whole number
of 0.054 um sites only for an even n. The least even n that gives 41,476 um2 is
616, so the core is 249.48 by 166.32 um (41,494 um2) and the die 252.72 by 168.48
um (42,578 um2), 4.9% under release 1.1. The die of release 1.2 is never grown.
The clock tree and hold repair add about one point, so the routed design sits
near 57%.

Memory row
~~~~~~~~~~

The memories are 84 um tall (42 um for ``u_ref``), so the 166.3 um core holds one
row of them along the south edge, with about 82 um of logic above. Their pins lie on
one long side, on M4, with the read data in the lowest 37 um. The two memories of a
pair face each other across a 12 um channel (MY on the left, R0 on the right), which
holds the pair's address, data and hold-repair cells; ``u_ref`` faces east into an
8 um channel. The 150.5 um of memories and 56 um of channels leave three gaps of
14.33 um between the backs of the pairs, of which 2 um on each back is kept free of
cells.

Pipe and margins
~~~~~~~~~~~~~~~~

The sample pipe uses 20 of its 22 cycles. Hold on the memory inputs needs about
50 ps at every corner. The memory clock gates hang one level above the register
tree's leaves, so each memory is clocked with the registers that drive it. Hold
repair keeps a margin of 25 ps on the memory inputs and 15 ps elsewhere, 5 ps
over the routed margin, which leaves room for the threshold swaps of the leakage
recovery. A shift path between two leaves pays in its hold check for the
early and late spread of the clock path that its flip-flops do not share, about
11 ps between two gates and 16 ps between a gated and a free leaf, against 0.2 ps
on one leaf. Chains stitched by placement alone ran across gates, and layout-6
had 6,053 hold buffers and delay cells, 4,633 of them on shift paths. With the
chains ordered by leaf, layout-7 has 1,660, 396 of them on shift paths.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The mix counts placed standard cells that carry logic, by the flavour that their
cell name gives (``_R``, ``_L``, ``_SL``). Taps, row ends, fill and decap cells are
left out, and so are the memories. SLVT must be at most 35% of that count and
RVT at least 30%. ``scripts/vt_mix.tcl`` gives the count with and without the
physical cells, from the DEF.

The routed layout of release 1.1 (layout-6) already meets both limits with RVT
70.4% and SLVT 7.6% of its 73,385 logic cells. The leakage-recovery ECO swaps
every cell that its slack allows toward RVT and keeps the clock tree's cells,
the register clock gates among them. After it (run vt-2) the mix is RVT 82.1%,
LVT 16.5% and SLVT 1.4%, and leakage at TT on the workload is 1.199 mW, of which
0.039 mW is in the standard cells (0.088 mW before) and 1.160 mW in the
memories. Release 1.0 (runs layout-4 and vt-1) went from RVT 72.9% and SLVT
6.9% to RVT 84.5% and SLVT 1.0%, and to 1.193 mW.

Speed grades
------------

The block has two speed grades built from the same RTL, testbench, outline,
memory row, pins and power grid. The base grade ``mvs_engine`` runs ``clk`` at
889 ps. The fast grade ``mvs_engine_fast`` runs it at 800 ps (1.25 GHz) at SS,
0.63 V and 100 C. Every other clock and port figure is the same in both.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Fast grade
   * - ``clk`` period, mode ``func``
     - 889 ps
     - 800 ps
   * - setup / hold uncertainty of ``clk``
     - 27 / 8 ps
     - 27 / 8 ps
   * - ``regclk`` period, uncertainty
     - 4 ns, 120 / 8 ps
     - 4 ns, 120 / 8 ps
   * - mode ``shift``, both clocks
     - 10 ns
     - 10 ns
   * - crossing and reset bounds, both modes
     - 889 ps
     - 800 ps
   * - tile stream, result stream and done flag, register port
     - 360 ps, 445 ps, 1.8 ns
     - 360 ps, 445 ps, 1.8 ns
   * - scan ports, mode ``func``
     - 30% of the period
     - 30% of the period
   * - power at TT on the workload (goal)
     - 35.0 mW
     - 38.9 mW
   * - time per pixel on the workload (273.42 cycles)
     - 243.1 ns
     - 218.7 ns

The constraints take the ``clk`` period from ``CLK_PERIOD_PS``, which the build
sets for the grade (``make GRADE=mvs_engine_fast``) and each sign-off
configuration sets per mode. The bounds on the crossings and resets are one
functional ``clk`` period in both modes, because the limit on the longest
``set_max_delay`` holds in every mode. The port budgets stay absolute, since
the delay to the neighbouring blocks does not shrink with the clock. Inside
the block, a tile input then leaves 413 ps and ``res_tready`` 328 ps, less the
derates. The power goal keeps the energy per cycle of the base grade (35.0 mW
x 889 / 800), and the workload of the fast grade runs at 800 ps.

Closure of the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 800 ps, the routed layout of the base grade misses setup by 58.5 ps
at 768 endpoints, all on register paths in the sample lanes, the NCC score,
the homography setup and the ``res_tready`` inputs (run fast-1). The paths
hold 18 to 23 levels of logic and 4 to 9 ps of wire. Threshold voltage alone
does not close them on that layout: with every logic cell on SLVT, 44
endpoints still fail at up to -21.5 ps. The fast grade is therefore
synthesized at 800 ps with the same three Vt libraries and laid out by the
same flow, whose repairs size and swap cells against the shorter period.

The outline rule holds at 56% within one point after placement repair, which
leaves at most about 446 um2 of standard-cell area over the base grade's
23,205 um2 at that stage. The fast grade uses 153 um2 of it (56.29%). SLVT
must stay at or under 35% of the logic cells at every stage, since the
leakage-recovery ECO only swaps toward RVT. The fast grade reaches 16.1% at
the routed layout and 3.6% after the ECO.

The clock tree is built as in the base grade. On layout-7 the 41.4 ps of skew
among the ``clk`` flip-flops at SS came from a late tail under the read data
gates of the source fetch, whose long clock nets in the channels between the
memories are detoured by the router, and from a shallower tree whose free
branches of different depth arrive up to 4.7 ps apart (run skew-1). On the
fast grade's own placement the skew is 24.2 ps (274.7 to 298.9 ps). A tree
whose nets were bounded to 60 um removed the detoured tail but grew two levels
deeper, and gave 23.5 ps for 20 ps more insertion, 11 ps less setup slack and
441 more hold cells, so it was not taken.

Hold repair at FF meets faster paths in the fast grade. Its routed layout has
2,116 hold buffers and delay cells against 1,660 in layout-7: 1,091 on
functional register paths, 524 at the memory inputs and 501 on shift paths.

The static drop on the same grid rises with the current. The share of the 2%
limit that each grade leaves to the processor's grid is given in the
integration notes.

Late functional change (release 1.4)
------------------------------------

Release 1.4 adds the read-only register ``CHANGED`` (0x0024) to both speed
grades. Firmware reads it to judge how far a tile has converged and to choose
``ITER_HALVES`` for the next tile. The change is made as an ECO on the
leakage-recovered layouts of release 1.3, so that their placement, clock tree
and routing are kept. The interface description gives the register.

Function
~~~~~~~~

A pixel's winning candidate is the one with the lowest cost, ties going to the
lower index. ``CHANGED`` counts the pixels of a half-iteration whose winner is
not candidate 0, the pixel's own hypothesis. Because a plane's cost depends
only on the plane, this is the number of pixels whose plane changed, 0 to 450.
The count is loaded in the ``clk`` cycle in which ``STATUS.HALVES_DONE`` counts
the half-iteration, and clears when a run starts and on ``rst_n``. The result
stream, its order, every cycle count and every other register read are those
of release 1.3.

Logic
~~~~~

The select unit keeps only the running best plane and cost, so no existing
net says which candidate won. After candidate 0 the best cost changes only on
a strict decrease, so the winner is not candidate 0 exactly when the pixel's
final cost differs from candidate 0's cost. The patch reads only flip-flop
outputs of the released design, because registers keep their names through
synthesis and layout while combinational nets need not, and one patch then
serves both grades.

``first_load`` is registered from ``cost_index_q == 0`` and is set from the
cycle after candidate 0 enters the selection stage until the cycle in which
candidate 1 is decided. While it is set, the 12-bit ``first_cost`` takes
``best_cost`` through a multiplexer, so that it holds candidate 0's cost for
the rest of the pixel and no clock gate is added. At two lanes a candidate
takes about 38 cycles, so the next pixel's candidate 0 reaches the selection
stage long after ``result_valid``, and ``first_cost`` is still intact when it
is compared. ``pixel_changed`` is registered from ``result_valid`` and the
inequality of ``result[11:0]`` with ``first_cost``. The 9-bit
``changed_count`` counts these pulses from ``pass_start``, and the 9-bit
``changed_last`` takes the count when ``HALVES_DONE`` counts. That is 32
flip-flops on the free ``clk``, with enables in logic.

``start_accepted`` is combinational in the register file, so ``changed_last``
clears from the registered ``run_start``, one cycle after ``HALVES_DONE``
clears. No read of ``CHANGED`` can fall in that cycle, because the start is
itself a register write whose four-phase handshake must finish before the next
access begins.

The last pixel's ``result_valid`` comes in cycle L and its pulse in L+1, which
the count takes at the end of L+1. ``pass_done`` is high in L+2, and
``HALVES_DONE`` and ``changed_last`` load at the end of it. The count is
therefore complete one cycle before it is taken, and no stage may be added on
that path.

Implementation
~~~~~~~~~~~~~~

The RTL, model, testbench, cases, constraints and layout flow of release 1.3
are kept, so that both grades' released layouts rebuild byte for byte. The
change is a set of patches in ``eco/`` for the RTL, the model, the testbench
and the cases' expected data. ``make eco-source`` applies them to a copy in the
grade's build folder, and each grade's ECO design file names its own copy. The
patched testbench takes its case folder from a plusarg for that reason.

The patched RTL is synthesized at each grade's period and compared cell for
cell with the grade's original netlist outside the changed units. The
reference for equivalence is the original synthesized netlist with the
patch's cones spliced in, since a fresh synthesis can map unchanged logic
differently. Each copied cone starts at flip-flops, ports and macro pins of
the original netlist, and the splice stops with an error where a copied gate
more than two levels above them also serves logic of release 1.3. The
spliced netlist is proved equal to the patched RTL by the partitioned proof,
which pairs registers by the original netlist's register record. A register
that synthesis removed because nothing reads it is taken as removed on the
other side too, and the proof fails if anything does read it.

The layout ECO runs on each grade's ``10_vt`` database and writes ``11_eco``.
The new cells start as RVT and go into gaps near the pins they connect to, with
fillers taken out where needed. No start cell moves. Each new flip-flop takes
``clk`` from the nearest ungated leaf buffer of the tree, at most two on a leaf
and none on a leaf that would then drive more flip-flops than the largest free
leaf, so that the clock slew stays under its limit. The flip-flops join the
seven ``clk`` chains, four or five a chain, each where its chain passes
closest, and the lengths stay within one of each other. After the incremental
route the layout is extracted again, every endpoint is timed at SS and FF, and
every path under its margin is repaired, not only the changed nets, since the
added clock load and the router's moves reach unchanged paths too.

The first form of the patch, with 20 flip-flops, mapped to 161 cells in the
base grade and 158 in the fast grade (run eco-1): 115 to 118 gates of the
count, the held value and the flags, 5 of address decode and 18 of read data.
The revised form adds 12 flip-flops of held cost with their multiplexers, a
12-bit inequality and the load flag, about 45 cells at that mapping, which
gives about 205 cells. The splice of the revised patch (run eco-2) gives 174
cells in the base grade and 172 in the fast grade, since the first form's
cost compare is gone. The repair allowance is two cells for each new
flip-flop, 64 in all, so the ECO adds at most 240 cells, fill aside, in either
grade. Its timing repair may also swap or resize at most 200 start cells, 0.3%
of the logic, against the 32 Vt swaps of eco-1's base grade.

Register port repair (release 1.5)
----------------------------------

Release 1.5 repairs the register front end of release 1.4 in both speed grades,
as described under Register port. Two cases left the port waiting forever: a
request raised in the ``regclk`` cycle in which ``reg_ack`` falls, and a request
raised at once after a ``reg_rst_n`` pulse with no ``regclk`` edge inside. In a
third, a write that a clk reset erased could be acknowledged while ``rst_n`` was
low. The change is one more RTL patch in ``eco/``, applied after the patch of
release 1.4, and the same ECO on each grade's ``10_vt`` database now makes both
changes at once.

Logic
~~~~~

The wait state is gone. The acknowledge state returns to idle at the first
edge with ``reg_req`` low, and either reset of the front end leaves it in idle.
In idle a request is taken only when the synchronized acknowledge level is low,
so a level that is still high from the last access, or from one that a
``reg_rst_n`` pulse interrupted, cannot answer the next request. The clk side
lowers its level within four clk cycles of the request level falling, less
than one ``regclk`` period.

``rst_n`` clears the three flip-flops of ``clk_rst_stage`` asynchronously. They
shift in 1 on each ``regclk`` edge, and the front end treats the clk domain as
in reset while the last stage is low or the synchronized reset flag is high.
The clk side sets its flag on the first clk edge of a reset, at most one clk
period after ``rst_n`` falls. At most one ``regclk`` edge can fall in that
time, so the flag has passed its two-flop synchronizer before the third stage
rises, for a pulse of any width. Two stages leave a gap of one ``regclk`` edge,
in which an acknowledge level from before the reset can still be taken. The
copy is held inactive in shift, as the domains' own resets are.

The two state codes of the released netlist are kept (idle 1, request 2,
acknowledge 3), so that the idle decode, and with it the load enable of the
held address and data, is unchanged. The new cones are those of the state,
``req_level``, ``reg_ack`` and the 32 bits of ``reg_rdata``, whose load enable
now includes the copy.

Implementation
~~~~~~~~~~~~~~

The three stages are asynchronous-clear flip-flops without scan, like the
other synchronizer stages, on free leaves of the ``regclk`` tree. The ECO stage
gives each new register the nearest ungated leaf of its own clock's tree, under
the same bound as for ``clk`` (at most two new registers a leaf, and none on a
leaf that would then drive more than the largest free leaf of either tree). The
``regclk`` leaves are driven by BUFx12f buffers and hold at most 23 sinks, so the
bound of 24 from the ``clk`` tree holds their slew too.

The patched synthesis names some 1,392 flip-flops of units that the patch does
not touch after another inferred cell kind than the released run
(``$_DFF_P_`` in place of ``$_SDFF_PP0_``). ``scripts/eco_names.py`` gives them
their released names from the two register records before the compare, so
that the splice and the proof pair them.

The splice (run eco-3) copies 36 changed points of ``u_reg_port`` and the
three new flip-flops, which adds 129 cells in the base grade and 134 in the
fast grade to the 174 and 172 of release 1.4, 303 and 306 in all. The front
end's old multiplexers of read data and state, 84 and 85 cells, lose their
loads and are removed, and the layout removes two more buffers between them.
With the repair allowance of two cells for each of the 35 new flip-flops, the
ECO adds at most 380 cells, fill aside, in either grade, and may swap or resize
at most 200 start cells as before.
