Slew on the test controls
=========================

The test controls ``scan_en`` and ``test_mode`` are now buffered by location at
detailed placement, at both levels. Run 25 rebuilt both levels from synthesis
in ``/var/cache/gacrux-ec/trial_test/base`` on commit 42114e3 with this change
alone. Run 26 rebuilt them in ``/var/cache/gacrux-ec/trial_test`` with the same
change and the then-current working versions of the power grid with
0.544 um M7 over the partitions, the clock tree of the top and the SRAM
derates of the partition (the last two have since been committed as e0055fd
and 7d8fd7a).

Cause
-----

The last whole sign-off of the top (layout of commit 290e2c8) failed
``electrical`` on slew, with 9 pins over at SS in each of the three modes,
all on the ``test_mode`` net::

  u_west.g_pair[7].u_gate_out.gate/SE     0.320000    1.348825   -1.028825 (VIOLATED)
  u_west.g_pair[5].u_gate_out.gate/SE     0.320000    1.346866   -1.026867 (VIOLATED)
  u_west.g_pair[6].u_gate_out.gate/SE     0.320000    0.916978   -0.596978 (VIOLATED)
  u_policy.u_gate.gate/SE                 0.320000    0.466969   -0.146969 (VIOLATED)

At detailed placement these clock gates lay on the spine near their enable
logic, and ``test_mode`` reached them at 41 ps on the placement estimate. The
tree builder then moves each clock gate to its registers. The output gate of
pair 7 went from (363.3, 114.8) to (64.0, 111.2) um, by the west pins, and
that of pair 5 went 391 um to (107.2, 221.4) um. The buffer that drove them
(``rebuffer135``, a BUFx5 that the setup repair had put behind two smaller
ones) stayed on the spine at (347.3, 112.9) um, so after the tree it drove
about 300 um of wire. No stage after detailed placement repairs slew on these
nets, because the clock tree, global route and ECO stages run only
``repair_timing``, which sees the controls as constants in ``func`` mode. The
positions are those of the common build folder, whose clock tree stage puts
both gates at the same positions as in the signed-off layout.

The partition passed with little to spare. In its last whole sign-off (layout
of commit b223dcb), ``test_mode`` reached
``banks[1].bank_unit.pipeline_gate.gate/SE`` at 284 ps of 320.

Fix
---

Detailed placement now sources ``flow/test_trees.tcl`` before the port
buffers. It first moves each clock gate to the mean position of its
registers, as the tree builder will, and legalizes. Then, for each control
in ``test_trees``, it follows the port's net through buffers and inverters,
records the polarity of each load and removes those cells (in run 25, 257 on
``scan_en`` of the partition, 136 on ``scan_en`` of the top and 11 on its
``test_mode``). The new tree is built by location:

- a BUFx8 at the port
- the loads split in halves across their longer side until a group holds at
  most 24 loads within 40 um (width plus height), with a BUFx4 at the centre
  of each group
- those buffers joined in pairs, or in fours where they lie within 80 um, by
  BUFx8s at the centres, with a repeater wherever a wire would exceed 80 um
- loads behind an odd number of inverters on a tree of their own behind an
  INVx4 at the port (neither level has any, and all loads keep their polarity
  on the direct tree)

All tree cells are marked dont_touch. Without that, the setup repair at
detailed placement of the top, which sees the controls as constants, removed 128 of
the 255 ``scan_en`` tree cells in an earlier build in the same folder, and the
worst ``scan_en`` slew at placement rose from 74.9 to 165.1 ps. A first version
that joined the groups level by level, with no bound on wire length, left
``scan_en`` of the partition at 280 ps after routing, on the wires from the port
buffer.

The stitch stage no longer buffers the controls, and ``buffer_ports`` leaves
them to their trees, since they are under case analysis there.
``repair_design`` still runs with the controls free and added no cell to
either tree. The settings are ``scan_buffer``, ``scan_trunk_buffer``,
``scan_inverter``, ``scan_fanout``, ``scan_span`` and ``scan_wire`` in the
configuration of each level.

Results
-------

Each figure is the worst slew at SS on the pins of a net and its tree, with
the controls free of case analysis, read by the timer on a final layout and
its SS parasitics. The figures before come from the layout and parasitics of
the last whole sign-off of each level, and agree with the 1.349 ns and
0.284 ns that sign-off reported.

.. list-table:: Worst slew at SS, ps (limit 320)
   :header-rows: 1

   * - level
     - net
     - loads
     - before
     - run 25
     - run 26
   * - partition
     - ``scan_en``
     - 4,709
     - 171.5
     - 105.1
     - 107.0
   * - partition
     - ``test_mode``
     - 21
     - 284.3
     - 49.4
     - 57.0
   * - partition
     - ``bist_sel`` port
     - 1
     - 15.4
     - 15.3
     - 16.1
   * - partition
     - BIST select register, after its inverters
     - 33 to 34
     - 130.0
     - 123.8
     - 114.0
   * - top
     - ``scan_en``
     - 2,198
     - 201.7
     - 129.7
     - no final layout
   * - top
     - ``test_mode``
     - 73
     - 1,349.0
     - 94.3
     - no final layout
   * - top
     - BIST select into the partitions
     - 2 to 8 per net
     - 142.9
     - 50.2
     - no final layout

The top of run 26 has no final layout. Its detailed route left 6 markers, shorts
and a cut spacing fault on M2 to M4 at x 323.3 to 323.7 um in the spine centre,
none on a tree net, and the extraction of the ECO stage stopped on them
(RCX-0577), as in run 22.

The BIST select is a register output at both levels and is timed in
``func`` mode, so the ordinary repairs keep it within the limit without a dedicated
tree. Apart from the clocks, no other input of either level reaches more
than 13 loads (``tms`` at the top).

The sign-off items ``electrical`` and ``slack`` were run on the layouts of
both levels from run 25 and on the partition of run 26, each from a copy of
the level configuration that points into its build folder. The partition of
run 25 was judged from a copy of the project with the committed constraints,
with which it was built. All slew and capacitance items passed at all corners
and in all modes, and no test-control pin is among the worst.

.. list-table:: Sign-off, ``electrical`` and ``slack`` only
   :header-rows: 1

   * - run
     - level
     - worst slew at SS, ns
     - setup, ps
     - hold, ps
   * - 25
     - partition
     - 0.206 (``_32357_/Y``)
     - 18.4
     - 9.9
   * - 25
     - top
     - 0.276 (``u_csr.busy[4]$_SDFFE_PP0P_/SI``)
     - -6.1
     - 12.5
   * - 26
     - partition
     - 0.214 (``_38813_/A``)
     - 23.6
     - 8.4

The ``slack`` item of the top failed at SS in ``func`` and ``bist`` on two scan inputs
that pass straight through to a partition::

  fail setup/func/SS: -0.006066 ns (at least 0), scan_in[13] to u_pair3/scan_in[1]; 2 of 5305 endpoints miss, by 0.007581 ns in all

That path holds no tree cell. It runs from the port buffer through six slew
buffers to the partition pin, against the 333 ps test budget, and the
sign-off of run 21 met setup by 8.5 ps. In run 25 the repair on the global routes
resized 6,965 cells and inserted 6,081 buffers for seven endpoints that
missed by up to 28 ps, so the top left global route with 17,318 cells, against
10,523 in run 21 and 10,943 in run 26 with the same trees. The miss was not
traced. It did not come back once the fixes were built together. The whole
sign-off of commit 0fc3ae5 (run 33, Whole sign-off at closure), with these
trees, passes ``slack`` of the top at +21.4 ps and ``electrical`` in all
modes.

The ``scan_en`` tree of the partition has 384 cells where synthesis had left 257.
At detailed placement in run 25 the partition had 30,170 cells and
4,358.8 um2 of cell area, against 29,997 and 4,325.3 um2 in the common build.

The placed partition of run 25 is equivalent to its RTL by the equivalence
check of the flow, which holds ``scan_en`` at 0, and the scan shift check
passed on the routed netlists of both levels from run 25, with no wrong bit
on any chain. Both were run from a copy of the project whose build folder
points at that of run 25.

Not checked
-----------

Neither level had a whole sign-off run on these layouts. The pictures and the
other own checks (SLVT share, reset) were not redone.
