Release 1.1
===========

Run 39 is the release run of 1.1: one ``make signoff RELEASE=1`` from a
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
