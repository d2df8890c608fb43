First clock tree of the top
===========================

The top was placed again against the views of run 13's routed partition and
taken through the clock tree stage (``make cts-gacrux_ec``). The stage now
builds a trunk of three BUFx12 (LVT) cells from the ``clk`` pin on the north
edge down the channel between columns 1 and 2 to the centre of the spine, at
(314.9, 228.2), (315.4, 173.9) and (314.9, 116.1) um. The trunk cells are
fixed after legalization, and all 432 loads of ``clk`` hang on the spine
buffer. The tree builder keeps the trunk, puts one root buffer ahead of it,
and builds 310 buffers in 11 levels below the spine over 2,163 sinks, the
eight partition clock pins among them.

Balance against the partitions
------------------------------

The partition views give a clock tree path from ``clk`` to the registers of
168 to 181 ps at SS (the ``max_clock_tree_path`` arc). The tree builder
counts this latency and clocks the partition pins early and the top-level
registers late by about that much::

  gated 1796 registers: 391.2 to 429.2, median 408.6
  free 359 registers: 393.4 to 424.6, median 398.4
  partition pins 236.0 236.0 236.9 236.9 255.8 255.8 256.6 256.6

The partition registers therefore see about 404 to 438 ps at SS, against
391 to 429 ps at the top-level registers. The latency range of 208.9 to
428.5 ps that the stage prints is measured at the partition pins and
includes no view latency and is therefore not a skew figure at this level.

Building the tree only below the trunk nets (``-clk_nets`` with the spine
net, ``tck`` and the output of each clock gate) was tried first. The gated
branches were then not balanced, and the 1,796 registers behind the top's 65
clock gates came at 503 to 684 ps, against 414 to 436 ps for the others.
Asking for balanced levels changed nothing. The stage therefore leaves the
tree below the spine to the tree builder.

.. list-table:: Top after the clock tree stage, SS unless marked
   :header-rows: 1

   * - figure
     - trunk, gated nets listed
     - tree from the pin, no trunk
     - trunk, tree below it (kept)
   * - registers behind clock gates, ps
     - 503.0 to 683.8
     - 386.4 to 422.4
     - 391.2 to 429.2
   * - other registers, ps
     - 414.1 to 435.5
     - 387.6 to 418.9
     - 393.4 to 424.6
   * - partition clock pins, ps
     - 253.3 to 267.6
     - 227.7 to 246.2
     - 236.0 to 256.6
   * - setup WNS after hold repair
     - -26.7
     - 6.8
     - -27.2
   * - hold WNS at FF
     - 4.3
     - 7.7
     - 9.0
   * - hold cells
     - 891
     - 153
     - 161
   * - cells
     - 10,959
     - not read
     - 10,093

Open items
----------

Setup repair leaves 15.5 ps at SS, and hold repair, which now runs with
``scan_en`` and ``test_mode`` free, takes that to -27.2 ps. The worst path
runs from ``scan_in[10]`` to the ``scan_in[2]`` pin of ``u_pair2``, a shift
path timed at speed in the functional mode, and the next one from
``err_sample[69]`` misses by 0.55 ps. The top's global and detailed routes,
its GDS and its sign-off were not run, and the stage is not in the default
targets.
