Idle to full-load power
=======================

The specification's target for low-power idle is at most 15% of the
standard-cell power at full load, at SS, from the idle and
sustained runs of the testbench (Gacrux-EC plan, section Test and low-power idle). On the
routed netlists of the whole design, idle takes **13.58%** of full load,
which meets the target. The first measurement, before the partition gated
its input and register branches, gave 15.34%.

How it is measured
------------------

``tests/power/run.sh`` (commit afee70c) simulates the netlist of the whole
design: the top and all eight copies of the partition as gates, with the 16
SRAMs in their simulation model. Fillers, decaps and taps are left out, since
they have no function. The cells start from random states (seed 1), and the
bench seed is 1.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - window
     - length
   * - idle
     - ``+test=idle``
     - ``idle_from_ns`` to ``idle_to_ns``, 4,409 to 12,035 ns
     - 9,151 cycles, 8 refresh bursts
   * - full load
     - ``+test=workload +cycles=6000``
     - ``workload_from_ns`` plus 20 frames (100 ns) to ``workload_to_ns``,
       1,938 to 6,936 ns
     - 5,997 cycles

Each run is simulated once to find its window and see ``BENCH PASS``, then
again up to the end of the window with the activity of all nets recorded over
the window. The simulator writes activity by net, so each cell pin is given
the activity of its net (``tests/power/saif_pins.py``). Power is reported at
SS with the SS libraries of all three Vt flavours, the functional
constraints, propagated clocks, the top SPEF and the partition SPEF read
into each of its eight copies (``tests/power/power.tcl``). Standard-cell
power is the sum of the sequential, combinational and clock groups. The
SRAMs form the macro group and are reported separately.

Inputs were the final views in the build folder, copied at the start of the
run: the top's ``final.v`` and ``final.spef`` (sha256 4c346a32e3bb1b43 and
9a89c6a7faf50efb) and the partition's ``final.v`` and ``final.spef``
(9d9415a79bbc1b0e and 0f7e255e98e2c95f). The partition RTL includes the
clock gates of commit f13b9a0. All 1,038,445 pins were annotated from the
activity. All drivers have parasitics except 198 full-adder ``CON`` outputs
that drive no net and one tie cell in each partition.

Figures
-------

The run printed::

  power: idle: standard cells 13.325 mW, of which clock network 4.475 mW (33.6%), SRAM macros 11.551 mW apart, 100.00% of pins annotated
  power: full load: standard cells 98.106 mW, of which clock network 15.517 mW (15.8%), SRAM macros 56.398 mW apart, 100.00% of pins annotated
  FIGURE idle_ratio_pct 13.58
  power: PASS, idle 13.58% of full load, at most 15%

.. list-table:: Power at SS, mW
   :header-rows: 1

   * - figure
     - first measurement, idle
     - first measurement, full load
     - routed, idle
     - routed, full load
   * - sequential
     - 5.663
     - 35.343
     - 3.724
     - 33.619
   * - combinational
     - 4.761
     - 46.005
     - 5.127
     - 48.970
   * - clock network
     - 4.346
     - 14.908
     - 4.475
     - 15.517
   * - **standard cells**
     - **14.770**
     - **96.256**
     - **13.325**
     - **98.106**
   * - clock network share
     - 29.4%
     - 15.5%
     - 33.6%
     - 15.8%
   * - SRAM macros, not counted
     - 11.552
     - 56.472
     - 11.551
     - 56.398
   * - **idle / full load**
     - **15.34%**
     -
     - **13.58%**
     -

The first measurement took the top netlist from its clock tree stage, with
no parasitics, and the routed netlist and SPEF of the partition from the final
stage at commit 80ab4fe, before commit f13b9a0. Its steps were those of the
check, run by hand with the scripts of commits 2bb90f1 and df6a7eb.

On the first views, the full 30,000-cycle workload of the bench (1,938 to
26,928 ns) gave 96.741 mW at full load, 0.5% more than the 6,000-cycle run,
so the check keeps the shorter run.

Where idle power goes
---------------------

In the routed idle run, 11.83 mW is inside the partitions and 1.49 mW in the
top-level cells. In the partitions, buffers and inverters take 5.54 mW, most
of them in the clock tree, flip-flops 3.28 mW and other logic 2.95 mW.
Leakage is 2.80 mW of the 13.33 mW.

.. list-table:: Flip-flops whose clock toggles in every idle cycle
   :header-rows: 1

   * - level
     - flip-flops
     - first measurement
     - routed
   * - each partition
     - 4,709
     - 440
     - 225
   * - top
     - 2,190
     - 358
     - 358

A further 2,300 flip-flops in each partition and 676 in the top are clocked
part of the time, during the refresh bursts.

Times
-----

On the routed views the check took 410 s with four simulator threads. The
netlist build took 16 s, each window run about 5 s, the idle activity run 3 min
16 s and the full-load one 1 min 41 s, each pin conversion about 25 s and
each power report about 19 s. The activity files are 14 MB by net and 55 MB
by pin. ``tests/power/run_bad.sh`` fails the check as intended, in 6 min
25 s on a busy machine. It measures the workload window as idle (``idle
is 100.00% of full load``) and reads the activity one level too high
(``only 0.00% of pins annotated``).

What was not measured
---------------------

- Glitches. The cells run at zero delay, and combinational power counts only
  the settled toggles in both runs.
- Only the slow corner, and one seed for the bench and for the start state.
- ``make power-ratio`` itself was not run for the figures above, since the
  target would have rebuilt the layouts from the working tree first.

Rerun through make
------------------

Once the layouts stood at commit b223dcb, ``make power-ratio`` and
``make power-ratio-bad`` ran on them as steps in the list of
``scripts/signoff.sh`` (at commit 18ee1e2, which changes no layout). They gave 13.309 mW idle
against 98.114 mW at full load, **13.57%**, with all pins annotated, and
the bad-input run failed on each bad input as intended::

  power: PASS, idle 13.57% of full load, at most 15%
  power_bad: PASS, the check failed on every bad input

On the top layout of commit 290e2c8, with the partition unchanged, the
same target gave 13.416 mW idle against 98.224 mW at full load, **13.66%**.
