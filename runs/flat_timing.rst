Flat timing across the hierarchy
================================

The routed partition and the routed top were timed together, flat.
``tests/flat/run.sh`` (the command behind ``make flat-timing``) links the
partition's final netlist under the top's, reads the top's SPEF, and reads the
partition's SPEF once into each copy, ``u_pair0`` to ``u_pair7``. Each mode
(``func``, ``shift``, ``bist``) is timed in a session of its own with the
top's constraints of that mode, the built tree and propagated clocks, at SS
and FF with the RVT, LVT and SLVT cells of the corner. The SRAM has only the
typical ``fakeram7_64x256.lib``, which serves both corners, so every figure at
an SRAM pin is an estimate. Cells and wires are derated 5% each way by the
constraints, and the SRAM 10%.

Two runs are recorded. Run A timed the first routed top and failed. Its
cause was fixed in the flow (commit 04fb614), both levels were rebuilt, and
run B timed the rebuilt layouts and passed.

.. list-table:: Inputs, sha256 (first 16 digits) and time written
   :header-rows: 1

   * - file
     - run A, 11:49 UTC, script f1c37f9
     - run B, 12:45 UTC, script 7dd1548
   * - ``build/ec_pair/final.v``
     - 76c2022a9ed14363, 11:11
     - 4af907960fcdbaf6, 12:37
   * - ``build/ec_pair/final.spef``
     - 89267fc022db8604, 11:11
     - 9a8d2dbb5b76858e, 12:37
   * - ``build/gacrux_ec/final.v``
     - 4c346a32e3bb1b43, 11:47
     - 69e1df9d0eebeff0, 12:43
   * - ``build/gacrux_ec/final.spef``
     - 9a89c6a7faf50efb, 11:47
     - 7aeb1dbb607757c7, 12:43

In each run the top was routed against the views of the same partition
build. The layouts were built in the shared checkout next to flow and RTL
edits that were not committed yet, so they match no single commit, and the
checksums name them. The runs were started directly rather than through make,
because the stage stamps had moved with those edits, and make would have
rebuilt both levels first. Run A took 2 min 21 s on four threads. Run B took
1 min 53 s, since the final netlists no longer hold fillers and taps.

Every loaded net is annotated in both runs. 654 drivers (run B 206) have no
parasitics, none of them with a load, and no driver is annotated in part, so
the partition's port nets join the top's. ``check_setup`` lists the first
stages of the two reset synchronizers as unconstrained, but the
``set_max_delay`` from ``rst_n`` and ``trst_n`` times both, and no other
register input is unconstrained.

Results
-------

.. list-table:: Flat slack, ps (failing endpoints in brackets)
   :header-rows: 1

   * - mode
     - run
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - A
     - -152.4 (20)
     - 26.0
     - 134.4
     - 4.3
   * - ``shift``
     - A
     - 163.0
     - 26.0
     - 480.4
     - 4.3
   * - ``bist``
     - A
     - -152.4 (20)
     - 26.0
     - 134.4
     - 4.3
   * - ``func``
     - B
     - 19.7
     - 33.5
     - 166.8
     - 10.5
   * - ``shift``
     - B
     - 318.8
     - 33.5
     - 568.6
     - 10.5
   * - ``bist``
     - B
     - 19.7
     - 33.5
     - 166.8
     - 10.5

Run A failed in ``func`` and ``bist`` on setup at SS (TNS -585.5 ps). Run B
passed every check. Its worst setup at SS is the top's own input path from
``cfg_in_data[1]`` to ``u_decoder.in_data[1]`` (19.7 ps), and its worst hold,
at FF, lies inside the partition (10.5 ps). Paths across the partition's
boundary keep 70.8 ps of setup at SS, and no boundary path is among the 5000
worst hold endpoints.

The top's final stage, on the partition's views, gives 33.5 ps of setup at
SS for run B's layout, on the same path. The input budget counts from the
clock of the register nearest the mean arrival, and flat that mean takes in
the partitions' registers, so the reference register is clocked at 474.3 ps
(late) against 460.6 ps, and the flat run reads the path 13.8 ps tighter.

Run A: skew between the levels
------------------------------

Run A's worst paths at SS in ``func`` (``bist`` had the same)::

  u_pair0/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[0]$_DFF_P_            -152.38
  u_pair2/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[2]$_DFF_P_             -73.83
  u_pair7/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[7]$_DFF_P_             -67.38
  u_pair7/banks[1].bank_unit.pair_sum[147]$_DFF_P_ -> scan_out[30]            -34.65
  u_pair4/banks[0].bank_unit.energy_unit.current_half[54]$_DFFE_PP_ -> scan_out[17]  -32.94
  u_pair0/regs.csr_ack$_SDFF_PP0_ -> u_csr.g_pair[0].u_gate_answer.gate      -32.10
  err_valid[1] -> u_west.g_port[1].u_gate_err.gate                            -25.94

All 20 failing endpoints but ``err_valid[1]`` started in a partition. Six
were the configuration read-back of ``guard`` and ``bist_fail`` into
``u_registers.rdata``, one the ``csr_ack`` answer into its clock gate, and
twelve were scan outputs, which ``func`` times at speed against the 333 ps
test budget. On the worst path the launching register in ``u_pair0`` was
clocked at 503.7 ps and the capturing register of the top at 385.4 ps.

The partition's views had been timed right after ``extract_parasitics``. The
timer sees extracted wires only once the SPEF is written and read back, so
the views carried no wire delay, and the top's tree was balanced against a
partition tree that was too short. Commit 04fb614 writes the views from the
SPEF read back, and the top was then placed and routed again.

Every tenth register was sampled with ``report_arrival`` in a session set up
as the check's (the sampling script is not committed), at SS, midway between
early and late.

.. list-table:: Before and after, SS
   :header-rows: 1

   * - figure
     - run A
     - run B
   * - tree path of the partition's view (``max_clock_tree_path``), ps
     - 168.0 to 213.3
     - 218.0 to 261.9
   * - partition clock pins, early to late, ps
     - 254.9 to 288.1
     - 228.2 to 261.2
   * - partition registers (3,769 sampled), median, ps
     - 479.0
     - 444.5
   * - top registers (208 sampled), median, ps
     - 412.1
     - 442.6
   * - setup WNS in ``func``, ps
     - -152.4
     - 19.7
   * - failing endpoints, all modes and corners
     - 40
     - 0
   * - hold WNS at FF, ps
     - 4.3
     - 10.5

Hold inside a partition
-----------------------

.. list-table:: Worst hold inside the partition, ps
   :header-rows: 1

   * - timing
     - SS, A
     - FF, A
     - SS, B
     - FF, B
   * - flat, every copy
     - 26.0
     - 8.0
     - 33.5
     - 10.5
   * - partition alone, same files (``run.sh --alone``, 11:17 and 12:38)
     - 26.0
     - 8.0
     - 33.5
     - 10.5
   * - the partition's final stage, same build (``final.summary``)
     - 9.8
     - -12.9
     - 33.5
     - 10.5
   * - sign-off, run 13's layout (Port buffers and hold in shift mode)
     - 25.1
     - 5.5
     -
     -

Flat and alone agree exactly, at the same endpoints in every copy (run B:
``banks[1].bank_unit.operand_coefficient[86]`` into the scan input of
``operand_coefficient[179]`` at FF). Paths inside a partition share the clock
from its pin on, and clock reconvergence pessimism removal takes the top's
part out, so the plan's reserve of 6 ps for a worse flat reading is not used.
In run B the partition alone reads 7.8 ps at FF on its own port path from
``scan_in[3]``, which flat is a boundary path with more slack.

The final stage of run A's build timed without wire delay, like the views.
On the build of 11:04 its worst hold at FF, from
``banks[1].bank_unit.sram_addr[5]`` into the SRAM's ``addr_in[5]``, read
-18.0 ps with clocks of 85.2 and 99.8 ps, and the same path with the SPEF
read back, timed as ``--alone`` does, read +27.3 ps with clocks of 121.3 and
135.0 ps. This is the likely cause of the disagreement between the flow's
extracted hold and sign-off's at the SRAM inputs that the README lists as
open. Run B's final stage reads the SPEF back and agrees with the flat run.

Bad inputs
----------

``tests/flat/run_bad.sh`` (commit 7dd1548, at 12:42, 1 min 39 s) feeds the
check three bad inputs, and passes only if each run fails with its own
message. The top's final netlist was rewritten at 12:43 during these runs,
which fail either way.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``shift`` at 416.667 ps, half the functional period
     - setup WNS -1741.6 ps at SS, 71,859 failing endpoints
   * - every net renamed in the partition's SPEF
     - warnings on reading it, and 251,856 drivers with loads unannotated
   * - no top SPEF
     - stops before loading, ``missing or empty``

The first ``--alone`` run on the rebuilt partition, at 12:34, stopped with a
script error on a carry output that has no net, and so failed. Commit
7dd1548 passes over such drivers.

Not checked
-----------

The TT corner was not timed. Coupling capacitances count as grounded, so
crosstalk is not in these figures. The regions in ``summary.txt`` (inside a
partition, across its boundary, the top's own) are the worst among the 5000
worst endpoints of each check, and ``none`` means that no such path was among
them. ``make flat-timing`` was not run. Both levels are still being rebuilt
in ``build/``, so these figures belong to the inputs named above.

Rerun through make
------------------

Once the layouts stood at commit b223dcb, ``make flat-timing`` and
``make flat-timing-bad`` ran on them (at commit 18ee1e2, which changes no
layout), and both passed. The figures equal run B's: setup 19.7 ps at SS
and hold 10.5 ps at FF, in ``func`` and ``bist``, with ``shift`` at 318.8 ps
and 10.5 ps, and no failing endpoint in any mode.

On the top's layout of commit 290e2c8 (test_mode tree and wider M7 over the
partitions, with the partition unchanged), ``make flat-timing`` failed in
``func`` and ``bist``: setup -16.1 ps at SS, TNS -164.1 ps, 20 failing
endpoints, all of them the top's own input paths such as ``cfg_in_data[1]``
into ``u_decoder.in_data[1]``. On that path the reference register of the
mean clock arrival, which flat counts over the partitions' registers too, is
clocked at 495.4 ps (late) and the capturing register at 409.9 ps (early),
and the data passes the port buffer and five hold buffers. Hold, ``shift``
and the FF corner pass (hold 10.5 ps at FF). The miss stands in
``signoff/pending`` as ``flat_timing``.
