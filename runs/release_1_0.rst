Release 1.0
===========

Run 34 is the release run: one ``make signoff RELEASE=1`` from a clean clone
of commit ba32021, with ``build`` linked to an empty folder
(``/var/cache/gacrux-ec/release``). It built both levels to GDS and the
hand-off views, ran the whole sign-off of each level under the sign-off
command's release bars (``--release``), and ran the own checks beside the
partition's sign-off. A release run fails on any open item and compares its
figures with ``runs/signoff.csv``, which holds those of run 33.

The first attempt passed ``--release`` together with ``--record`` and
stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit ba32021 passes ``--release`` in place of ``--record`` when
``RELEASE`` is set. Before it stopped, that attempt had built both levels,
and its top and partition GDS and the top's DEF had the same sha256 as those
of run 33 (e53782f1f44de87d, 6cfb3dbcd0f67948 and 945618730e109361), so the
comment and document changes since commit 0fc3ae5 left the layout as it was.

The run
-------

It took 103 minutes. The build took 523 s, the partition's sign-off 1977 s
and the top's 3705 s, of which ``drc`` was most. The own checks ran beside
the partition's sign-off and ended before it::

  == build: make gds-pair abstract-ec_pair gds-top handoff
     pass (523 s)
  == signoff_pair: signoff run signoff/ec_pair.toml -j 7 --release
     pass (1977 s)
  == own_checks: waiting for the own checks (log build/signoff_steps/own_checks.log)
     pass
     | 17 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec.toml -j 8 --release
     pass (3705 s)

  signoff_pair: SIGNOFF PASS ec_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF PASS gacrux_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the ``record`` check is judged too, which is why
each level counts one check more than in run 33. It held the figures to
``runs/signoff.csv``::

  PASS  record       22 of 22 items passed, 0 s
  figures: ... power_mw=187.31 period_ns=0.83333 setup_slack_ns=0.021385 hold_slack_ns=0.012196 ...

Results
-------

.. list-table:: Run 33 (commit 0fc3ae5) and run 34 (commit ba32021)
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - partition verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed, release bars
   * - top verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, release bars
   * - partition setup at SS, hold at FF
     - +23.6 ps, +8.4 ps
     - +23.6 ps, +8.4 ps
   * - top setup at SS, hold at FF
     - +21.4 ps, +12.2 ps
     - +21.4 ps, +12.2 ps
   * - flat setup at SS, hold at FF, all modes
     - +13.2 ps, +9.0 ps
     - +13.2 ps, +9.0 ps
   * - partition IR drop, VDD and VSS
     - 0.257%, 0.268%
     - 0.257%, 0.268%
   * - top IR drop, VDD and VSS
     - 0.944%, 0.905%
     - 0.944%, 0.905%
   * - power at SS, partition and top
     - 23.08 mW, 187.3 mW
     - 23.08 mW, 187.3 mW
   * - idle power, share of full load
     - 13.29%
     - 13.29%
   * - SLVT share
     - 8.99%
     - 8.99%
   * - error crossing, and at the frame rate
     - 7 cycles, 7 cycles
     - 7 cycles, 7 cycles
   * - scan, reset, BIST netlist
     - pass
     - pass
   * - clock gating in idle
     - not run
     - pass, and its four changed designs fail

The pictures and IR maps drawn by ``make pictures ir-maps`` from run 34 are
byte for byte those of run 33, so the committed ones stand.

Run at the tag
--------------

Commit f9c4ba5, tagged ``v1.0``, differs from ba32021 in the README, the
documents and records, and the hand-off list, which now holds the
partition's LEF and Liberty views. Run 35 repeated ``make signoff
RELEASE=1`` from a clean clone at the tag, with ``build`` linked to an
empty folder. It took 108 minutes (build 427 s, partition 1959 s, top
3970 s) and ended::

  signoff_pair: SIGNOFF PASS ec_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF PASS gacrux_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All 17 own-check steps passed. The layouts, the figures of both levels, the
flat timing table, the IR drops and the figures of the own checks were those
of run 34. The hand-off held 18 views with their checksums::

  e53782f1f44de87d  gacrux_ec.gds
  90eaa03b38e1f618  gacrux_ec.lef
  0ed31551512cfbf8  ec_pair.lef
  3ec473a0705b96df  gacrux_ec_SS.lib
  2025e41aa6ac5299  ec_pair_SS.lib
  84d6f55ed0cf7d50  gacrux_ec.v
  c20c946b00bf3063  ec_pair.v
  318ff1c3154994d8  gacrux_ec.spef
  f7b94eabc037cd48  ec_pair.spef

(the first 16 hex digits of each sha256; the TT and FF views and the five
SDC files are listed in ``SHA256SUMS`` beside them).

Not checked
-----------

The drc deck sampled 308 of the top's 1,536 windows and 36 of the
partition's 150. The SRAM figures remain
estimates, because the SRAM has only a typical view. The hand-off of run 34
did not hold the partition's LEF and Liberty views, which the tagged commit
adds and run 35 built.
