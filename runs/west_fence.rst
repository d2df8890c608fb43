West port registers in a fence
==============================

Run 10 placed both levels on the RTL of commit 2943655 with the centred M9
bands of the bump fix (see Bump feed points of the top) and, at the top, a
fence for the west port registers. The partition was placed again from its
grid stage and came out byte for byte the same (database, LEF and timing
views), at -10.3 ps after global placement and 28.3 ps after detailed
placement.

Cause
-----

In run 9 the top missed by 56.1 ps at global placement on
``u_west.g_pair[7].out[1]`` to ``ec_sample[99]``. The timing-driven placer
left the output registers between their pins and the spine registers, and in
run 8 it did the same to the input registers of port 1. On the new bands the
same flow missed by 138.0 ps on the output registers, so this stage swings by
about 80 ps from small changes.

Fix
---

The registers that take or drive the west pins are found from the fan-out of
the west inputs and the fan-in of the west outputs, 298 in all (112 output
registers, 2 ``ec_valid``, 176 input registers, 4 valid registers and the 4
clock gates that the valid pins enable). They are held in an exclusive region
from the west edge to the halo of column 0, 10.88 um wide and the full die
height.

With the fence alone, two spine registers (``u_west.g_pair[6].afe[5]`` and
``u_west.g_pair[4].afe[9]``) were drawn to the fence, about 300 um from their
partitions, and the top missed by 267.6 ps on the first of them. The 323
registers at the far end of the fenced paths are therefore held over the spine
beside the partition that they serve, in inclusive regions, during global
placement only. Kept through detailed placement, those regions made
legalizing move cells by up to 115 um (56 um once released), and a
``scan_out`` path missed by 149.9 ps.

All 288 ``afe``, ``err`` and ``ec`` registers of the spine ended within one
channel width of their partitions, at both stages. After detailed placement in
run 9, 184 of them lay elsewhere, for example the ``ec`` registers of pair 5
over column 2.

Results
-------

The worst paths after global placement are now the input registers of port 1
into the spine registers of columns 2 and 3, about 470 um in one cycle::

  -135.73  u_west.g_port[1].err[15]  -> u_west.g_pair[5].err[5]
  -133.00  u_west.g_port[1].afe[26]  -> u_west.g_pair[6].afe[2]
   -82.16  u_west.g_port[1].err[37]  -> u_west.g_pair[7].err[7]

After detailed placement the worst paths are ``scan_out`` paths from the
partitions::

   13.17  u_pair0  -> scan_out[2]
   21.12  u_pair7  -> scan_out[29]

.. list-table:: Worst setup slack of the top, ps
   :header-rows: 1

   * - run
     - global placement
     - detailed placement
     - cells after detailed placement
   * - 9
     - -56.1
     - 42.9
     - 9,887
   * - 10, no fence
     - -138.0
     - 41.7
     - 9,935
   * - 10, fence alone
     - -267.6
     - 24.3
     - 9,989
   * - 10, fence and spine registers held
     - -135.7
     - 13.2
     - 11,232

.. list-table:: Worst slack by kind of path at global placement, ps, read again from the database
   :header-rows: 1

   * - paths
     - no fence
     - fence
   * - output registers to ``ec_sample``
     - -106.9
     - 49.9
   * - ``afe_sample`` and ``err_sample`` to input registers
     - 5.4
     - 218.5
   * - input registers to spine registers
     - 184.2
     - -119.0
   * - spine registers to partitions
     - -94.9
     - 496.8
   * - spine ``ec`` registers to output registers
     - -40.8
     - 66.7

The goal of -42 ps at global placement is not met. The miss has moved from
the port paths to register paths inside the top, which repair closes, at the
cost of 1,297 more cells than without the fence. Four runs with other
settings of the net weighting and buffering of the placer gave -127.8 to
-254.0 ps. Holding the spine registers only in the half of the way nearer
their partition met the input paths (+42.8 ps, with the stage at -61.1 ps on
a ``scan_out`` path) but left those of pairs 5 and 7 near x = 310 um, 165 um
from their partitions, and fencing the output registers alone gave -31.0 ps at
global placement and -66.1 ps after detailed placement. Neither was taken.

Not checked
-----------

The stage figures are read in the session that placed the design. Read again
from the written database, the detailed placement of the top gives -58.5 ps on
``u_west.g_port[1].err[37]`` to ``u_west.g_pair[7].err[7]`` (34.4 ps with
no fence, 15.1 ps in run 9), and the clock-tree stage will see these figures.
The clock gates of the output registers are not in the fence and sit up to
460 um from their registers. Clock trees, hold, routing and the fast corner
were not run.
