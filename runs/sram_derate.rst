SRAM derated by corner
======================

Cause
-----

``fakeram7_64x256`` has a typical view only, with 218 ps from clock to read
data and 50 ps of setup and of hold. The partition constraints derated its
delays by 10% each way at all corners and left its pin checks as they were.
The standard cells of the PDK are about 1.39 times slower at SS than at TT.
At SS the read data was therefore timed at 240 ps where the PDK trend gives
about 304 ps, and the SRAM inputs were checked against 50 ps where the
flip-flop trend gives about 68 ps of setup and 64 ps of hold.

Derivation
----------

``python3 doc/derive_sram_derate.py`` compares each delay table of the
RVT, LVT and SLVT libraries of the PDK, and the setup and hold tables of the
flip-flops, point by point with TT. The rule that turns the medians into
factors is given in Gacrux-EC plan, section SRAM corner model. The script
printed::

  SS against TT
    delay table: median 1.393, 5% to 95% 1.252 to 1.552, 1511779 points
    setup: median 1.354, 5% to 95% 1.022 to 1.773, 18023 points
    hold: median 1.287, 5% to 95% 0.951 to 1.849, 9779 points
  FF against TT
    delay table: median 0.754, 5% to 95% 0.681 to 0.834, 1511779 points
    setup: median 0.800, 5% to 95% 0.597 to 1.107, 18023 points
    hold: median 0.826, 5% to 95% 0.575 to 1.154, 9779 points
  SRAM factors
    corner  late delay  early delay  setup check  hold check
    SS            1.47         0.90         1.43        1.36
    TT            1.10         0.90         1.10        1.10
    FF            1.10         0.71         1.10        1.10
    SS+FF         1.47         0.71         1.43        1.10

To find which check derate reaches which check, each was set to 2.0 on the
SRAM alone, on the signed-off layout at SS. The early check derate moved the
hold slack at ``addr_in[4]`` of bank 0 from 97.9 to 47.9 ps and left its
setup slack at 529.7 ps. The late check derate moved setup to 479.7 ps and
left hold at 97.9 ps. A hold factor above 1 is therefore the pessimistic
one. The global 0.95 and 1.05 derates reach no check, since the hold time of
an ``SDFHx1`` read 5.97 ps with and without them.

Fix
---

The derate section of the common constraints of the partition sets all four
factors for the corner of the session. Sign-off names the corner in
``SIGNOFF_CORNER`` and the timing views of the partition in ``CORNER``. All
other sessions, such as the flow stages from synthesis to the final
timing, take the late factors of SS and the early factors of FF.
``signoff run signoff/ec_pair.toml --only sdc -j 4`` on the layout in
``build`` passed all 29 items with the new constraints, the ``derate`` item
of each mode included, at hold check derates of 1.36 and 1.10.

Flat timing read one SDC for SS and FF together and then set the SRAM back
to 0.90 and 1.10. It now defines one mode for each corner and reads the SDC
once for each with ``CORNER`` set. At the top level, whose constraints leave
the SRAMs to the partition views, it takes the factors from the
partition constraints. A copy of the script with two path reports added
read, on the trial layout below, 320.46 ps from clock to read data and 71.5
and 68.0 ps of setup and hold at the SRAM at SS, and 239.8, 55.0 and 55.0 ps
at FF, as the factors give.

Worst SRAM paths
----------------

The signed-off partition (``build/signoff/ec_pair``, layout of commit
b223dcb) was timed in ``openroad`` with the sign-off libraries and SPEF of
each corner, once with the constraints of commit 42114e3 (before) and once
with those of this change (after, run 23). The trial layout (run 24, below) was
timed likewise on its sign-off SPEF. ``func`` and ``bist`` gave the same
figures in all cases.

.. list-table:: Worst SRAM paths, slack in ps
   :header-rows: 1

   * - path
     - corner
     - signed-off layout, before
     - signed-off layout, after
     - trial layout
   * - read data to a register, setup
     - SS
     - 217.0
     - 136.3
     - 102.7
   * - read data to a register, setup
     - FF
     - 392.6
     - 392.6
     - 376.2
   * - read data to a register, hold
     - SS
     - 158.7
     - 158.7
     - 140.6
   * - read data to a register, hold
     - FF
     - 170.7
     - 129.3
     - 118.7
   * - register to an SRAM input, setup
     - SS
     - 108.9
     - 87.4
     - 83.6
   * - register to an SRAM input, setup
     - FF
     - 437.2
     - 432.2
     - 407.4
   * - register to an SRAM input, hold
     - SS
     - 97.9
     - 79.9
     - 96.9
   * - register to an SRAM input, hold
     - FF
     - 21.9
     - 16.9
     - 25.3
   * - whole partition, setup
     - SS
     - 23.6
     - 23.6
     - 12.0
   * - whole partition, hold
     - FF
     - 6.5
     - 6.5
     - 13.6

The worst read path ends at ``bist_fail`` in every case. The read data keeps
at least 102 ps at SS with the new factors, so no register is needed after
it.

Trial layout
------------

``make BUILD=/var/cache/gacrux-ec/trial_sram THREADS=4 gds-pair
abstract-ec_pair`` built the partition from commit 42114e3 with the
constraints of this change (run 24). The same commit with its original
constraints, built to the final stage in
``/var/cache/gacrux-ec/trial_sram/base``, gave a DEF byte for byte equal to
the signed-off one, so the signed-off layout stands for the old constraints.

.. list-table:: Partition by stage
   :header-rows: 1

   * - figure
     - flat 10%
     - by corner
   * - cells after the clock tree
     - 31,150
     - 31,793
   * - hold buffers at the clock tree
     - 910
     - 1,198
   * - cells after global route
     - 31,565
     - 32,270
   * - cells added by the ECO
     - 0
     - 114
   * - final, setup at SS
     - 20.5 ps
     - 5.4 ps
   * - final, hold at FF
     - 10.5 ps
     - 13.7 ps

The worst setup path at SS in the trial layout runs from ``pair_sum`` to
``bank_sum`` inside bank 0, not through the SRAM. The trial has 2.2% more
cells, 288 more of them hold buffers, and this datapath lost about 11 ps at
sign-off. Which change of placement cost it was not traced. Detailed routing
and fill left no marker.

``signoff run`` of a copy of ``signoff/ec_pair.toml`` whose ``[files]``
point at the trial folder, with ``--only slack,electrical,sdc,constrained
-j 4``::

  PASS  electrical   19 of 19 items passed, 604 s
  PASS  slack        54 of 54 items passed, 605 s
          note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
  PASS  constrained  26 of 26 items passed, 1078 s
  PASS  sdc          29 of 29 items passed, 1079 s
  figures: period_ns=0.83333 setup_slack_ns=0.011961 hold_slack_ns=0.013587 timed_endpoints=34838

.. list-table:: Sign-off slack in ``func`` and ``bist``, ps
   :header-rows: 1

   * - corner
     - setup, signed-off layout
     - setup, trial layout
     - hold, signed-off layout
     - hold, trial layout
   * - SS
     - 23.6
     - 12.0
     - 32.6
     - 37.3
   * - TT
     - 229.5
     - 187.3
     - 18.0
     - 22.5
   * - FF
     - 275.1
     - 243.8
     - 6.5
     - 13.6

Not checked
-----------

The SRAM has no view at SS or FF, so all figures at its pins remain
estimates, and no run can check the factors themselves. The whole sign-off
was not run on the trial layout, and the top was not rebuilt on its views.
Flat timing of the top ran only on the layouts in ``build``, where its SRAM
paths do not bind. It read -16.2 ps of setup at SS on the top input paths,
where it read -16.1 before, because each corner now picks its reference
register for the port budgets, as sign-off does. ``shift`` gave the same
figures as before.
