Placed timing of both levels
============================

Both levels were placed at 833.333 ps with scan flops, clock gates, 5% derates,
10% on the SRAMs and 25 ps of setup uncertainty, at the slow corner. With ideal
clocks at this stage, hold and skew figures are not yet meaningful. Run 3
used the RTL of commit 599defa. Run 2 placed the top on the abstract of an
earlier partition RTL, and its lockup latches stood beside the launching flop.

Partition
---------

After timing-driven global placement the partition met with 15.0 ps to spare,
inside the target of -42 ps, and after repair and detailed placement with
37.2 ps. The worst placed paths run inside a bank::

  15.03  banks[1].bank_unit.energy_unit.current_half[52] -> banks[1].bank_unit.energy_unit.high_sum[15]
  17.30  banks[0].bank_unit.pair_sum[35]                 -> banks[0].bank_unit.bank_sum[22]

An earlier RTL missed at global placement by 33.9 ps on the coefficient
answer, ``answer_data <= operand_coefficient[bank][config_lane]`` in
``ec_pair_coef``. The bank select ``coef.bank`` fans out to 48 loads and then
picks one of 3 x 16 coefficients through nine levels of AO and OA cells into
``coef.answer_data``. Repair closed it at +24.5 ps. If it returns, register
the bank's row before the lane select.

Top
---

At the top the lockup latches first stood beside the flop that launches into
them. Where the chain changes clock branch, the half-cycle path from the latch
then crossed the die::

  -40.70  scan_lockup_32_61 (negative level-sensitive latch) -> u_west.g_port[1].err[26] (SI)

With each latch beside the flop that takes its bit, the long wire falls on the
full-cycle side and the top met with 21.5 ps after repair. Global placement
comes before stitching, so the latches do not change it. There, before
repair, the top missed by 121.5 ps::

  -121.52  scan_in[8]               -> u_pair2 (scan input, column 0 south)
   -83.44  u_reset.u_sync_clk.q     -> u_west.g_pair[4].out[1]
   -74.92  u_west.g_pair[4].out[4]  -> ec_sample[60]

The scan ports are timed at speed at 40% of the period, and the partition
chains start and end wherever their flops lie. The synchronized reset feeds
the west output registers of each pair straight from ``u_reset``. Repair
buffers all three, but a reset pipeline stage in ``gacrux_ec_west`` and chains
that start and end near the partition's pin edge would remove them.

.. list-table:: Worst setup slack, ps
   :header-rows: 1

   * - level
     - stage
     - run 2
     - run 3
   * - ``ec_pair``
     - global placement
     - 15.0
     - 15.0
   * - ``ec_pair``
     - detailed placement
     - 43.2
     - 37.2
   * - ``gacrux_ec``
     - global placement
     - -278.1
     - -121.5
   * - ``gacrux_ec``
     - detailed placement
     - -40.7
     - 21.5

SLVT cells make up 13.3% of the partition cells and 7.0% of the top cells, all
added by repair, against the limit of 35%. In the run table, the utilization
of the top is its cell area over the spine and channels.

Not checked here
----------------

Routing, clock trees, hold and the fast corner are later stages. The top
figures rest on the partition abstract, whose timing views were written
from the placed partition with ideal clocks, so they are estimates.
