Memory BIST on the whole netlist
================================

Sign-off simulates the partitions only as RTL at the top, so the BIST of all
16 SRAMs was run on the netlists of the whole design: the routed top with all
eight copies of the routed partition as gates, each with its two SRAMs in
their simulation model. Every run passed. The planted stuck bit was flagged
in its own SRAM alone, and no SRAM was flagged without it.

What ran
--------

``tests/bist/run.sh`` (commit 78a8341) builds the netlist once for every
gate-level run, without fillers, decaps and taps, and simulates the bench
with the cells at zero delay and the scan controls held at 0. A probe bound
to every SRAM model counts the rows that were written with all ones, written
with all zeros and read. Two runs are made from each of four starting states
of the cells' flops and latches (random with seeds 1, 2 and 3, and all ones):

- ``+test=tap``, whose start-up BIST must end done with no flag, read both on
  the configuration stream and through the TAP
- ``+test=bist``, which plants a stuck-at-0 on bit 37 of pair 5's bank 1
  (flag bit 11, 000800) and then a stuck bit in every SRAM (00ffff)

The bench judges each run itself. The script also requires ``BENCH PASS``,
the exact flags of each BIST run, and all 64 rows of every SRAM written both
ways and read.

Inputs were the final views in the build folder, copied for the power check
at the same time: the top's ``final.v`` (sha256 4c346a32e3bb1b43) and the
partition's ``final.v`` (sha256 9d9415a79bbc1b0e), whose RTL includes the
clock gates of commit f13b9a0. The netlists hold 8 partitions of 2 SRAMs
each, with 31,566 cells in a partition and 10,399 in the top.

Results
-------

Every run ended ``BENCH PASS``, and the script printed::

  bist: fault_random1, +test=bist, cells starting random:1
    5 s, BIST runs ended with flags 000800 00ffff, expected 000800 00ffff
  ...
  bist: 60 s in all, logs in build/gates/final/bist
  bist: PASS, 16 SRAMs flagged as expected with and without the planted fault

.. list-table:: Every SRAM, the same in all four starts
   :header-rows: 1

   * - SRAM
     - rows written with ones, with zeros, read
     - flag without a fault
     - flag with the stuck bit
     - flag with every SRAM faulted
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

``tests/bist/run_bad.sh`` fails the check as it must, in 38 s: with the clean
expectation given for the planted fault (``BIST flags 000800 00ffff,
expected 000000 00ffff``), and on a partition netlist whose bank 0 SRAM has
its chip enable tied low (the bench fails, the flags read 00XXXX, and the
probe finds every bank 0 SRAM with rows not reached).

What did not run
----------------

- Timing: the cells run at zero delay, without SDF, so the runs show
  function only.
- A four-state start. From unknown flops the bench's BIST test failed on an
  earlier netlist of the whole design, the synthesized top with the routed
  partition (ec_sample moves between samples, and the watchdog ends the run
  after 90,035 cycles), and it fails on the RTL too (BIST_STATUS reads
  01000000 while TCK is stopped). In that part of the test the TAP is never reset, and its
  unknown state reaches the BIST sequencer through the request synchronizer.
  The runs therefore start from random and all-ones states, as sign-off's
  netlist runs do.
- ``make bist-netlist`` itself was not run for the figures above, since the
  target would have rebuilt the layouts from the working tree first.

Rerun through make
------------------

Once the layouts stood at commit b223dcb, ``make bist-netlist`` and
``make bist-netlist-bad`` ran on them (at commit 18ee1e2, which changes no
layout), and both passed::

  BIST runs ended with flags 000800 00ffff, expected 000800 00ffff
  bist: PASS, 16 SRAMs flagged as expected with and without the planted fault
