Release 1.4
===========

Release 1.4 mends one fault of release 1.3 (review row F8): a row write that
carried another row's contents when ``ADAPT_EN`` was clear only over the
cycles in which the LMS read of row 0 or 1 reached the update branch. The
LMS clock gate is now also open in each cycle in which an LMS read is in a
bank's operand stage. Both levels were laid out again from the mended RTL
under ``build/mend``. Runs 72 to 75 are described here.

Run 72: the first layout of the mended RTL
------------------------------------------

``make mend-layout`` built the partition in about seven minutes, with setup
+10.3 ps at SS and hold +10.7 ps at FF in the flow's extracted timing. The
top stopped at its global route::

  routed SS: setup WNS -176.7 TNS -352.8, hold WNS 27.4 TNS 0.0
  Error: route_global: max slack at SS is under -120 ps, so detailed routing would not pay

Both failing paths ran from ``u_east.g_port[0].symbol[9]`` to spine
registers of pair 2 through ``_09224_``, an INVx1 at the spine centre whose
two loads lie 6 um and 24 um away. Timed at each step of the stage, its
output load was 6.9 fF after the setup repair (slack +196.8 ps on that
path) and 43.2 fF after the hold repair, with the same cell at the same
place. The net's route guides, inside y = 114.0 to 114.6 um after the first
global route, reached down to y = 10.8 um after the incremental route that
follows the hold repair: a detour of about 200 um around the crowded spine
centre. A further setup repair of the failing paths alone, tried in up to
three rounds, upsized the inverter, and each following incremental route
detoured another short net (``_07869_``, -5.1 ps).

The stage now routes every net again after its repairs. On the same clock
tree database this gave +23.4 ps of setup at SS and +6.9 ps of hold at FF.
A second ``make mend-layout`` with this change rebuilt the partition from
its global route, and the top from synthesis since the partition's views
had changed:

.. list-table::
   :header-rows: 1

   * - flow's timing
     - partition
     - top
   * - global route, setup at SS
     - +4.5 ps
     - -21.3 ps
   * - ECO, setup at SS and hold at FF
     - +9.4 ps, +10.5 ps
     - +0.5 ps, +14.0 ps
   * - port registers after the mean clock arrival, at SS and FF
     -
     - at most 7.9 ps and 11.5 ps (no leaf buffer moved)

Run 73: make signoff in the working tree
----------------------------------------

``make signoff`` on the second layout of run 72 signed off the partition::

  PASS  slack        setup +13.9 ps at SS, hold +10.0 ps at FF
  PASS  ir           VDD 0.257 %, VSS 0.268 % (at most 1)
  PASS  mutants      survivors 0, 11, 21 and 92
  SIGNOFF PASS ec_pair-mend: 28 passed

and recorded its figures in runs/signoff.csv. The bench check noted that
its runs took 63 s in all, over the 40 s beyond which the gate-level and
mutant checks slow down; the own checks ran beside it on the same cores.

Two own checks failed, ``mend-gating`` and ``mend-gating-bad``. The
clock-gating probe still held the update branch to the gate's old enable,
so it counted two edges in the idle test, where an LMS read landed after
``ADAPT_EN`` was cleared, as edges in a cycle that must hold. The variant of
``mend-gating-bad`` that forces the gate open looked for the old enable text
and found none. Both now follow the new enable on RTL whose banks report
an LMS read in the operand stage, and the check still runs its old rule on
the released RTL. Run again, ``mend-gating`` passed and ``mend-gating-bad``
failed on each of its four variants, as it must, and ``make gating`` and
``make gating-bad`` passed on the released RTL.

The top failed its setup at SS by 2.5 ps on one input port path::

  fail setup/func/SS: -0.002536 ns (at least 0), cfg_in_data[17] to u_decoder.in_data[17]$_DFFE_PP_/D; 1 of 5315 endpoints miss

The flow's own timing read +0.5 ps on the same path after the ECO. The path
held five hold buffers and had 48 ps of hold slack at FF. The ECO had
repaired setup to 0 ps, not to its margin, and its hold repair had then
padded 188 ends that met the 8 ps hold margin, with 130 buffers, which took
the path back to +0.5 ps. The top's run was stopped after its slack check.

Run 74: the ECO's margins
-------------------------

The ECO now repairs setup to its 8 ps margin, keeps that margin in the
hold repair, and pads no end that already meets the hold margin. The
partition's ECO needs no repair (every slack is at least 8 ps), so its
layout is unchanged (same netlist, SPEF and LEF checksums as run 73). The
top was laid out again from synthesis, since the partition's views were
written again, and its ECO changed 17 cells and added 42 repeaters:

.. list-table::
   :header-rows: 1

   * - top, flow's timing after the ECO
     - run 73
     - run 74
   * - setup at SS
     - +0.5 ps
     - +10.6 ps
   * - hold at FF, test controls free
     - +14.0 ps
     - +11.1 ps
   * - cells changed by the repair
     - 181
     - 17

``signoff run signoff/gacrux_ec_mend.toml -j 8 --record`` then signed off the
top, and ``make -k mend-own-checks`` ran every own check beside it (31 of
31 passed, the new ``mend-repair-bad`` among them)::

  PASS  slack        setup +9.4 ps at SS (u_reset.u_sync_clk.q to a clock gate's enable), hold +11.0 ps at FF
  PASS  clocks       port registers within 22.4 ps of the mean at SS, 15.9 ps at TT, 13.4 ps at FF
  PASS  ir           VDD 0.935 %, VSS 0.896 % (at most 1.4), at u_pair7
  PASS  mutants      survivors 30 and 105
  SIGNOFF PASS gacrux_ec-mend: 29 passed

The partition's figures of run 73 stand, since its layout is the same. The bench
check noted 55 s of bench runs, over its 40 s, as the partition's did in run
73; both ran beside the own checks.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (runs 61 and 66)
     - release 1.4 (runs 73 and 74)
   * - partition setup at SS, hold at FF
     - +18.5 ps, +8.3 ps
     - +13.9 ps, +10.0 ps
   * - top setup at SS, hold at FF
     - +17.6 ps, +13.4 ps
     - +9.4 ps, +11.0 ps
   * - flat setup at SS, hold at FF (own check)
     - +11.5 ps, +11.1 ps
     - +8.1 ps, +10.5 ps
   * - partition IR drop, VDD and VSS
     - 0.257%, 0.268%
     - 0.257%, 0.268%
   * - top IR drop, VDD and VSS
     - 0.94%, 0.90%
     - 0.94%, 0.90%
   * - power at SS, partition and block
     - 22.91 mW, 186.2 mW
     - 22.85 mW, 185.8 mW
   * - partition cells in synthesis, cell area
     - 27,858, 4,585.1 um2
     - 28,013, 4,594.9 um2
   * - top port registers, furthest from the mean clock arrival at SS
     - 34.1 ps
     - 22.4 ps
   * - idle power, share of full load (own check)
     - 13.95%
     - 14.17%
   * - SLVT share (own check)
     - 9.58%
     - 7.64%

Run 75: the release run of commit 1820db8
-----------------------------------------

``make signoff RELEASE=1`` in a clean clone of commit 1820db8, with an empty
build folder, laid out both levels in 547 s with run 74's checksums
(partition DEF 815bf42b0b53b62d and GDS d36f80960c47a5f9, top DEF
a79e36016571a58d and GDS 2c03e1846e98fd39, the first 16 hex digits of
sha256), built the hand-off, ran the 31 own checks (all passed) and signed
off the partition under the release bars::

  PASS  record       23 of 23 items passed         (ec_pair-mend)
  SIGNOFF PASS ec_pair-mend: 29 passed

and then the top::

  PASS  record       24 of 24 items passed         (gacrux_ec-mend)
  SIGNOFF PASS gacrux_ec-mend: 30 passed

Commit 1820db8 is therefore release 1.4.
