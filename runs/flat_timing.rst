Flat timing across the hierarchy
================================

The routed partition and the routed top were timed together, flat, for the
first time. ``tests/flat/run.sh`` (the command behind ``make flat-timing``,
script of commit f1c37f9) links the partition's final netlist under the top's,
reads the top's SPEF, and reads the partition's SPEF once into each copy,
``u_pair0`` to ``u_pair7``. Each mode (``func``, ``shift``, ``bist``) is timed
in a session of its own with the top's constraints of that mode, the built
tree and propagated clocks, at SS and FF with the RVT, LVT and SLVT cells of
the corner. The SRAM has only the typical ``fakeram7_64x256.lib``, which
serves both corners, so every figure at an SRAM pin is an estimate. Cells and
wires are derated 5% each way by the constraints, and the SRAM 10%.

.. list-table:: Inputs of the run at 11:49 UTC
   :header-rows: 1

   * - file
     - sha256, first 16 digits
     - written
   * - ``build/ec_pair/final.v``
     - 76c2022a9ed14363
     - 11:11
   * - ``build/ec_pair/final.spef``
     - 89267fc022db8604
     - 11:11
   * - ``build/gacrux_ec/final.v``
     - 4c346a32e3bb1b43
     - 11:47
   * - ``build/gacrux_ec/final.spef``
     - 9a89c6a7faf50efb
     - 11:47

The top was routed against the views of the same partition build. Both
layouts were built in the shared checkout next to flow edits for the top's
routing that were not committed yet, so they match no single commit, and the
checksums name them. The run was started directly rather than through make,
because the stage stamps had moved with RTL edits, and make would have
rebuilt both levels first. It took 2 min 21 s on four threads, about 45 s a
mode.

Every loaded net is annotated. 654 drivers have no parasitics, none of them
with a load (unused carry outputs and tie cells), and no driver is annotated
in part, so the partition's port nets join the top's. The first stages of
the two reset synchronizers are listed as unconstrained by ``check_setup``,
but the ``set_max_delay`` from ``rst_n`` and ``trst_n`` times both, and no
other register input is unconstrained.

Results
-------

.. list-table:: Flat slack, ps (failing endpoints in brackets)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TNS SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - -152.4 (20)
     - -585.5
     - 26.0
     - 134.4
     - 4.3
   * - ``shift``
     - 163.0
     - 0.0
     - 26.0
     - 480.4
     - 4.3
   * - ``bist``
     - -152.4 (20)
     - -585.5
     - 26.0
     - 134.4
     - 4.3

The check fails in ``func`` and ``bist`` on setup at SS. Hold passes in
every mode at both corners, and ``shift`` passes. The worst setup paths at SS
in ``func`` (``build/flat/func_SS_setup.rpt``; ``bist`` has the same)::

  u_pair0/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[0]$_DFF_P_            -152.38
  u_pair2/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[2]$_DFF_P_             -73.83
  u_pair7/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[7]$_DFF_P_             -67.38
  u_pair7/banks[1].bank_unit.pair_sum[147]$_DFF_P_ -> scan_out[30]            -34.65
  u_pair4/banks[0].bank_unit.energy_unit.current_half[54]$_DFFE_PP_ -> scan_out[17]  -32.94
  u_pair0/regs.csr_ack$_SDFF_PP0_ -> u_csr.g_pair[0].u_gate_answer.gate      -32.10
  err_valid[1] -> u_west.g_port[1].u_gate_err.gate                            -25.94

All 20 failing endpoints but one start in a partition. Six are the
configuration read-back of ``guard`` and ``bist_fail`` into
``u_registers.rdata``, one is the ``csr_ack`` answer into its clock gate, and
twelve are scan outputs, which ``func`` times at speed against the 333 ps test
budget. The one own path of the top is ``err_valid[1]`` into its gate
(-25.9 ps). The worst hold at FF is the top's own, from ``u_west`` to
``ec_sample[59]`` (4.3 ps).

Skew between the levels
-----------------------

On the worst path the launching register in ``u_pair0`` is clocked at
503.7 ps and the capturing register of the top at 385.4 ps (SS, late and
early). Every tenth register was sampled with ``report_arrival`` in a session
set up as the check's (the sampling script is not committed):

.. list-table:: Clock arrival at registers, ps, midway between early and late
   :header-rows: 1

   * - corner
     - partitions (3,769 sampled)
     - top (208 sampled)
   * - SS
     - 445.2 to 486.7, median 479.0
     - 396.6 to 423.8, median 412.1
   * - FF
     - 261.9 to 294.1, median 284.8
     - 232.7 to 257.4, median 245.7

The partitions' registers are therefore clocked about 67 ps after the top's
at SS, where the top's first clock tree expected about 10 ps (404 to 438 ps
against 391 to 429 ps, First clock tree of the top). Against that record the
top's own registers are unchanged, the partition clock pins are about 25 ps
later (255 to 288 ps, early to late, against 236.0 to 256.6 ps), and the
partition's own tree takes about 208 ps from its pin to the median register,
where the tree builder counted the views' 168 to 181 ps.

The abstract stage, like the final stage of both levels, times its layout
right after ``extract_parasitics``. The timer sees extracted wires only once
the SPEF is written and read back, so the partition's views and the final
stages' figures carry no wire delay (``build/ec_pair/final.log`` and
``abstract_SS.log`` say so). The views are therefore a likely part of the
missing latency. Writing them with the SPEF read back, and balancing the top's
tree against them again, is the next step.

Hold inside a partition
-----------------------

.. list-table:: Worst hold inside the partition, ps
   :header-rows: 1

   * - timing
     - SS
     - FF
   * - flat, the run above, every copy
     - 26.0
     - 8.0
   * - partition alone, same files, ``tests/flat/run.sh --alone`` (11:17)
     - 26.0
     - 8.0
   * - the partition's final stage, same build (``final.summary``)
     - 9.8
     - -12.9
   * - sign-off, run 13's layout (Port buffers and hold in shift mode)
     - 25.1
     - 5.5

Flat and alone agree exactly, at the same endpoint in every copy
(``banks[1].bank_unit.operand_coefficient[94]`` into the scan input of
``operand_coefficient[115]``). The plan's reserve of 6 ps for a worse flat
reading is not used. Paths inside a partition share the clock from its pin
on, and clock reconvergence pessimism removal takes the top's part out. The
final stage's own figures (``final_hold_*.rpt``) are lower because they carry
no wire delay. On the build of 11:04, the flow's worst hold at FF, from
``banks[1].bank_unit.sram_addr[5]`` into the SRAM's ``addr_in[5]``, read
-18.0 ps with clocks of 85.2 and 99.8 ps. The same path with the SPEF read
back, timed as the ``--alone`` run does, read +27.3 ps with clocks of 121.3
and 135.0 ps. This is the likely cause of the disagreement between the
flow's extracted hold and sign-off's at the SRAM inputs that the README
lists as open.

Bad inputs
----------

``tests/flat/run_bad.sh`` (commit 90f6646) feeds the check three bad inputs,
and passes only if each run fails with its own message. These runs took
2 min 7 s at about 11:58, on the partition rebuilt at 11:55 and the top of
11:47.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``shift`` at 416.667 ps, half the functional period
     - setup WNS -1609.3 ps at SS, 71,809 failing endpoints
   * - every net renamed in the partition's SPEF
     - warnings on reading it, and 251,856 drivers with loads unannotated
   * - no top SPEF
     - stops before loading, ``missing or empty``

Not checked
-----------

The TT corner was not timed. Coupling capacitances count as grounded, so
crosstalk is not in these figures. The regions in ``summary.txt`` (inside a
partition, across its boundary, the top's own) are the worst among the 5000
worst endpoints of each check, and ``none`` means that no such path was among
them. ``make flat-timing`` was not run. The partition was rebuilt at 11:55 and
the top's rebuild started at 11:56, so these figures belong to the builds
named above and not to the ones in ``build/`` now.
