Release 1.2
===========

Release 1.2 corrects four faults of release 1.1 (review rows F1 to F4) and
lays both levels out again from the corrected RTL by the flow's own stages,
under ``build/fix``. Runs 48 to 52 are described here. Run 52 (section Run 52) is the release
run that signed off release 1.2.

Run 48: the new run's first layout, on release 1.1's RTL
---------------------------------------------------------

Before any correction, ``make fix-layout`` ran with empty correction
patches, so that the flow laid out release 1.1's RTL (the clear synthesized
from its patch, not added by the ECO). It checked the new make rules and
gave a baseline. The partition closed (setup +15.6 ps at SS and hold +9.2
ps at FF in the flow's extracted timing, against +15.5 and +9.0 ps for
release 1.0's), but the top missed setup by 121.5 ps at SS::

  u_west.g_pair[7].ec[11]  (x 505.6)  ->  u_west.g_pair[7].out[11]  (x 94.7)
    remap5175/Y (NOR2x1_ASAP7_75t_R)   487.72 ps
    slack (VIOLATED)                   -121.46 ps

The path is the west spine's output register of pair 7, 410 um from its
spine register, which release 1.0's top met by 23 ps. Here the top's
placement started 34 ps worse (place_detail WNS 6.9 against 40.9 ps), the
tree's latency range was 45 ps wider (272 to 555 ps against 226 to 489),
and the routed ECO stage's repair left a NOR2x1 driving 83 um, which its
reroute made worse (-40.4 ps before the ECO stage, -121.5 after). No
setting was changed for it, since the corrected RTL was to change both
levels again; run 49 shows the top closing on it.

Run 49: the corrected RTL
-------------------------

``make fix-layout`` on the corrected RTL. The partition grew by 550 cells in
synthesis (28,153 to 28,703, 127 more registers) and placed at 55.7% of its
core (30,151 cells). In the flow's extracted timing the partition had setup
+3.4 ps at SS and hold +13.7 ps at FF, the worst path the energy
accumulator (``energy_unit.square[43]`` to ``total[19]``), not a corrected
path. The top closed at +19.8 ps setup and +12.2 ps hold, its worst west
path at 26 ps. The sign-off command's slack and electrical checks alone
(``--only``) gave:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``ec_pair``
     - +13.1 ps
     - +13.3 ps
   * - ``gacrux_ec``
     - +20.2 ps
     - +8.6 ps

Run 50: make signoff in the working tree
----------------------------------------

One ``make signoff`` (recording) on the layouts of run 49, at commit
bf19bdb. Own checks: 26 of 26 passed, among them flat timing (setup +3.4
ps at SS, hold +12.2 ps at FF in every mode), BIST on the netlists (16 of
16 SRAMs), the scan shift (34 chains, 0 bits wrong), idle power 13.45% of
full load, SLVT 9.30%, the new tests on the corrected RTL and their failures
on release 1.1's RTL, and the partition benches at two, three and four
banks. The partition's sign-off ended SIGNOFF FAIL with 26 checks passed
and two failed:

- ``lock``: the locked limits of a 240-tap variant had been added to the
  locked set, and the project had no copy (added byte for byte in commit
  fc084d9; no configuration uses them);
- ``design``: "16 runs (at most 12)". The four new tests had been added as
  runs of their own. The bench now takes a list of tests, and each new test
  runs after the existing test it belongs with (commit 714a6c8),
  which gives twelve runs; sign-off design and bench then passed.

Its mutant check passed (27 of 30, 19 of 20) with survivors 11, 21, 30 and
92. Survivor 30 sets bit 1 of the negative full-scale constant of one
lane's update (``16'h8000`` becomes ``16'h8002``), which no test reached,
since no coefficient saturated. ``+test=delay_change`` now starts every
coefficient one step inside full scale, alternately negative and positive,
and fails on that mutant (61 failed checks) while it still passes on the
corrected RTL and fails on release 1.1's for its ERR_DELAY fault.

The top's sign-off then ended SIGNOFF FAIL with 27 checks passed and two
failed: ``design`` (the same 16 runs) and ``levels``, which fails because
the partition's report says FAIL. Every physical check passed::

  PASS  slack        setup +20.2 ps at SS, hold +8.6 ps at FF
  PASS  ir           VDD 0.94 %, VSS 0.90 % (at most 1.4), at u_pair7
  PASS  power        186.43 mW on the workload, mode func, corner SS
  PASS  drc          308 of 1,536 windows, 0 judged markers
  PASS  lvs, grid, routing, electrical, crossings, gatesim, equiv, rtl
  PASS  mutants      survivors 30 and 98

Top survivor 30 holds bit 2 of the row select at 0 in the speculative-read
decision of one bank, and survivor 98 drops ``~bist_sel_reg`` from the LMS
read decision, which the bank repeats at the same clock edge (release 1.1's
survivor 99). By reasoning, not by a proof, neither changes an output: 30
changes only whether row 4's read is marked speculative, which decides
whether it is dropped on a quiet port, where no sample is given.

Run 51: release run of commit ab63e6d, stopped in the top's sign-off
--------------------------------------------------------------------

One ``make signoff RELEASE=1`` from a clean clone of commit ab63e6d, with
``build`` linked to an empty folder. ``make fix-layout`` took 192 s, and its
DEF and GDS of both levels were those of run 49 byte for byte. The
partition's sign-off under the release bars gave SIGNOFF PASS ec_pair-fix,
29 passed, its 23 recorded figures matched, and the own checks passed 26 of
26. Its mutant check passed with survivors 11, 21, 30 and 92, so partition
mutant 30 had survived the first saturation test of commit 93ff36f. The
draw names "bit 1 of 2" of the two-bit multiplexer to which synthesis
reduces ``sum[16] ? 16'h8000 : 16'h7fff`` in bank 1 lane 7, not bit 1 of
the 16-bit value that commit 93ff36f had tested. The start pattern of
93ff36f gave that lane a negative start in every pair, so it only ever
saturated downward, and a change of the positive full-scale value went
unseen. Commit 72f9da2 gives each pair its own start signs, alternating
over taps, segments and pairs; the test then fails on a change of either
full-scale value in every lane (``16'h7fff`` made ``16'hffff``, and
``16'h8000`` made ``16'h8002``). The run was stopped in the top's sign-off,
to be repeated on that commit.

Run 52: release run of commit 72f9da2
-------------------------------------

Run 52 is the release run of release 1.2: one ``make signoff RELEASE=1``
from a clean clone of commit 72f9da2, with ``build`` linked to an empty
folder and signoff 1.6d. It took 47 minutes (16:58 to 17:45), with a CI run
in a clean clone of the same commit beside it (25 of 25 steps passed, 28
minutes). The layouts were those of runs 49 to 51 byte for byte (final DEF
of the partition 9d7d7d082579a1a7, of the top 57f793b5dee4d387; GDS
cb4626527f48b7a1 and d16524ccab134b60, the first 16 hex digits of each
SHA-256). Every step passed::

  == fix_build: make fix-layout
     pass (170 s)
  == handoff: make handoff
     pass (4 s)
  == signoff_pair: signoff run signoff/ec_pair_fix.toml -j 7 --release
     pass (866 s)
  == own_checks_fix: waiting for the own checks
     pass
     | 26 passed, 0 failed
  == signoff_top: signoff run signoff/gacrux_ec_fix.toml -j 8 --release
     pass (1582 s)

  signoff_pair: SIGNOFF PASS ec_pair-fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff_top: SIGNOFF PASS gacrux_ec-fix: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Release 1.2 against release 1.1, sign-off of each level
   :header-rows: 1

   * - figure
     - release 1.1 (run 46)
     - release 1.2 (run 52)
   * - partition setup at SS, hold at FF
     - +23.4 ps, +8.4 ps
     - +13.1 ps, +13.3 ps
   * - top setup at SS, hold at FF
     - +21.4 ps, +12.2 ps
     - +20.2 ps, +8.6 ps
   * - flat setup at SS, hold at FF (own check)
     - +15.0 ps, +9.0 ps
     - +3.4 ps, +12.2 ps
   * - partition IR drop, VDD and VSS
     - 0.257%, 0.268%
     - 0.257%, 0.267%
   * - top IR drop, VDD and VSS
     - 0.94%, 0.91%
     - 0.94%, 0.90%
   * - power at SS, partition and block
     - 23.10 mW, 187.4 mW
     - 22.98 mW, 186.4 mW
   * - partition cells in synthesis, cell area
     - 28,151, 4,560.7 um2
     - 28,701, 4,596.8 um2
   * - top cells in synthesis, cell area
     - 6,648, 1,678.8 um2
     - 6,616, 1,669.4 um2
   * - idle power, share of full load (own check)
     - 13.40%
     - 13.45%
   * - SLVT share (own check)
     - 8.97%
     - 9.30%

The mutant survivors were 11, 21 and 92 at the partition and 30 and 98 at
the top. Partition 11 and 92 and top 30, each applied by hand to every
instance of its expression in a copy of the RTL, fail the clock-gating check
(``tests/gating/run.sh`` on that copy). Partition 21 passes it and has no
test. Top 98 is release 1.1's survivor 99. The drc deck read 36 of the
partition's 150 windows and 308 of the top's 1,536 in its default draw.
The bench's runs raised no note of their time, which the command gives over
40 s.



Run 53: more drc windows on the release 1.2 layouts
---------------------------------------------------

``signoff run signoff/ec_pair_fix.toml --only drc --seed N -j 3`` for N = 2
to 7, and ``signoff run signoff/gacrux_ec_fix.toml --only drc --seed N -j
7`` for N = 2 and 3, each in a folder of its own on the layouts of run 52
(the same DEF and GDS, rebuilt in the working tree). Each passed, with no
judged marker (the markers of the rules that stock blocks break too are not
judged, about 28,000 in a partition draw and 477,000 in a top draw).
Counted with ``scripts/drc_windows.py`` over these draws and run 52's:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows read
   * - ``ec_pair``
     - 7 (run 52 and seeds 2 to 7)
     - 92 of 150
   * - ``gacrux_ec``
     - 3 (run 52 and seeds 2 and 3)
     - 597 of 1,536

The other windows (58 of the partition's and 939 of the top's) were read by
no run.
