Whole sign-off at closure
=========================

Run 33 is one ``make signoff`` from a clean clone of commit 0fc3ae5, with
``build`` linked to an empty folder (``/var/cache/gacrux-ec/release``). It
built both levels to GDS and the hand-off views, ran the whole sign-off of the
partition with the own checks beside it, and then the whole sign-off of the top.
Both levels ended SIGNOFF PASS and all own checks passed::

  == build: make gds-pair abstract-ec_pair gds-top handoff
     pass (413 s)
  == signoff_pair: signoff run signoff/ec_pair.toml -j 7 --record
     pass
  == own_checks: waiting for the own checks (log build/signoff_steps/own_checks.log)
     pass
     | 15 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec.toml -j 8 --record
     pass (3419 s)

  signoff_pair: SIGNOFF PASS ec_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff_top: SIGNOFF PASS gacrux_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  4 passed, 0 failed

The run began at 19:09 UTC and ended at 20:40 UTC. The pending list was
empty. The figures of both runs are in ``runs/signoff.csv``.

Commit d653d23 added a supply connection of the test-control tree cells at
detailed placement, which only the supply check of the placed partition in CI
needed. A rebuild with it gave final DEF, GDS and netlists of both levels
byte for byte equal to this run's (sha256 of the top's ``final.gds``
e53782f1f44de87d, of the partition's 6cfb3dbcd0f67948).

Partition
---------

::

  PASS  slack        54 of 54 items passed, 355 s
        note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed, 1532 s
  PASS  drc          3 of 3 items passed, 1295 s
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1458 s

Top
---

::

  PASS  electrical   19 of 19 items passed, 760 s
  PASS  slack        54 of 54 items passed, 763 s
        note: timed by the project's Liberty views as given, not flat: ec_pair
  PASS  power        4 of 4 items passed, 849 s
        note: each ec_pair counts with the 23.08 mW of its own run
  PASS  ir           2 of 2 items passed, 1340 s
        note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 480 points of power.sources
  PASS  mutants      2 of 2 items passed, 1945 s
  PASS  drc          3 of 3 items passed, 3407 s
        note: the deck ran on 308 of the die's 1536 windows; --seed draws others
        note: 478609 markers lie in 14 rules that stock blocks break too, and are not judged

Results
-------

.. list-table:: Before (the top's last whole run, layout of commit 290e2c8) and this run
   :header-rows: 1

   * - figure
     - before
     - commit 0fc3ae5
   * - partition verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - top verdict
     - SIGNOFF FAIL, 26 passed (ir, drc, electrical failed)
     - SIGNOFF PASS, 29 passed
   * - partition setup at SS, hold at FF
     - +23.6 ps, +6.5 ps (SRAM derated 10%)
     - +23.6 ps, +8.4 ps (SRAM derated by corner)
   * - top setup at SS, hold at FF
     - +8.5 ps, +12.8 ps
     - +21.4 ps, +12.2 ps
   * - flat setup at SS, hold at FF, worst mode
     - -16.1 ps (20 failing), +10.5 ps
     - +13.2 ps, +9.0 ps
   * - top IR drop, VDD and VSS at 1 x peak
     - 1.49%, 0.87%
     - 0.94%, 0.91%
   * - partition IR drop
     - 0.268%
     - 0.268%
   * - worst slew of a test control at SS
     - 1.35 ns (``test_mode``)
     - within 0.32 ns (electrical passes)
   * - M7.W.2 faults in the 308 windows
     - 226
     - 0
   * - power at SS, partition and top
     - 23.16 mW, 187.9 mW
     - 23.08 mW, 187.3 mW
   * - cells, partition placed and top placed
     - 31,565, 10,661
     - 32,181, 10,982

The drops of the top and of the partition add to 1.21% at the peak, and to
about 1.5% at 1.25 times the peak, against 3%.

.. list-table:: Own checks of this run
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 8.99% of 268,430 cells (partition 9.11%, top 6.22%)
   * - scan shift
     - 34 chains at the top, 0 bits wrong
   * - four-state reset
     - 0 of 3,000 ``clk`` and 61 ``tck`` cycles with an unknown output
   * - error crossing
     - 7 cycles
   * - flat timing
     - every mode at SS and FF passes, setup +13.2 ps at SS, hold +9.0 ps at FF
   * - BIST netlist
     - 16 SRAMs, the planted fault flagged alone, and each SRAM faulted in turn
   * - policy at the frame rate
     - guard crossing within 7 cycles on both pairs, against 12
   * - idle power
     - 13.29% of full load (12.97 mW against 97.60 mW at SS)

The failing variant of each own check failed as intended.

Two things are not shown by this run. The drc deck sampled only 308 of the
top's 1,536 windows and 36 of the partition's 150, and the SRAM figures
remain estimates because the SRAM has only a typical view.
