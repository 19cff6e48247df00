Partition outlines from the first synthesis
===========================================

The first floorplans used the planned partition height of 655 rows (176.85 um) and a bank 77 um
wide. With the synthesized bank (9,384 cells, 2,464 registers, 1,620 um2 of cells after the scan
swap) the bank reached only 45.1% of its core, and the floorplan check failed on utilization
(target 52%). The top floorplan then stopped because the channels between partitions came out at
15.96 um, over the 12 um limit, once the die was held at 2:1.

Cause: the plan sized every partition from a planning estimate of 22,000 cells a bank. The outline
script now takes the placed cell area of the scan netlist, adds 15% for clock tree, hold and repair
cells and derives the core width for the utilization target. The row count follows from a 2:1 die
with the strips and channels of the specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition height
     - 655 rows, 176.85 um
     - 632 rows, 170.64 um
   * - Bank width
     - 77.0 um
     - 69.5 um
   * - Search-and-reorder width
     - 32 um (plan)
     - 55.7 um
   * - Bank utilization after routing (estimate)
     - 45.1%
     - 52.0%
   * - Channel width
     - 15.96 um
     - 9.56 to 9.99 um
   * - Die
     - 
     - 389.472 x 194.736 um

The search-and-reorder partition is wider than planned because its 6,110 flops (two boundary sets,
key buffers and landing slots) take about 60% of its cell area.

A second fault of the same run: the bank's VDD and VSS rails touched the east and west die edges and
became pins on M1 and M2. The core is now inset by 0.216 um on both sides, and only the M5 straps are
supply pins.
