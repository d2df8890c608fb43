First synthesis of both levels
==============================

The first synthesis of the partition at ``BANKS`` = 3 gave 41,619 cells, far
above the 25,000 of the plan, and the top, without its partitions, 6,615 cells
against 10,000. Both met 833.333 ps by the synthesis estimate of the layout, at the slow
corner with RVT and LVT cells only::

  ec_pair    41,619 cells, 7,061 registers, 10370.0 um2 with SRAMs, slack +9 ps (estimate)
  gacrux_ec  6,615 cells, 2,182 registers, 1027.4 um2, slack +1 ps (estimate)

The three SRAMs take 4,668 um2 of the partition area, and its cells take
5,702 um2, about twice the 2,750 um2 that the plan assumed. Registers are
kept as written, so constant and equal ones stay. A later RTL (commit
599defa) gave 40,367 cells and 6,476 registers.

Effect on the floorplan
-----------------------

The outline is sized from the netlist at 54%, with each flop counted at the
size of its scan equivalent, and it grew with the cell count. The height stays set
by the SRAM column.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - RTL 599defa
   * - partition cells, with scan flops
     - 2,750 um2
     - 5,941 um2
   * - partition core
     - 96.390 x 142.56 um
     - 137.862 x 142.56 um
   * - partition outline
     - 98.550 x 144.72 um
     - 140.022 x 144.72 um
   * - top die
     - 454.2 x 325.44 um
     - 620.19 x 325.08 um
   * - bumps, 50 um pitch
     - 9 x 6
     - 12 x 6

The top-level cells, 1,187 um2 with scan flops, take 3.4% of the 34,478 um2
of spine and channels and fit the 12 um channels with room to spare.

Not checked here
----------------

The power grid, IR and bump figures of the plan rest on the smaller die and must be
derived again. Whether ``BANKS`` = 3 stays the chosen count is left to the
bank-count decision, since the cell count is well past 25,000.
