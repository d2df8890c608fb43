Bank count
==========

The partition was planned at 25,000 cells with ``BANKS`` = 3, and its first
synthesis at that count gave 41,619 cells. To choose the count, the partition
was synthesized at 2, 3 and 4 banks with the synthesis script and settings
of the flow (slow corner, RVT and LVT, registers kept), on the RTL of commit
aee70be with ``BANKS`` set as a parameter override::

  BANKS=2  27,631 cells, 4,506 registers, 6768.7 um2 with SRAMs, slack +3 ps (estimate)
  BANKS=3  41,011 cells, 6,546 registers, 10068.9 um2 with SRAMs, slack +9 ps (estimate)
  BANKS=4  52,476 cells, 8,587 registers, 13206.3 um2 with SRAMs, slack +22 ps (estimate)

.. list-table:: Partition size by bank count, against 25,000 cells
   :header-rows: 1

   * - ``BANKS``
     - taps
     - cells
     - registers
     - cell area, um2
     - SRAM column, um
     - source
   * - 2
     - 160
     - 27,631
     - 4,506
     - 3,656.5
     - 93.6
     - trial synthesis, RTL aee70be
   * - 3
     - 240
     - 41,011
     - 6,546
     - 5,400.6
     - 140.4
     - trial synthesis, RTL aee70be
   * - 3
     - 240
     - 41,619
     - 7,061
     - 5,701.7
     - 140.4
     - first synthesis of the flow, recorded in First synthesis of both levels
   * - 4
     - 320
     - 52,476
     - 8,587
     - 6,981.9
     - 187.2
     - trial synthesis, RTL aee70be

The cell area leaves out the SRAMs (1,556.1 um2 each). Two banks come
nearest to 25,000 cells, 10.5% above it, so the build uses ``BANKS`` = 2.
The echo history then holds 64 taps and the NEXT history 96, and each
partition has two SRAMs, 16 in all.

First synthesis at two banks
----------------------------

Commit 3b5e96f made two banks the RTL default. Synthesis of the partition in the
flow gave the same figures as the trial run. The top-level logic is
about the same size as at three banks (6,615 cells)::

  ec_pair    27,631 cells, 4,506 registers, 6768.7 um2 with SRAMs, slack +3 ps (estimate)
  gacrux_ec  6,596 cells, 2,172 registers, 1021.7 um2, slack +1 ps (estimate)

Outline and die
---------------

The partition core is as tall as the two SRAMs and their halo, 2 x 46.8 +
2 x 1.08 = 95.76 um, rounded up to 355 rows. Its width gives 54% for the
cells, counted with each flop at the size of its scan equivalent (4,062.4 um2), and the
SRAMs (3,112.2 um2)::

  cells 4062.4 um2 with scan flops, macros 3112.2 um2 in 2 blocks
  core 138.618 x 95.850 um, die 140.778 x 98.010 um

The top places the eight outlines in two rows of four with 12 um channels
and spine::

  die 622.944 x 231.660 um, spine centre at y 115.830 um
  top cells 1180.0 um2 in 29766.4 um2 of spine and channels, 4.0%

.. list-table::
   :header-rows: 1

   * - item
     - ``BANKS`` = 3, RTL 599defa
     - ``BANKS`` = 2, RTL 3b5e96f
   * - partition cells, with scan flops
     - 5,941 um2
     - 4,062 um2
   * - partition core
     - 137.862 x 142.56 um
     - 138.618 x 95.850 um
   * - partition outline
     - 140.022 x 144.72 um
     - 140.778 x 98.010 um
   * - top die
     - 620.19 x 325.08 um
     - 622.944 x 231.660 um
   * - bumps, 50 um pitch
     - 12 x 6
     - 12 x 5

The partition is now wider than tall, and the pin edge that faces the spine
is its long side. The grid, IR and bump figures of the plan rest on the earlier
die and must be derived again from these outlines.
