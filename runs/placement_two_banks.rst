Placement at two banks
======================

Both levels were synthesized and placed at ``BANKS`` = 2, at 833.333 ps with
scan flops, clock gates, 5% derates, 10% on the SRAMs and 25 ps of setup
uncertainty, at the slow corner and with ideal clocks. Run 7 used the RTL of
commit 3b5e96f, and its top was placed from the working tree while the
policy unit was being edited. Run 8 used the RTL of commit 45013e0 and the
scan stitching that starts and ends each chain near its pins, and run 9 the
RTL of commit 2943655 with the same flow.

Outline and die
---------------

The partition grew by 563 cells from run 7 to run 8, so its outline widened
by 2.5 um. The height stays set by the two SRAMs::

  cells 4188.4 um2 with scan flops, macros 3112.2 um2 in 2 blocks
  core 141.102 x 95.850 um, die 143.262 x 98.010 um
  die 632.934 x 231.660 um, spine centre at y 115.830 um
  top cells 1189.0 um2 in 30090.1 um2 of spine and channels, 4.0%

Run 9 gave 27,915 cells, a core of 140.940 x 95.850 um, an outline of
143.100 x 98.010 um and a die of 632.286 x 231.660 um. Both levels meet
after repair and detailed placement, with 28.3 ps at the partition and
42.9 ps at the top.

Partition
---------

The partition stays within the 42 ps allowed at global placement, and its
worst paths run from the lane operands into the pair sums of one bank, or
through the energy squares (run 9)::

  -10.31  banks[1].bank_unit.operand_coefficient[128]  -> banks[1].bank_unit.pair_sum[104]
   28.34  banks[1].bank_unit.energy_unit.square[81]    -> banks[1].bank_unit.energy_unit.total[8]   (detailed)

Scan chains
-----------

The chains used to run through the partition in rows from its south edge, so
chain 0 started 88 um from the pins and ended 67 um from them. Each
chain now takes its clock branches west to east and runs them away from the
pin edge and back in turn, so that both of its ends lie near the pins. The
lockup latch count stays at 12. On the same global placement (run 7) the
scan ports inside the partition became faster:

.. list-table:: Arrival inside the partition, ps
   :header-rows: 1

   * - chain
     - scan_in at the first flop, before
     - after
     - scan_out, before
     - after
   * - 0
     - 309.5
     - 273.7
     - 237.3
     - 136.2
   * - 1
     - 289.6
     - 268.1
     - 216.5
     - 163.5
   * - 2
     - 275.4
     - 262.1
     - 189.8
     - 178.7
   * - 3
     - 280.7
     - 266.9
     - 135.8
     - 127.5

The first try of this order hung in the top-level ``tck`` chain, which now ended
in two synchronizer first stages. The step that keeps such a stage off the
end of the chain swapped the two endlessly until the 900 s time-out. It now moves
the last other flop to the end instead.

The top-level scan ports are timed at speed in ``func``, at 40% of the period.
On the global placement of run 7, the new stitching moved the worst placed
slack of the top from 20.9 ps to 32.9 ps, where scan_out paths had been the worst. The
scan_in path that missed at an earlier top (-121.5 ps) no longer shows. In
run 8 no scan_in path of ``clk`` is among the 20 worst of either stage.

Top
---

At global placement the top misses by more than the 42 ps allowed. In run 8
it misses by 69.2 ps on the west input registers of port 1 and the west output
registers of the pairs of port 1, and in run 9 by 56.1 ps on the output registers alone::

  -69.20  afe_sample[54]              -> u_west.g_port[1].afe[6]
  -36.01  u_west.g_pair[5].out[11]    -> ec_sample[81]
  -30.30  u_west.g_pair[4].out[0]     -> ec_sample[56]
  -56.14  u_west.g_pair[7].out[1]     -> ec_sample[99]    (run 9)
  -45.04  u_west.g_pair[4].out[6]     -> ec_sample[62]    (run 9)

In RTL these are ``afe <= afe_sample[48*port +: 48]`` in ``g_port[1]`` of
``gacrux_ec_west``, whose register feeds the spine registers of pairs 4 to 7
in columns 2 and 3, and ``out <= ec`` in ``g_pair[p]``, which drives the
west pins from a spine register beside its partition. Timing-driven global
placement puts each register between its pins and its far loads. After the
300 ps input budget, uncertainty and setup, 435 ps are left, and the wire to
the register took 504 ps through four buffers. Repair buffers these paths
again, and after detailed placement the worst paths are::

  36.65  err_valid[1]                -> u_west.port_err_valid[1]
  45.77  u_west.g_pair[7].out[8]     -> ec_sample[106]
  47.42  u_pair7                     -> scan_out[30]
  42.93  u_pair5                     -> scan_out[21]      (run 9)

If the miss at global placement has to go, the west input and output
registers of ``gacrux_ec_west`` can be held in a region along the west
channel. The top of run 7 missed by 112.5 ps at global placement, and by 304.5 ps
after the policy unit changed, on ``u_west.pair_err_valid[7]`` to
``u_pair7``. This stage swings widely between runs. On the netlist of run 8,
the net weighting of the placer moved it between -34.4 ps and -78.2 ps
(``-timing_driven_nets_percentage`` 20, 30 and 50) with no trend, and no
setting was taken from that.

.. list-table:: Worst setup slack, ps
   :header-rows: 1

   * - level
     - stage
     - run 7
     - run 8
     - run 9
   * - ``ec_pair``
     - global placement
     - -3.3
     - 4.7
     - -10.3
   * - ``ec_pair``
     - detailed placement
     - 31.1
     - 38.3
     - 28.3
   * - ``gacrux_ec``
     - global placement
     - -112.5
     - -69.2
     - -56.1
   * - ``gacrux_ec``
     - detailed placement
     - 20.7
     - 36.7
     - 42.9

In run 9, SLVT cells make up 9.5% of the partition cells and 4.8% of the top
cells, against the limit of 35%.

Not checked here
----------------

Routing, clock trees, hold and the fast corner are later stages, and the hold
figures in the run table are with ideal clocks. The top figures rest on the
partition abstract, written from the placed partition with ideal clocks, and
are therefore estimates.
