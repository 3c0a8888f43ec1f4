First synthesis
===============

The first synthesis of the full RTL (three lanes, all seven macros) set the lane count and the
cell budget. It ran at the slow corner with the functional constraints, register names and
polarity kept, and unit borders kept so that cells could be counted per unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Planned cells
   * - Dispatcher
     - 2,374
     - 45,788
     - 1,500
   * - Lane 0, 1, 2
     - 5,112, 5,083, 5,103
     - 83,884, 83,817, 83,802
     - 6,000 each
   * - Merge
     - 1,484
     - 30,427
     - 1,500
   * - Statistics
     - 6,311
     - 104,168
     - 6,000
   * - Register bank, resets and glue
     - 372
     - 6,136
     - 1,500
   * - Total
     - 25,839
     - 438,021
     - 28,500

The total with three lanes is 25,839 cells and 5,046 registers, nearer 30,000 than two lanes
could come, so ``LANES`` stays at 3. Scan replacement adds no cells and raises the cell area
to 511,407 um2.

The synthesis report with wire load by fan-out and no repair shows -1.13 ns, in the statistics
count divider. The synthesis layout estimate, which counts wires, the clock tree and port
buffers, meets the period, and zero-wire timing leaves 1.44 ns on the SRAM read paths and
3.9 to 4.2 ns on the accumulate loops. No RTL change was made for timing.

Unchecked here: placement, routing and any corner but the slow one.
