Partition to GDS and its first sign-off
=======================================

Run 12 took the partition from detailed placement to GDS on the RTL of
commit 2943655, with the SRAMs set two M4 pitches (96 nm) apart in the
floorplan, as in the trial of run 11 (see First clock tree and routing of the
partition). The core grew by one row to 140.562 x 96.120 um. The detailed
router and the check of the fill stage then left no marker, where run 9 left 3
at ``rd_out[0]`` of the upper SRAM.

The new ``final`` stage writes the database, DEF and netlist and times the
extracted layout. The GDS is streamed with the layer map of the platform and the
cell GDS of the PDK, with cells kept as instances. The PDK has no layout of
``fakeram7_64x256``, and the SRAM stays an empty cell, which sign-off takes as
its LEF pins. The stream holds 206,194 cell instances for 206,194 components
and the same top wires as the DEF on each layer. Without the SLVT GDS the
same check failed on 63 empty cells, as intended. The abstract (LEF and a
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

The FF hold miss of the flow lies at the SRAM inputs (``addr_in``, ``we_in``),
where the SRAM clock arrives about 14 ps after the clock of the launching
register and the SRAM requires 50 ps of hold. The sign-off timing passes hold
in ``func`` at all corners, and the two disagree there. A hold margin of 30 ps
at the clock tree was tried. It left the same path untouched and added
3,700 cells, and it was not kept.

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

Port buffers and hold in shift mode
===================================

Run 13 rebuilt the partition from detailed placement to GDS and its views
(RTL as in run 12, flow of commit 2d07940) to close the two pending items of
run 12.

The port buffers come from ``buffer_ports`` at the start of detailed
placement, for inputs and outputs. It skips inputs under case analysis, and
the functional SDC holds ``scan_en`` and ``test_mode`` at 0, so the stage
lifts that case analysis around the call and sets it again afterwards. The
stage then places 103 input and 57 output buffers, one on each port except
``clk``, which the root buffer of the tree serves. Each buffer drives what the
port drove before, so the port registers and the reset and enable gates ahead
of their D pins are unchanged.

Hold is now repaired with ``scan_en`` and ``test_mode`` free, in the same
session after setup repair, and both are held at 0 again before the reports.
At SS the free controls show a setup miss of 237.5 ps (test paths timed at
the functional period), which repair leaves alone and sign-off does not
judge, since its shift mode runs at 10 ns. The final stage now also reports
hold with the controls free (``final_hold_free_*.rpt``)::

  test controls free SS: setup WNS -237.5 TNS -157699.8, hold WNS -26.5 TNS -762.0
  test controls free, repaired SS: setup WNS -235.9 TNS -153781.0, hold WNS 26.7 TNS 0.0
  hold repair added 995 cells
  extracted SS: setup WNS 61.1 TNS 0.0, hold WNS -1.4
  extracted FF: setup WNS 314.4 TNS 0.0, hold WNS -18.0

The detailed router and the fill stage left no marker. Global routing ended
with one track of overflow on one M4 gcell edge, which the detailed router
cleared.

Sign-off
--------

``signoff run signoff/ec_pair.toml -j 8`` on this layout, commit 2d07940::

  FAIL  electrical   19 of 20 items passed, 521 s
          fail pending/port_buffers: nothing fails under the pending row ec_pair:electrical:port_buffers: remove the row
  FAIL  slack        54 of 55 items passed, 524 s
          fail pending/hold/shift/*: nothing fails under the pending row ec_pair:slack:hold/shift/*: remove the row
  FAIL  gatesim      18 of 20 items passed, 1212 s
          fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 4497: BIST flags 000000, expected 000800, ...
          fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 4497: BIST flags 000000, expected 000800, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ec_pair: run once with --record, and commit it
  SIGNOFF FAIL ec_pair (not signed off): 24 passed; failed: gatesim, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The other 24 checks passed, drc, ir, power and clocks among them. With the
two rows removed from ``signoff/pending``, ``--only electrical,slack``
passed (19 of 19 and 54 of 54). The worst hold in sign-off is now 25.1 ps at SS,
15.2 ps at TT and 5.5 ps at FF, the same in ``func`` and ``shift``, and its
worst setup in ``func`` is 21.6 ps at SS.

The gate-level BIST test fails on the synthesized netlist as on the final
one, so the layout is not its likely cause. The bench plants one stuck bit in
``u_pair5.banks[1]`` and expects flag 11, but the netlists raise no flag,
while the later test with a stuck bit in each SRAM raises them. It stands in
``signoff/pending``.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - input ports with no buffer (sign-off)
     - 28
     - 0
   * - port buffers
     - 0
     - 160
   * - sign-off hold in shift at SS, ps
     - -44.2
     - 25.1
   * - sign-off hold in shift at FF, ps
     - -28.2
     - 5.5
   * - setup WNS at SS after the tree, ps
     - 9.6
     - 7.5
   * - hold WNS at FF after the tree, ps
     - 5.6
     - 6.0
   * - setup WNS at SS, global route, ps
     - 5.7
     - 5.3
   * - setup WNS at SS, extracted, ps
     - 56.3
     - 61.1
   * - hold WNS at SS / FF, extracted, ps
     - 3.5 / -20.1
     - -1.4 / -18.0
   * - hold cells
     - 1,051
     - 995
   * - cells after the clock tree
     - 30,460
     - 30,570
   * - signal wire, um
     - 185,099
     - 188,311
   * - DRC markers after fill
     - 0
     - 0

Recorded sign-off
-----------------

With that row listed, a second whole run wrote the first row set of the partition
to ``runs/signoff.csv`` (``--record``, commit 18af52b, same layout)::

  PASS  electrical   19 of 19 items passed, 267 s
  PASS  slack        54 of 54 items passed, 269 s
  OPEN  gatesim      19 of 20 items passed, 1060 s
          fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 4497: BIST flags 000000, expected 000800, ...
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ec_pair (not signed off): 26 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In this run the final netlist passed the BIST test, so only the synthesized
one still misses it. The recorded figures include setup slack 21.6 ps, hold slack 5.5 ps,
23.05 mW and 188,311 um of wire.

Not checked
-----------
The partition was not rebuilt after the clock trunk of the top was added to the
clock tree stage. That change applies only to the top, but it renews the
stage stamps of the partition, so the next ``make pair`` repeats its stages from
the clock tree. The gate-level BIST miss was not traced beyond its report,
and the extracted hold of the flow at SS (-1.4 ps, ``scan_in[3]`` into a scan
input) disagrees with the 25.1 ps of sign-off, as the FF figure did in run 12.

The SRAM model and bench then changed (commit 3fcf08a, which faults the
bench SRAM by pair and bank alone), and ``--only gatesim`` on the same
layout passed all tests but reported the BIST row empty::

  FAIL  gatesim      20 of 21 items passed, 420 s
          fail pending/*/test=bist: nothing fails under the pending row ec_pair:gatesim:*/test=bist: remove the row

The row is removed, so ``signoff/pending`` is empty. The whole run after that
change follows in the next section.

Sign-off pass
-------------

A whole run on the layout of run 13, with the repository at commit 8137347
(the bench SRAM fault taken by pair and bank, and no pending row) passed
all checks that apply::

  PASS  lock, size, structure, design, equiv, placement, grid, lvs, macros,
        crossings, parasitics, electrical, corners, slack, routing, rtl,
        bench, coverage, exceptions, constrained, clocks, sdc, drc, gatesim,
        power, mutants, ir, record
  N/A   frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ec_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of the recorded run within the 2% of the record check.
