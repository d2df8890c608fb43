Flat timing across the hierarchy
================================

The routed partition and the routed top were timed together, flat.
``tests/flat/run.sh`` (the command behind ``make flat-timing``) links the
final netlist of the partition under that of the top, reads the top SPEF, and
reads the partition SPEF once into each copy, ``u_pair0`` to ``u_pair7``. Each
mode (``func``, ``shift``, ``bist``) is timed in a separate session with the
top constraints of that mode, the built tree and propagated clocks, at SS
and FF with the RVT, LVT and SLVT cells of the corner. The SRAM has only the
typical ``fakeram7_64x256.lib``, which serves both corners, so all figures at
SRAM pins are estimates. Cells and wires are derated 5% each way by the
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
build. The layouts were built in the working checkout alongside flow and RTL
edits that were not committed yet, so they match no single commit, and the
checksums name them. The runs were started directly rather than through make,
because the stage stamps had moved with those edits, and make would have
rebuilt both levels first. Run A took 2 min 21 s on four threads. Run B took
1 min 53 s, since the final netlists no longer hold fillers and taps.

All loaded nets are annotated in both runs. 654 drivers (206 in run B) have
no parasitics, none of them with a load, and no driver is annotated in part,
so the port nets of the partition join those of the top. ``check_setup`` lists the first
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
passed all checks. Its worst setup at SS is a top-level input path from
``cfg_in_data[1]`` to ``u_decoder.in_data[1]`` (19.7 ps), and its worst hold,
at FF, lies inside the partition (10.5 ps). Paths across the partition
boundary keep 70.8 ps of setup at SS, and no boundary path is among the 5000
worst hold endpoints.

The final stage of the top, on the partition views, gives 33.5 ps of setup
at SS for the layout of run B, on the same path. The input budget counts from
the clock of the register nearest the mean arrival. Flat, that mean takes in
the partition registers, and the reference register is clocked at 474.3 ps
(late) against 460.6 ps. The flat run therefore reads the path 13.8 ps
tighter.

Run A: skew between the levels
------------------------------

The worst paths of run A at SS in ``func`` (``bist`` had the same)::

  u_pair0/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[0]$_DFF_P_            -152.38
  u_pair2/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[2]$_DFF_P_             -73.83
  u_pair7/regs.guard$_SDFFE_PP0P_ -> u_registers.rdata[7]$_DFF_P_             -67.38
  u_pair7/banks[1].bank_unit.pair_sum[147]$_DFF_P_ -> scan_out[30]            -34.65
  u_pair4/banks[0].bank_unit.energy_unit.current_half[54]$_DFFE_PP_ -> scan_out[17]  -32.94
  u_pair0/regs.csr_ack$_SDFF_PP0_ -> u_csr.g_pair[0].u_gate_answer.gate      -32.10
  err_valid[1] -> u_west.g_port[1].u_gate_err.gate                            -25.94

All 20 failing endpoints except ``err_valid[1]`` started in a partition. Six
were the configuration read-back of ``guard`` and ``bist_fail`` into
``u_registers.rdata``, one the ``csr_ack`` answer into its clock gate, and
twelve were scan outputs, which ``func`` times at speed against the 333 ps
test budget. On the worst path the launching register in ``u_pair0`` was
clocked at 503.7 ps and the capturing register of the top at 385.4 ps.

The partition views had been timed right after ``extract_parasitics``. The
timer sees extracted wires only once the SPEF is written and read back. The
views therefore carried no wire delay, and the tree of the top was balanced
against a partition tree that was too short. Commit 04fb614 writes the views from the
SPEF read back, and the top was then placed and routed again.

One register in ten was sampled with ``report_arrival`` in a session set up
like that of the check (the sampling script is not committed), at SS, midway between
early and late.

.. list-table:: Before and after, SS
   :header-rows: 1

   * - figure
     - run A
     - run B
   * - tree path of the partition view (``max_clock_tree_path``), ps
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
   * - flat, all copies
     - 26.0
     - 8.0
     - 33.5
     - 10.5
   * - partition alone, same files (``run.sh --alone``, 11:17 and 12:38)
     - 26.0
     - 8.0
     - 33.5
     - 10.5
   * - final stage of the partition, same build (``final.summary``)
     - 9.8
     - -12.9
     - 33.5
     - 10.5
   * - sign-off, layout of run 13 (Port buffers and hold in shift mode)
     - 25.1
     - 5.5
     -
     -

Flat and alone agree exactly, at the same endpoints in all copies. In run B
the worst is ``banks[1].bank_unit.operand_coefficient[86]`` into the scan
input of ``operand_coefficient[179]`` at FF. Paths inside a partition share the clock
from its pin on, and clock reconvergence pessimism removal takes out the
part in the top, so the reserve of 6 ps in the plan for a worse flat reading
is not used. In run B the partition alone reads 7.8 ps at FF on its port path
from ``scan_in[3]``, which in the flat run is a boundary path with more slack.

The final stage of the run A build timed without wire delay, like the views.
On the build of 11:04 its worst hold at FF, from
``banks[1].bank_unit.sram_addr[5]`` into ``addr_in[5]`` of the SRAM, read
-18.0 ps with clocks of 85.2 and 99.8 ps, and the same path with the SPEF
read back, timed as ``--alone`` does, read +27.3 ps with clocks of 121.3 and
135.0 ps. This is the likely cause of the disagreement between the extracted
hold of the flow and that of sign-off at the SRAM inputs, which was then
open. The final stage of run B reads the SPEF back and agrees with the flat
run.

Bad inputs
----------

``tests/flat/run_bad.sh`` (commit 7dd1548, at 12:42, 1 min 39 s) feeds the
check three bad inputs, and passes only if each run fails with its expected
message. The final netlist of the top was rewritten at 12:43 during these runs,
which fail either way.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``shift`` at 416.667 ps, half the functional period
     - setup WNS -1741.6 ps at SS, 71,859 failing endpoints
   * - all nets renamed in the partition SPEF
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
partition, across its boundary, top-level) are the worst among the 5000
worst endpoints of each check, and ``none`` means that no such path was among
them. ``make flat-timing`` was not run at this point, because both levels
were being rebuilt in ``build/``, so these figures belong to the inputs named
above. The next section records that run.

Rerun through make
------------------

Once the layouts stood at commit b223dcb, ``make flat-timing`` and
``make flat-timing-bad`` ran on them (at commit 18ee1e2, which changes no
layout), and both passed. The figures equal those of run B, with setup 19.7 ps
at SS and hold 10.5 ps at FF in ``func`` and ``bist``, ``shift`` at 318.8 ps
and 10.5 ps, and no failing endpoint in any mode.

On the top layout of commit 290e2c8 (test_mode tree and wider M7 over the
partitions, with the partition unchanged), ``make flat-timing`` failed in
``func`` and ``bist`` with setup -16.1 ps at SS, TNS -164.1 ps and 20 failing
endpoints, all of them top-level input paths such as ``cfg_in_data[1]``
into ``u_decoder.in_data[1]``. On that path the reference register of the
mean clock arrival, which the flat run counts over the partition registers
too, is
clocked at 495.4 ps (late) and the capturing register at 409.9 ps (early),
and the data passes the port buffer and five hold buffers. Hold, ``shift``
and the FF corner pass (hold 10.5 ps at FF). The miss stands in
``signoff/pending`` as ``flat_timing``.

Top tree balanced against the partitions
----------------------------------------

The miss on the layout of commit 290e2c8 came from the clock tree of the top,
which clocked the top-level registers 32 ps ahead of the partition registers
at SS. The clock tree stage now delays the top-level part of the tree after
the tree builder has run, and run C, built with that stage, passes the flat
check in all modes at SS and FF.

Run C (run 27 in the run table) was built from scratch with four threads
in ``/var/cache/gacrux-ec/trial_flat/gates``, from the files of commit
82d821b with the clock tree stage of this section (``make BUILD=... gds-pair
abstract-ec_pair gds-top``). The partition came out identical to the one in
``build/``. Its "before" figures are those of the layout in ``build/``
(commit 290e2c8), timed again at 17:19 UTC with ``tests/flat/run.sh --out``
into the trial folder.

.. list-table:: Inputs, sha256 (first 16 digits)
   :header-rows: 1

   * - file
     - before, ``build/``
     - run C
   * - ``ec_pair/final.v``
     - 4af907960fcdbaf6
     - 4af907960fcdbaf6
   * - ``ec_pair/final.spef``
     - 9a8d2dbb5b76858e
     - 9a8d2dbb5b76858e
   * - ``gacrux_ec/final.v``
     - 4d09f2c8f9b51d02
     - 0c88587ddb9ef84e
   * - ``gacrux_ec/final.spef``
     - 47f8d9c10814c174
     - f0dbfe16cc0bc0ca

Clock arrival by group
~~~~~~~~~~~~~~~~~~~~~~

You get these figures from ``make flat-arrivals``, which loads both levels
as the flat check does, in the ``func`` mode, and writes the clock arrival
of each register that the mean counts, midway between early and late, to
``flat/func_arrivals.txt``. Run it after the flat check, which clears that
folder. The top-level port registers are those fed from an input or feeding an
output whose budget counts from the mean of ``clk``. Each partition copy holds 4,711 of
these registers, and the top 2,090, so the partitions hold 95% of the
39,778.

.. list-table:: Clock arrival at SS, ps (min to max, mean)
   :header-rows: 1

   * - group
     - before
     - run C
   * - top port registers (398)
     - 421.4 to 463.6, 437.6
     - 428.4 to 479.9, 456.1
   * - other top registers (1,692)
     - 420.1 to 442.7, 432.5
     - 427.1 to 476.5, 454.7
   * - partition registers, each copy
     - 448.2 to 484.9, copy means 455.5 to 478.2
     - 450.3 to 477.1, copy means 457.6 to 470.4
   * - partition clock pins, early to late
     - 232.4 to 286.1
     - 234.4 to 277.8
   * - mean of the top registers
     - 433.5
     - 455.0
   * - mean of the partition registers
     - 465.5
     - 465.9
   * - gap between the two means
     - 32.0
     - 10.9

At FF the gap fell from 17.9 ps (top 259.5, partitions 277.4) to 5.4 ps
(271.9 and 277.3).

Cause
~~~~~

The tree builder balances the top-level sinks against the clock pin of each
partition plus ``max_clock_tree_path`` of the view. That figure is the late
arrival of the latest register in the partition. At SS, at a pin slew of
18 ps, it reads 223.3 ps, and ``min_clock_tree_path`` of the view reads
186.6 ps, while in the flat run the partition registers sit 208.4 ps
(median) after the pin. The builder counts each partition as one sink at
that latest figure and keeps the sinks within its skew window, which was
60 ps wide as the builder reports it. It left the 2,090 top registers at the
early side of the window, 33.5 ps ahead of the partition mean at the clock
tree stage. The top alone does not see this, because its mean counts only
the top registers. Flat, the mean moves with the partitions and the
top-level inputs lose that much setup.

Four variants of the tree were built on an earlier placement of the top and
timed at SS, with the top registers read from the timer and the
partition registers taken as pin arrival plus 208.4 ps:

.. list-table:: Tree builder variants, SS, ps
   :header-rows: 1

   * - variant
     - top registers, mean
     - partition pins, midway
     - gap
   * - as built, FF and TT views read after SS
     - 440.3
     - 249.6 to 261.3
     - 23.8
   * - only the SS libraries read, or SS and FF
     - 440.3
     - 249.6 to 261.3
     - 23.8
   * - ``min_clock_tree_path`` of the view raised by 30 ps
     - 440.3
     - 249.6 to 261.3
     - 23.8
   * - ``max_clock_tree_path`` of the view raised by 30 ps
     - 462.9
     - 247.4 to 259.3
     - -0.1

The tree was the same whichever corners were read, so the builder takes
the SS view and no other corner. It follows ``max_clock_tree_path`` alone.
A later figure moves the top registers later while the pins hardly move, so
the partition pins are not reached late through the trunk.

Fix
~~~

After the tree, ``flow/cts.tcl`` measures at SS the mean arrival of the
top registers (``mean_clock_arrival`` of the constraints) and that of the
partition registers, taken as the arrival at each pin midway between early
and late plus the middle of the min and max tree paths of the view at the
pin slew. While the gap exceeds half a stage (10 ps at first), it puts one
BUFx12 ahead of each clock gate and of each top register that no gate
drives. The gated registers then move with their gates and the gating checks
keep their timing. The delay buffers are kept from later repairs. The path
of the partition through the stage is unchanged.

At the clock tree stage of run C the delay buffers took the gap from 33.5 ps
to 11.1 ps in one round. The other figures of the stage are close to those of
the layout in ``build/``, which was placed the same way:

.. list-table:: Clock tree stage of the top
   :header-rows: 1

   * - figure
     - ``build/``
     - run C
   * - delay buffers
     - none
     - 44
   * - setup WNS at SS after the repairs, ps
     - 30.4
     - 26.2
   * - hold WNS at FF, ps
     - 5.5
     - 9.1
   * - hold cells added
     - 230
     - 212
   * - clock pin slew at TT, ps
     - 33.1
     - 32.9

A first version put the buffer at each register leaf (224 buffers) and left
the gates where they were. It closed the gap as well (flat 8.3 ps at SS),
but the gating checks on the inputs lost the stage, and the flat setup at SS
was 5.0 ps, on ``err_valid[1]`` into the enable of
``u_west.g_port[1].u_gate_err``. Its sign-off slack item read 10.6 ps of
setup and 12.8 ps of hold.

Hold buffers on the top's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold check of an input counts from the early arrival of the reference
register nearest the mean against the late arrival of the capturing
register, and the two clock paths get no common-path credit. On
``cfg_in_data[1]`` at FF, on the final layout of run C, the reference is clocked
at 260.0 ps (early) and ``u_decoder.in_data[1]`` at 287.1 ps (late), which
with the 8 ps of hold uncertainty and 3.7 ps of hold time requires
38.9 ps of data delay. The port buffer and the logic give 36.7 ps. The
repair at the clock tree stage, with its 6 ps margin, found the path short
at FF and added two hold buffers, and the global route stage added one more
where it pads endpoints that meet hold with little room. The layout of
commit 290e2c8 had two from the clock tree stage and three from global
route.

.. list-table:: ``cfg_in_data[1]`` into ``u_decoder.in_data[1]``, top alone, ps
   :header-rows: 1

   * - figure
     - before
     - run C
   * - hold buffers
     - 5
     - 3
   * - their delay at FF
     - 64.6
     - 34.6
   * - hold slack at FF, final
     - 49.4
     - 32.4
   * - setup slack at SS, final
     - 29.2
     - 84.5

Balancing does not remove the first two, because the reference and the
capturing register are both top registers and move together. The top
alone requires them at FF regardless of the gap to the partitions. Without any
of the three the path would read -2.2 ps at FF. The third is padding beyond
the margins, which only a change to the repair in the global route stage
would drop.

Results
~~~~~~~

.. list-table:: Flat slack, ps (failing endpoints in brackets)
   :header-rows: 1

   * - mode
     - layout
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``, ``bist``
     - before
     - -16.2 (20)
     - 33.5
     - 141.7
     - 10.5
   * - ``shift``
     - before
     - 308.4
     - 33.5
     - 559.9
     - 10.5
   * - ``func``, ``bist``
     - run C
     - 20.5
     - 31.7
     - 157.4
     - 9.9
   * - ``shift``
     - run C
     - 323.0
     - 31.7
     - 569.9
     - 9.9

In run C the worst setup at SS lies inside a partition (20.5 ps, as before),
top-level paths keep 23.5 ps, and boundary paths 71.2 ps. The worst hold at
FF is top-level (9.9 ps), and that of the partition stays at 10.5 ps.
The rerun of the layout in ``build/`` read -16.2 ps where the record above
gives -16.1 ps.

.. list-table:: Top alone, run C, ps
   :header-rows: 1

   * - timing
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - final stage (``final.summary``)
     - 21.9
     - 31.7
     - 156.2
     - 9.9
   * - sign-off, slack item
     - 34.5
     - 31.6
     - 161.4
     - 8.1

The slack and clocks items of sign-off ran on the layout of run C
(``signoff run ... --only slack,clocks -j 4``, with a copy of
``signoff/gacrux_ec.toml`` whose files and partition views point at the
trial folder), and both passed. Sign-off times the partitions by their
views, so these figures are those of the top alone. Its worst hold at FF is
an input path too, from ``afe_sample[46]`` into
``u_west.g_port[0].afe[46]``.

.. list-table:: Clocks item of sign-off, ``func``
   :header-rows: 1

   * - figure
     - run 21 (commit 290e2c8)
     - run C
     - limit
   * - port registers from the mean at SS, worst, ps
     - 35.3
     - 28.8
     - 41.7
   * - clock pin slew at TT, ps
     - 47.5
     - 39.9
     - 60
   * - clock latency, skew, ps
     - 447.0, 65.6
     - 464.6, 80.0
     -

Not checked here
~~~~~~~~~~~~~~~~

Only the slack and clocks items of sign-off ran on run C, and no whole run.
The flat check ran at SS and FF only, and ``make flat-timing-bad`` was not
run again, since the check itself did not change. The arrival figures are
those of the ``func`` mode. The tree builder variants were timed at the
clock tree stage on placement estimates, not routed. The layout of run C is not
the one in ``build/``, so the miss listed for the flat check stays open
until both levels are rebuilt there with this clock tree stage.
