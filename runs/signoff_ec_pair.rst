Partition to GDS and its first sign-off
=======================================

Run 12 took the partition from detailed placement to GDS on the RTL of
commit 2943655, with the SRAMs set two M4 pitches (96 nm) apart in the
floorplan, as in the trial of run 11 (see First clock tree and routing of the
partition). The core grew by one row to 140.562 x 96.120 um. The detailed
router and the fill stage's own check then left no marker, where run 9 left 3
at ``rd_out[0]`` of the upper SRAM.

The new ``final`` stage writes the database, DEF and netlist and times the
extracted layout. The GDS is streamed with the platform's layer map and the
kit's cell GDS, cells kept as instances. The kit has no layout of
``fakeram7_64x256``, so the SRAM stays an empty cell, which sign-off takes as
its LEF pins. The stream holds 206,194 cell instances for 206,194 components
and the same top wires as the DEF on every layer. Without the SLVT GDS the
same check failed on 63 empty cells, as it must. The abstract (LEF and a
Liberty view each at SS, TT and FF) now comes from the routed database, one
corner a session, from the common constraints without the boundary file.

.. list-table:: Partition slack by stage, ps
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - clock tree, estimated
     - 9.6
     - 28.4
     - 280.0
     - 5.6
   * - global route
     - 5.7
     - 30.2
     - 285.6
     - 7.0
   * - final, extracted
     - 56.3
     - 3.5
     - 314.8
     - -20.1

The flow's FF hold miss lies at the SRAM inputs (``addr_in``, ``we_in``),
where the SRAM clock arrives about 14 ps after the launching register's and
the SRAM asks 50 ps of hold. Sign-off's own timing passes hold in ``func`` at
every corner, so the two disagree there. A hold margin of 30 ps at the clock
tree was tried and left the same path untouched, for 3,700 more cells, so it
was not kept.

Sign-off
--------

``signoff run signoff/ec_pair.toml -j 8`` on this layout::

  FAIL  structure    5 of 6 items passed, 53 s
          fail latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
  FAIL  electrical   18 of 19 items passed, 458 s
          fail port_buffers: 28 ports meet logic with no buffer or pad between: afe_sample[0], ...
  FAIL  slack        51 of 54 items passed, 460 s
          fail hold/shift/SS: -0.044245 ns (at least 0), scan_en to tail.result[4]$_DFFE_PP_/SE
          fail hold/shift/TT: -0.031562 ns (at least 0), scan_en to tail.result[4]$_DFFE_PP_/SE
          fail hold/shift/FF: -0.028176 ns (at least 0), scan_en to tail.result[4]$_DFFE_PP_/SE

The lockup latches are now listed under ``[[allow]]`` at both levels, and
``--only structure`` then passed (7 of 7). The other two stand in
``signoff/pending``. The ``scan_en`` port drives that SE pin with no buffer,
and the flow repairs hold in the functional mode only, where ``scan_en`` is
held at 0. The next layout should buffer the ports and repair hold in the
shift mode too.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 9
     - run 12
   * - DRC markers after fill
     - 3
     - 0
   * - die, um
     - 143.100 x 98.010
     - 142.722 x 98.280
   * - cells after the clock tree
     - 30,298
     - 30,460
   * - hold cells
     - 936
     - 1,051
   * - signal wire, um
     - not read
     - 185,099

Not checked
-----------
The whole run had not ended when this record was written. Of its checks,
lock, size, structure, design, placement, grid, lvs, equiv, crossings,
parasitics, electrical, slack, corners, routing and macros had reported, and
the function group, power, ir (with the stitch points of
``signoff/ec_pair_power.toml`` as sources), drc, clocks and the rest had
not, so the verdict line is still to come. The top was placed again against
the routed partition's views (setup 41.3 ps, hold -1.6 ps, 9,666 cells), and
its clock tree, routing, GDS and sign-off were not reached.
