Memory BIST on the whole netlist
================================

Sign-off simulates the partitions only as RTL at the top, so the BIST of all
16 SRAMs was run on the netlists of the whole design. These are the routed top with
all eight copies of the routed partition as gates, each with its two SRAMs in
their simulation model. All runs passed. The planted stuck bit was flagged
in the faulted SRAM alone, and no SRAM was flagged without it.

What ran
--------

``tests/bist/run.sh`` (commit 78a8341) builds the netlist once for all
gate-level runs, without fillers, decaps and taps, and simulates the bench
with the cells at zero delay and the scan controls held at 0. A probe bound
to each SRAM model counts the rows that were written with all ones, written
with all zeros and read. Two runs are made from each of four starting states
of the flops and latches (random with seeds 1, 2 and 3, and all ones):

- ``+test=tap``, whose start-up BIST must end done with no flag, read both on
  the configuration stream and through the TAP
- ``+test=bist``, which plants a stuck-at-0 on bit 37 of bank 1 in pair 5
  (flag bit 11, 000800) and then a stuck bit in each SRAM (00ffff)

The bench judges each run itself. The script also requires ``BENCH PASS``,
the exact flags of each BIST run, and all 64 rows of each SRAM written both
ways and read.

Inputs were the final views in the build folder, copied for the power check
at the same time. They are the top ``final.v`` (sha256 4c346a32e3bb1b43) and
the partition ``final.v`` (sha256 9d9415a79bbc1b0e), whose RTL includes the
clock gates of commit f13b9a0. The netlists hold 8 partitions of 2 SRAMs
each, with 31,566 cells in a partition and 10,399 in the top.

Results
-------

All runs ended ``BENCH PASS``, and the script printed::

  bist: fault_random1, +test=bist, cells starting random:1
    5 s, BIST runs ended with flags 000800 00ffff, expected 000800 00ffff
  ...
  bist: 60 s in all, logs in build/gates/final/bist
  bist: PASS, 16 SRAMs flagged as expected with and without the planted fault

.. list-table:: All SRAMs, the same in all four starts
   :header-rows: 1

   * - SRAM
     - rows written with ones, with zeros, read
     - flag without a fault
     - flag with the stuck bit
     - flag with all SRAMs faulted
   * - pair 0 to 7, bank 0
     - 64, 64, 64
     - 0
     - 0
     - 1
   * - pair 0 to 4 and 6 to 7, bank 1
     - 64, 64, 64
     - 0
     - 0
     - 1
   * - pair 5, bank 1
     - 64, 64, 64
     - 0
     - 1
     - 1

Each run takes 5 to 15 s, the four ``+test=bist`` runs of 27,200 cycles
included, and the whole check 60 s with four simulator threads.

``tests/bist/run_bad.sh`` fails the check as intended, in 38 s. It fails with
the clean expectation given for the planted fault (``BIST flags 000800 00ffff,
expected 000000 00ffff``) and on a partition netlist whose bank 0 SRAM has
its chip enable tied low. In the second case the bench fails, the flags read
00XXXX, and the probe finds all bank 0 SRAMs with rows not reached.

What did not run
----------------

- Timing. The cells run at zero delay, without SDF, and the runs show
  function only.
- A four-state start. From unknown flops the BIST test of the bench failed on an
  earlier netlist of the whole design, the synthesized top with the routed
  partition (ec_sample moves between samples, and the watchdog ends the run
  after 90,035 cycles), and it fails on the RTL too (BIST_STATUS reads
  01000000 while TCK is stopped). In that part of the test the TAP is never
  reset, and its unknown state reaches the BIST sequencer through the request synchronizer.
  The runs therefore start from random and all-ones states, as the netlist
  runs of sign-off do.
- ``make bist-netlist`` itself was not run for the figures above, since the
  target would have rebuilt the layouts from the working tree first.

Rerun through make
------------------

Once the layouts stood at commit b223dcb, ``make bist-netlist`` and
``make bist-netlist-bad`` ran on them (at commit 18ee1e2, which changes no
layout), and both passed::

  BIST runs ended with flags 000800 00ffff, expected 000800 00ffff
  bist: PASS, 16 SRAMs flagged as expected with and without the planted fault

A fault in each SRAM in turn
----------------------------

The runs above plant the stuck bit in pair 5's bank 1 only. The check now
also plants it in each of the 16 SRAMs in turn, with the
``+fault_sram=PAIR:BANK`` option of the bench, and requires the flag of that
SRAM alone in the first BIST run and all flags in the second. Without the option the
bench plants the fault in pair 5's bank 1 as before, and the sign-off runs of
the bench are unchanged. Each run takes about 5 s, so the 16 runs start from
one state of the cells (random with seed 1) instead of four. The runs from
four starts with the fault in pair 5's bank 1, and the clean start-up BIST
of each, are kept as they were.

You can run a subset by listing the SRAMs in ``BIST_FAULT_SRAMS`` (for
example ``2:0 7:1``), or none with ``none``. ``BIST_SRAM_START`` sets the
start state of these runs.

Run 28 made the check with ``tests/bist/run.sh`` from the working tree on commit
d44c8a8 with this change, on the netlists of run 27 (``trial_flat``, built
from the files of commit 82d821b), copied to
``/var/cache/gacrux-ec/trial_own/netlists`` because the layouts in
``build/`` were being rebuilt. The top ``final.v`` has sha256
53d54bc9b23f5c50 and the partition ``final.v`` 4af907960fcdbaf6, with
31,565 cells in a partition and 10,932 in the top. The logs are in
``/var/cache/gacrux-ec/trial_own/bist``. All runs ended ``BENCH PASS``::

  bist: sram2_0_random1, +test=bist +fault_sram=2:0, cells starting random:1
    5 s, BIST runs ended with flags 000010 00ffff, expected 000010 00ffff
  ...
  bist: 113 s in all, logs in /var/cache/gacrux-ec/trial_own/bist
  bist: PASS, 16 SRAMs flagged as expected with and without the planted fault, 16 SRAMs faulted in turn

.. list-table:: Flags of the first BIST run, with the stuck bit in one SRAM
   :header-rows: 1

   * - faulted SRAM
     - flags read
     - expected
     - rows written with ones, with zeros, read, in each SRAM
   * - pair 0, bank 0
     - 000001
     - 000001
     - 64, 64, 64
   * - pair 0, bank 1
     - 000002
     - 000002
     - 64, 64, 64
   * - pair 1, bank 0
     - 000004
     - 000004
     - 64, 64, 64
   * - pair 1, bank 1
     - 000008
     - 000008
     - 64, 64, 64
   * - pair 2, bank 0
     - 000010
     - 000010
     - 64, 64, 64
   * - pair 2, bank 1
     - 000020
     - 000020
     - 64, 64, 64
   * - pair 3, bank 0
     - 000040
     - 000040
     - 64, 64, 64
   * - pair 3, bank 1
     - 000080
     - 000080
     - 64, 64, 64
   * - pair 4, bank 0
     - 000100
     - 000100
     - 64, 64, 64
   * - pair 4, bank 1
     - 000200
     - 000200
     - 64, 64, 64
   * - pair 5, bank 0
     - 000400
     - 000400
     - 64, 64, 64
   * - pair 5, bank 1
     - 000800
     - 000800
     - 64, 64, 64
   * - pair 6, bank 0
     - 001000
     - 001000
     - 64, 64, 64
   * - pair 6, bank 1
     - 002000
     - 002000
     - 64, 64, 64
   * - pair 7, bank 0
     - 004000
     - 004000
     - 64, 64, 64
   * - pair 7, bank 1
     - 008000
     - 008000
     - 64, 64, 64

The second BIST run of each of these runs read 00ffff. The eight runs
from four starts gave the same results as before (000000 without a fault,
000800 and 00ffff with it), and all 24 runs took 113 s together on four
simulator threads, against 60 s for the eight runs alone.

``tests/bist/run_bad.sh`` gained a third bad input, a partition netlist in
which the names of the two SRAMs are swapped, so that a fault planted by
name in bank 0 lands in the macro that BIST reports as bank 1. It ran with
the fault in pair 2's bank 0 only, and the check failed as intended::

  bist: FAIL, sram2_0_random1: BIST flags 000020 00ffff, expected 000010 00ffff

The two earlier bad inputs still fail as before (``BIST flags
000800 00ffff, expected 000000 00ffff``, and bank 0 SRAMs with rows not
reached). ``run_bad.sh`` took 54 s and ended ``bist_bad: PASS``.

With the bench of this change (the option above and the ``policy_frame``
test of the policy record), the bench check of sign-off passed on both levels
(``--only bench``, 13 of 13 items on the partition and 14 of 14 on the top,
in ``/var/cache/gacrux-ec/trial_own/so_pair`` and ``so_top``), with the same
bench figures as the last sign-off of the top.

``make bist-netlist`` itself was not run, since it would take the netlists of
``build/``, and the per-SRAM runs from the three other start states were not
run either.
