Release 1.1
===========

Run 46 (section Run 46) is the release run that signed off release 1.1 at
both levels, from a clean clone of commit eebeca8. Runs 39 to 45 before it
ended with the top open on its ``frozen`` table.

Run 39 is the first release run of 1.1: one ``make signoff RELEASE=1`` from a
clean clone of commit 6f42a20, with ``build`` linked to an empty folder
(``/var/cache/gacrux-ec/release``). It built release 1.0's levels, checked
them against release 1.0's checksums, applied the ECO, proved the ECO'd
partition equal to the patched RTL, built the hand-off, signed off both
release 1.1 levels under the sign-off command's release bars and ran the
release 1.1 own checks beside the partition's sign-off.

The run
-------

It took 95 minutes. Every step passed but the top's sign-off::

  == build_release: make gds-pair abstract-ec_pair gds-top
     pass (394 s)
  == clear_start: make clear-start clear-start-bad
     pass (7 s)
  == clear_build: make clear-pair clear-top
     pass (97 s)
  == clear_equivalence: make clear-equivalence
     pass (31 s)
  == clear_equivalence_bad: make clear-equivalence-bad
     pass (62 s)
  == handoff: make handoff
     pass (5 s)
  == signoff_pair: signoff run signoff/ec_pair_clear.toml -j 7 --release
     pass (1705 s)
  == own_checks_clear: waiting for the own checks
     pass
     | 20 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec_clear.toml -j 8 --release
     FAIL (3287 s)

  signoff_pair: SIGNOFF PASS ec_pair-clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF FAIL gacrux_ec-clear (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The top's run failed only on the three items that signoff/pending lists as
tool items, each marked open in its report, which the release bars do not
allow::

  ERROR frozen       0 of 1 items passed, 48 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  ERROR goals        4 of 6 items passed, 0 s
          error cells_moved: this run measured no figure cells_moved; ... [open: tool: ...]
          error cells_added: this run measured no figure cells_added; ... [open: tool: ...]

Every other check of the top passed, its ``levels`` check on the
partition's run of this release, and ``record`` held 23 figures to those of
run 37. The partition's ``record`` held its 22 figures to run 36.

Results
-------

.. list-table:: Release 1.1, run 39 (commit 6f42a20)
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict under the release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, ``frozen`` and ``goals`` open as tool items
   * - setup at SS
     - +23.4 ps
     - +21.4 ps
   * - hold at FF
     - +8.4 ps
     - +12.2 ps
   * - power at SS
     - 23.10 mW
     - 187.4 mW
   * - ``frozen``
     - 59 cells added, 0 moved, 0 removed, 0 resized
     - stopped, the top's DEF is release 1.0's
   * - goals
     - cells_moved 0 (at most 0), cells_added 59 (at most 65),
       bench_max_clear_cycles 36 (at most 42), die area 14,090 um2
     - bench_max_clear_cycles 36 (at most 42); cells_added and cells_moved
       not measured
   * - own checks of release 1.1
     - 20 of 20 passed
     -

Layouts
-------

The run's ECO'd partition and merged top are those of runs 36 and 37 byte for
byte: partition DEF e7592fa4c041987e and GDS f2810fba7171fd36, top GDS
db4261843664b17f (first 16 hex digits of each sha256). The released top's
DEF, LEF, netlist and SPEF in the hand-off are release 1.0's (DEF
945618730e109361, LEF 90eaa03b38e1f618, netlist 84d6f55ed0cf7d50, SPEF
318ff1c3154994d8), and so is the partition's LEF (0ed31551512cfbf8). The
partition's netlist (7d00f7fb98d02781), SPEF (c651b6fe147cb609) and the
Liberty views of both levels are new.

Runs 40 to 42
-------------

Run 40 ran the top's ``frozen`` check alone again, with signoff 1.6d
(``signoff run signoff/gacrux_ec_clear.toml --only frozen``), and once more
from a configuration in the build folder whose start was a copy of the
released top's DEF under another path. Both stopped as before::

  OPEN  frozen       0 of 1 items passed, 27 s
          error run: frozen.start is the final layout itself [open: tool: ...]

The check judges the start by its content, so the three tool items in
signoff/pending stay open.

Run 41 ran release 1.0's top configuration under the release bars on the
rebuilt release 1.0 layout, for the first time since run 35, with the
partition's report of run 38 (``signoff run signoff/gacrux_ec.toml -j 8
--release``, 54 minutes)::

  PASS  slack        54 of 54 items passed, 631 s
  PASS  ir           2 of 2 items passed, 1291 s
  PASS  drc          3 of 3 items passed, 3226 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gacrux_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +21.4 ps at SS, hold +12.2 ps, power 187.3 mW and IR drop 0.94%, the
figures of run 35. Both release 1.0 configurations thus pass on the layouts
that ``make`` rebuilds (run 38 for the partition, run 41 for the top).

Run 42 changed the bench patch so that the clear at each value of the LMS
row counter reads all 160 coefficients of the pair back after each of its
five clears (review row E1), where runs 36 to 39 read them all only after
the first. It ran the partition's function checks on the patched bench
(``signoff run signoff/ec_pair_clear.toml -j 6 --only
bench,coverage,mutants,gatesim``, 13 minutes, beside run 41)::

  PASS  bench        15 of 15 items passed, 152 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 166 s
  PASS  gatesim      24 of 24 items passed, 703 s
  PASS  mutants      2 of 2 items passed, 761 s

Every clear read all 160 coefficients as zero. Lines 97.5%, branches 96.5%,
mutants 90% (27 of 30) and 95% in control logic (19 of 20), as in run 36,
with the same four survivors; ``bench_clear_cycles`` stayed 36. The twelve
runs took 43.1 s together, against 37.8 s in run 36, with run 41 beside
them; alone on the machine, the clear run took 1.7 s.

Run 43
------

Run 43 is the release run of commit b795cd9, which holds the bench of run
42. That commit and commit de23a2b were lost before they landed, with the
machine that held them; their files are committed again, unchanged, in
commit b30d9e2, and run 44 repeats the release run there. Run 43 was one
``make signoff RELEASE=1`` from a clean clone, with ``build`` linked
to an empty folder, as run 39. It took 115 minutes, with a CI run in a
clean clone of commit de23a2b beside it for 50 of them. Every step passed
but the top's sign-off::

  == build_release: make gds-pair abstract-ec_pair gds-top
     pass (434 s)
  == clear_start: make clear-start clear-start-bad
     pass (9 s)
  == clear_build: make clear-pair clear-top
     pass (112 s)
  == clear_equivalence: make clear-equivalence
     pass (30 s)
  == clear_equivalence_bad: make clear-equivalence-bad
     pass (65 s)
  == handoff: make handoff
     pass (4 s)
  == signoff_pair: signoff run signoff/ec_pair_clear.toml -j 7 --release
     pass (2003 s)
  == own_checks_clear: waiting for the own checks
     pass
     | 20 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec_clear.toml -j 8 --release
     FAIL (3512 s)

  signoff_pair: SIGNOFF PASS ec_pair-clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF FAIL gacrux_ec-clear (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The top failed on the same three tool items as in run 39, and on nothing
else; its ``record`` held 23 figures and the partition's 22. The layouts
are those of runs 36, 37 and 39 byte for byte: partition DEF
e7592fa4c041987e and GDS f2810fba7171fd36, top GDS db4261843664b17f, top
DEF 945618730e109361 (release 1.0's). Setup +23.4 ps and hold +8.4 ps at the
partition, +21.4 ps and +12.2 ps at the top; IR drop 0.268% and 0.95%;
power 23.10 mW and 187.4 mW. The bench's twelve runs took 38.6 s in the
partition's run and 40.4 s in the top's. The mutant survivors were those of
runs 36, 37 and 42 (partition 10, 17, 21 and 92; top 29 and 99).

Run 44
------

Run 44 is the release run of commit b30d9e2, which holds the files of run
43's commit: one ``make signoff RELEASE=1`` from a clean clone on a new
machine, with ``build`` linked to an empty folder and signoff 1.6d. It took
104 minutes (12:25 to 14:09), with a CI run in a clean clone of the same
commit beside it for 35 of them (20 of 20 steps passed). Every step passed
but the top's sign-off::

  == build_release: make gds-pair abstract-ec_pair gds-top
     pass (624 s)
  == clear_start: make clear-start clear-start-bad
     pass (11 s)
  == clear_build: make clear-pair clear-top
     pass (129 s)
  == clear_equivalence: make clear-equivalence
     pass (37 s)
  == clear_equivalence_bad: make clear-equivalence-bad
     pass (83 s)
  == handoff: make handoff
     pass (5 s)
  == signoff_pair: signoff run signoff/ec_pair_clear.toml -j 7 --release
     pass (1882 s)
  == own_checks_clear: waiting for the own checks
     pass
     | 20 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec_clear.toml -j 8 --release

  signoff_pair: SIGNOFF PASS ec_pair-clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF FAIL gacrux_ec-clear (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The top's ``frozen`` check, tried again, stopped as in runs 37 to 43::

  ERROR frozen       0 of 1 items passed, 30 s
          error run: frozen.start is the final layout itself [open: tool: ...]

and the goals ``cells_moved`` and ``cells_added`` had no figure; nothing
else failed. ``make clear-start`` found the rebuilt release 1.0 DEF and GDS
of both levels equal to release 1.0's checksums. The layouts are those of
runs 36 to 43 byte for byte: partition DEF e7592fa4c041987e and GDS
f2810fba7171fd36, top GDS db4261843664b17f, top DEF 945618730e109361
(release 1.0's). Partition: setup +23.4 ps, hold +8.4 ps, IR drop 0.268%,
power 23.10 mW, 59 cells added, none moved, 109 nets rerouted,
``bench_clear_cycles`` 36. Top: setup +21.4 ps, hold +12.2 ps, IR drop
0.95%, power 187.4 mW. The bench's runs took 43 s in the partition's run and
44 s in the top's, which the sign-off command notes as over its advised 40
s. The mutant survivors were those of runs 36 to 43 (partition 10, 17, 21
and 92; top 29 and 99).

Run 45
------

Run 45 made three reviews on run 44's layouts, in a checkout of commit
04da748 with the build folder of run 44.

First, the top's ``frozen`` check alone (``--only frozen``), from a copy of
signoff/gacrux_ec_clear.toml in the build folder whose start was the
released top's database file, build/gacrux_ec/final.odb, in place of its
DEF. The place-and-route tool writes that file in a newer schema than the
sign-off command's OpenROAD reads, so the check stopped on reading it::

  OPEN  frozen       0 of 1 items passed, 111 s
          error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

With the DEF (runs 37 to 44), a copy of the DEF (run 40) and the database
file (run 45) the check has now been tried in three ways, and the three tool
items in signoff/pending stay open.

Second, the drc check with four more draws of windows (``signoff run
signoff/ec_pair_clear.toml --only drc --seed N -j 3`` for N = 11 to 14, side
by side, 19 to 21 minutes each). Each passed, with no judged marker and
26,000 to 27,700 markers in the rules that stock blocks break too, against
28,381 in run 44. scripts/drc_windows.py read the windows' files and the
added cells' places::

  drc_windows: build/signoff/ec_pair-clear/drc: 36 windows, 36 not read by an earlier folder
  drc_windows: build/try/drc_pair_s11/drc: 36 windows, 16 not read by an earlier folder
  drc_windows: build/try/drc_pair_s12/drc: 36 windows, 14 not read by an earlier folder
  drc_windows: build/try/drc_pair_s13/drc: 36 windows, 7 not read by an earlier folder
  drc_windows: build/try/drc_pair_s14/drc: 36 windows, 6 not read by an earlier folder
  drc_windows: 79 distinct windows with a box, 0 window files without a via
  drc_windows: 59 of the 59 added cells lie inside a window that was read

So five draws read 79 of the partition's 150 windows, and every cell that
the ECO added lies in one of them. Run 44's draw alone held 54 of the 59:
``clear_eco_b0_job_due``, ``clear_eco_b0_sram_ce``, ``clear_eco_b1_job_due``,
``clear_eco_b1_sram_ce`` and ``clear_eco_decide_write`` lay outside it. A
window's box is the extent of its via layers, which can be smaller than the
window, so the count of cells inside is a lower bound. The 109 rerouted
nets were not traced window by window, and 71 windows were read by none of
the draws.

Third, the top's drc check with two more draws (``signoff run
signoff/gacrux_ec_clear.toml --only drc --seed N -j 7`` for N = 11 and 12,
side by side, 54 and 57 minutes). Both passed, with no judged marker and
475,564 and 478,832 markers in the stock rules, against 478,653 in run 44::

  drc_windows: build/signoff/gacrux_ec-clear/drc: 308 windows, 308 not read by an earlier folder
  drc_windows: build/try/drc_top_s11/drc: 308 windows, 170 not read by an earlier folder
  drc_windows: build/try/drc_top_s12/drc: 308 windows, 130 not read by an earlier folder
  drc_windows: 608 distinct windows with a box, 0 window files without a via

So three draws read 608 of the top's 1,536 windows. The top adds no cell in
release 1.1, and its drc reads the partitions as their own runs judged them.

Run 46
------

Run 46 is the release run of commit eebeca8: one ``make signoff
RELEASE=1`` from a clean clone, with ``build`` linked to an empty folder and
signoff 1.6d. It took 108 minutes (17:55 to 19:43), with a CI run in a clean
clone of the same commit beside it for 39 of them (22 of 22 steps passed).
Commit eebeca8 changes, against run 44's commit b30d9e2:

- the top's ``[frozen]`` table in signoff/gacrux_ec_clear.toml. Its start
  is the released top's routed netlist as make rebuilds it
  (build/gacrux_ec/final.v) in place of the released DEF, with the kinds
  ports, netlist, logic and clock_tree, and the top's goals are
  ``cells_added``, ``cells_removed`` and ``cells_resized`` at most 0 beside
  ``bench_max_clear_cycles`` at most 42. Release 1.1 changes no cell, wire
  or pin of the top, so the top's final DEF is the released one byte for
  byte, and the check takes a start with the final layout's bytes as a
  wrong configuration, as ``signoff help logic`` (section frozen) says: the
  stop of runs 37 to 45 came from the configuration, not from the command.
  The three rows of signoff/pending are gone, and the file is empty;
- the clear's bound at the pins: doc/interface.rst, section Coefficient
  clear, states that ``COEF_CLEAR`` reads 0 at most 42 + 8 = 50 cycles
  after the decoder takes the write's last word, and the bench patch holds
  every read of ``COEF_CLEAR`` after a write of 1 to one pair to it, counted
  from take cycles at the pins with no delay taken from the DUT, and prints
  ``FIGURE clear_pin_cycles`` for the clears it times at the pins. ``make
  clear-pin`` runs the clear tests, and ``make clear-pin-bad`` runs them
  with the bound lowered on the command line to two cycles below the
  measured worst, and on a copy of the patched RTL whose clear lets three
  write slots pass before its first row (18 cycles late);
- ``clear-pin`` and ``clear-pin-bad`` in ``make signoff`` and ``make ci``,
  and the figure ``bench_clear_pin_cycles`` in runs/signoff.csv for both
  levels, written by ``signoff run ... --only design,bench --record`` on
  that commit's build (with ``frozen`` at the top, whose figures the file
  does not keep).

Every step passed::

  == build_release: make gds-pair abstract-ec_pair gds-top
     pass (713 s)
  == clear_start: make clear-start clear-start-bad
     pass (11 s)
  == clear_build: make clear-pair clear-top
     pass (150 s)
  == clear_equivalence: make clear-equivalence
     pass (51 s)
  == clear_equivalence_bad: make clear-equivalence-bad
     pass (75 s)
  == handoff: make handoff
     pass (6 s)
  == signoff_pair: signoff run signoff/ec_pair_clear.toml -j 7 --release
     pass (2043 s)
  == own_checks_clear: waiting for the own checks
     pass
     | 22 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec_clear.toml -j 8 --release
     pass (3428 s)

  signoff_pair: SIGNOFF PASS ec_pair-clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF PASS gacrux_ec-clear: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``frozen`` check, goals and record: the verdict lines from its log,
and the items below them from its report.json::

  PASS  frozen       4 of 4 items passed, 83 s
          ports: 0 changes; netlist: 0 changes; logic: 0 changes; clock_tree: 0 changes
  PASS  goals        7 of 7 items passed, 0 s
          cells_added 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0 (at most 0);
          bench_max_clear_cycles 36 (at most 42)
  PASS  record       24 of 24 items passed, 0 s

The command judges the top's ports, netlist, logic and clock tree against
the released netlist. ``make clear-start`` covers its placement, base
layers, pins and outline: it found the rebuilt release 1.0 DEF and GDS of
both levels equal to release 1.0's checksums, and fails on a DEF changed by
one character (``make clear-start-bad``).

The clear at the pins (``make clear-pin`` and ``make clear-pin-bad`` in the
own checks)::

  [16339] clear_pin_cycles: 11 clears timed at the pins to two cycles, worst 36
  [16339] clear_pin_cycles: 74 reads of COEF_CLEAR held to the bound of 50 cycles, 0 not held
  [8563] clear_pin_cycles: 3 clears timed at the pins to two cycles, worst 36
  [8563] clear_pin_cycles: 61 reads of COEF_CLEAR held to the bound of 50 cycles, 0 not held
  clear_pin: PASS, worst clear_pin_cycles 36
  clear_pin_bad: lowered_bound
    BENCH FAIL cycle 1922: clear_pin_cycles: COEF_CLEAR of pair 0 read 1 34 cycles after the write's last word, bound 34
  clear_pin_bad: late_start
    BENCH FAIL cycle 2244: clear_pin_cycles: COEF_CLEAR of pair 0 read 1 50 cycles after the write's last word, bound 50
  clear_pin_bad: pass, the check failed on both bad inputs, as it must

On the late-start copy the clears timed at the pins took up to 54 cycles,
and the bench failed in other checks too (clear_cycles against the
specified course, and the model's reads of ``COEF_CLEAR``). The sign-off
bench of both levels printed ``bench_clear_pin_cycles`` 36 beside
``bench_clear_cycles`` 36. The clear_pin_cycles figure equals clear_cycles
here because a read of ``COEF_CLEAR`` passes the same decoder pipeline as
the write, so the decoder's delay cancels in it.

The layouts are those of runs 36 to 44 byte for byte: partition DEF
e7592fa4c041987e and GDS f2810fba7171fd36, top GDS db4261843664b17f, top
DEF 945618730e109361 (release 1.0's), as the changes touch only the top's
sign-off configuration, the bench patch, the own checks and documents.
Partition: setup +23.4 ps, hold +8.4 ps, IR drop 0.268%, power 23.10 mW,
59 cells added, none moved, 109 nets rerouted. Top: setup +21.4 ps, hold
+12.2 ps, IR drop 0.95%, power 187.4 mW. The bench's runs took 42 s in each
level's run, which the sign-off command notes as over its advised 40 s. The
mutant survivors were those of runs 36 to 44 (partition 10, 17, 21 and 92;
top 29 and 99).

Run 47
------

Run 47 drew more windows for the sign-off drc check on run 46's layouts,
which are run 44's byte for byte. It ran in a checkout of commit 34154eb
whose build folder held run 46's build, and read the draws of run 45 with
its own.

The partition, ``signoff run signoff/ec_pair_clear.toml --only drc --seed N
-j 3`` for N = 15 to 18, side by side, 15 to 16 minutes each. Each passed,
with no judged marker and 26,202 to 28,596 markers in the rules that stock
blocks break too (28,381 in run 46)::

  drc_windows: build/signoff/ec_pair-clear/drc: 36 windows, 36 not read by an earlier folder
  drc_windows: build/try/drc_pair_s11/drc: 36 windows, 16 not read by an earlier folder
  drc_windows: build/try/drc_pair_s12/drc: 36 windows, 14 not read by an earlier folder
  drc_windows: build/try/drc_pair_s13/drc: 36 windows, 7 not read by an earlier folder
  drc_windows: build/try/drc_pair_s14/drc: 36 windows, 6 not read by an earlier folder
  drc_windows: build/try/drc_pair_s15/drc: 36 windows, 2 not read by an earlier folder
  drc_windows: build/try/drc_pair_s16/drc: 36 windows, 6 not read by an earlier folder
  drc_windows: build/try/drc_pair_s17/drc: 36 windows, 3 not read by an earlier folder
  drc_windows: build/try/drc_pair_s18/drc: 36 windows, 2 not read by an earlier folder
  drc_windows: 92 distinct windows with a box, 0 window files without a via
  drc_windows: 59 of the 59 added cells lie inside a window that was read

So nine draws read 92 of the partition's 150 windows, and 58 were read by
none. The draws overlap more with each seed (2 to 6 new windows in each of
the last four), so more draws would add little.

The top, ``signoff run signoff/gacrux_ec_clear.toml --only drc --seed N -j
7`` for N = 13 and 14, side by side, 56 and 57 minutes. Both passed, with no
judged marker and 485,934 and 469,075 markers in the stock rules::

  drc_windows: build/signoff/gacrux_ec-clear/drc: 308 windows, 308 not read by an earlier folder
  drc_windows: build/try/drc_top_s11/drc: 308 windows, 170 not read by an earlier folder
  drc_windows: build/try/drc_top_s12/drc: 308 windows, 130 not read by an earlier folder
  drc_windows: build/try/drc_top_s13/drc: 308 windows, 114 not read by an earlier folder
  drc_windows: build/try/drc_top_s14/drc: 308 windows, 92 not read by an earlier folder
  drc_windows: 814 distinct windows with a box, 0 window files without a via

So five draws read 814 of the top's 1,536 windows, and 722 were read by
none. The top adds no cell in release 1.1.
