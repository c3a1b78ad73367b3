Integration notes
=================

The engine is delivered as a hard macro, ``mvs_engine``, for eight placements in
the vision processor. This page lists what the processor level must provide and
what it can rely on. Ports and registers are given in the interface description,
and behaviour in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make layout`` (``9_final.gds``)
   * - netlist with scan
     - ``make layout`` (``9_final.v``)
   * - DEF
     - ``make layout`` (``9_final.def``)
   * - SDC by mode
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - LEF abstract, Liberty at SS, TT and FF, SPEF
     - not built yet

The timing views are to be written one corner a session, from constraints
without the port driving cells, because the abstract would otherwise count the
driver into every arc.

Clocks and resets
-----------------

``clk`` (889 ps) and ``regclk`` (4 ns) are asynchronous to each other. Port budgets
count from the mean clock arrival at the engine's registers, which the Liberty
view reports as the clock pin's latency. The two resets are asserted
asynchronously and may be released at any time; each is synchronized inside the
engine. The firmware rule for a write acknowledged just after a clk reset is given
in the specification under Register port.

Pins
----

The tile stream enters on the west edge, the result stream leaves on the east
edge, and the register port, clocks, resets and scan pins are on the north edge.
Signals use M1 to M7. The M8 and M9 straps stand for the processor's grid over
the block, and the supply pins are on M9.

Power
-----

The processor's grid feeds the block through its M9 straps at the bump sites, a
50 um staggered array for each rail. The static drop inside the block is held to
2% of the supply, and the processor must keep its own share of the drop within
what is left of its budget, because the drops of the two levels add.

Test
----

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz, both resets are held
inactive inside the engine, and every clock gate is enabled through its test
input. Chains 0 to 6 are on ``clk`` and chain 7 on ``regclk``. Because the scan
flip-flops of the library have only an inverted output, each chain inverts at
every stage; the chain lengths and polarities are written by the layout flow.
