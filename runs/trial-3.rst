trial-3: trial layout at three lanes
====================================

The three-lane netlist was taken through the layout flow on a first outline of
265.68 by 177.12 um, sized at 56% from the 85,824-cell netlist, to count the cells
after the clock tree and hold repair before the lane count was fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
   * - synthesis
     - 85,824
     - 
   * - stitched scan chains
     - 92,204
     - 57.4%
   * - clock tree and hold repair (about 9,700 hold buffers)
     - 105,067
     - 60%

The routed layout had no router violations and 33 gcell tracks over the adjusted
capacity, none over the raw one. On an earlier version of the constraints the
extracted hold missed by 27 ps at the write data of ``u_src_v1_odd`` and 11 ps on
a regclk shift path.

Both lane counts synthesize above the planned 50,000 placed cells (90,661 cells
at three lanes and 75,588 at two), so ``LANES`` was set to 2, which comes
nearest. The model predicts 273.4 cycles a pixel at two lanes against a nominal
273, well inside the limit of 327.6.
