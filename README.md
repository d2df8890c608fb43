# Gacrux-EC

Gacrux-EC is the echo and NEXT canceller of an octal-port 2.5GBASE-T PHY, in
ASAP7 at 1.2 GHz. One block serves two ports, so eight receive pairs. Each
pair has its own hardened partition, `ec_pair`, placed eight times in the top
level `gacrux_ec`, which also holds the transmit-symbol distribution, the
configuration decoder, the policy unit that gates and narrows segments,
memory BIST and a 1149.1 TAP. Trial synthesis set the bank count to two, so
each partition has 160 taps (64 echo, 96 NEXT) in two 64 x 256 SRAMs, 16
SRAMs in all.

<img src="doc/pictures/gacrux_ec.png" alt="gacrux_ec placed, eight partitions about the spine" width="480">

This is **release 1.2**. It corrects four faults that release 1.1 showed at
its pins with legal input: a row write that landed in the wrong row after a
change of frame phase, a change of `ERR_DELAY` that reached deep taps late,
a wrong first sample after `rst_n`, and BIST started in mission mode by a
TAP that no reset had reached (doc/design_review.rst, rows F1 to F4). The
corrections are the patches fix/rtl.patch and fix/tb.patch, applied after
release 1.1's own patches (eco/rtl.patch, eco/tb.patch) to a copy of the
released RTL and bench, and both levels are laid out again by the flow's
own stages under `build/fix` (doc/plan.rst, section Release 1.2:
corrections). Each fault has a bench test that fails on release 1.1's RTL
and passes on release 1.2's, and the partition's corrections are also
tested alone at two, three and four banks.

Release 1.2 is **signed off at both levels**: it is commit 72f9da2. Run 52,
one `make signoff RELEASE=1` from a clean clone of commit 72f9da2 on an
empty build folder, laid out both levels, and gave, under the sign-off
command's release bars, SIGNOFF PASS for the partition `ec_pair` (29 checks
passed, its 23 recorded figures matched) and SIGNOFF PASS for the top
`gacrux_ec` (30 checks passed, 24 figures matched), and every own check of
release 1.2 passed (26 of 26), in 47 minutes (runs/release_1_2.rst,
section Run 52). signoff/pending is empty. Commits after 72f9da2 change
documents and records only; run 53 drew more drc windows on the release
layouts.

Release 1.1 is commit eebeca8 (run 46, runs/release_1_1.rst): the
coefficient clear `COEF_CLEAR` as a functional ECO on release 1.0's layout.
Its ECO stage and make rules (eco/eco.mk, eco/checks.mk, eco/clear_edit.tcl
and the files they use) and its configurations (signoff/*_clear.toml) stay
in the tree but are no longer part of the build or CI; they run at commit
eebeca8. Release 1.0 is commit f9c4ba5 (run 35, runs/release_1_0.rst), and
its configurations (signoff/ec_pair.toml, signoff/gacrux_ec.toml) sign off
the layouts that `make` builds at that commit. CI still runs their function
checks on the released RTL and bench.

## Targets and measured results

Release 1.2's figures come from run 52, the release run from a clean
clone of commit 72f9da2, with its sign-off of both levels and its own
checks. Release 1.1's come from run 46. The limits are the locked ones of
release 1.0, unchanged.

| target | limit | release 1.1 (run 46) | release 1.2 | source | status |
|---|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +23.4 ps, top +21.4 ps, flat +15.0 ps | partition +13.1 ps, top +20.2 ps, flat +3.4 ps | sign-off of each level; `make fix-flat-timing` | met |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +8.4 ps, top +12.2 ps, flat +9.0 ps at FF | partition +13.3 ps, top +8.6 ps, flat +12.2 ps at FF | sign-off of each level; `make fix-flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition VDD 0.257%, VSS 0.268%; top VDD 0.94%, VSS 0.91% | partition VDD 0.257%, VSS 0.267%; top VDD 0.94%, VSS 0.90% | sign-off `ir` of each level | met |
| power at SS, peak workload | recorded | 187.4 mW block, 23.10 mW a partition | 186.4 mW block, 22.98 mW a partition | sign-off `power` | recorded |
| idle standard-cell power | at most 15% of full load | 13.40% | 13.45% (13.017 mW against 96.760 mW) | `make fix-power` | met |
| SLVT share of cells | at most 35% | 8.97% in total, 9.09% a partition | 9.30% in total, 9.50% a partition | `make fix-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | 7 cycles | `make fix-crossing`, `make fix-policy` | met in simulation |
| throughput | 6 cycles a sample | 6 | 6 | bench `+test=workload` | met in simulation |
| coefficient clear, `COEF_CLEAR` reads 0 | at most 42 cycles (goal `bench_max_clear_cycles`) | 36 cycles | 36 cycles | bench `+test=clear`, `+test=clear_traffic` | met |
| coefficient clear at the pins, from the write's last word | at most 50 cycles | 36 cycles | 36 cycles | `make fix-clear-pin`, `make fix-clear-pin-bad` | met |
| row writes across a change of frame phase land in their own row | every write | fails (20 of 72 writes lost, and rows overwritten at 4 of 11 gaps) | passes | bench `+test=phase_write`; `make fix-banks` at 2, 3 and 4 banks | met in simulation |
| a change of `ERR_DELAY` applies to every tap at once | every tap | fails (58 of 160 coefficients of pair 0 wrong) | passes | bench `+test=delay_change`; `make fix-banks` | met in simulation |
| no wrong sample for the first frame after `rst_n` | none | fails (ec_sample -35 where 0 is due) | passes | bench `+test=reset_first`; `make fix-banks` | met in simulation |
| no BIST run from a TAP reset after `rst_n` | none | fails (BIST ran in mission mode) | passes, and a real request still runs | bench `+test=tap_unreset` | met in simulation |
| failing on release 1.1 | each test above | | every test and both partition benches fail on release 1.1's RTL | `make fix-tests-bad`, `make fix-banks-bad` | met |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16 | 16 of 16, a fault in each flagged alone | `make fix-bist` | met |
| scan shift through every chain | every bit out as shifted in | 34 chains, partition chains 1,179, 1,178, 1,178, 1,178 | 34 chains, 0 bits wrong; partition chains 1,210 each | `make fix-scan`, `make fix-floorplan` | met |
| no control output unknown after reset | none | 0 cycles | 0 cycles, RTL and netlists | `make fix-reset` | met |
| outline | partition at most 14,091 um2, top at most 147,056 um2 | 14,090 and 147,055 um2 | 14,090 and 147,055 um2 | sign-off `goals` | met |

## What is closed and what is open

Closed in release 1.2: the four faults of release 1.1 (review rows F1 to
F4), each with its correction in fix/rtl.patch, its statement in the
specification (doc/interface.rst, sections Frame schedule, LMS update,
Resets and Memory BIST; doc/integration.rst, section Test access), its
design in the plan (doc/plan.rst, section Release 1.2: corrections), its
bench test in fix/tb.patch and, for the partition's three, the partition
benches at two, three and four banks (tests/banks/); a new layout of both
levels from the corrected RTL; every own check of release 1.1 run again on
it, with the new tests and their failing inputs; the hand-off views
(`make handoff`); the timing exception and crossing entry of the new
synchronizer; and the documents' corrections and additions on reply time
across a change of phase, the TAP's update edge, `bist_sel`, `rst_n`,
`trst_n`, `err_valid`, pending writes, the policy's timing and ranking, and
which frames process their row.

Open:

- Three faults of release 1.1, found by reasoning while the four above were
  corrected and not simulated, are still in release 1.2 (review rows F5 to
  F7). After a processed frame cut 1 to 5 cycles later by a symbol in
  another cycle, `ENERGY` of its later rows is not updated for that frame.
  A symbol one cycle after a processed frame, with `ADAPT_EN` cleared in
  the same two cycles, can let the LMS clock gate skip row 4's buffer write
  while its job stands, so the job writes stale contents. A frame cut after
  the LMS read its row, with the segment then gated, can have that read
  written back by the next used frame.
- No git tag marks a release; this README names them by commit (1.0
  f9c4ba5, 1.1 eebeca8, 1.2 72f9da2).

Known weaknesses of the checks:

- The four new tests run after the existing test they belong with (lms,
  config, reset and tap), since the sign-off command allows twelve bench
  runs; each test starts with its own reset on a fresh bench object. In
  run 52 the command gave no note of the runs' time, which it gives over
  40 s (42 s in run 46).
- The new tests place requests at the top's pins, so a request's cycle at
  the partition's pins follows from the decoder's delay, which the
  specification bounds but does not fix; `+test=phase_write` sweeps the
  take of the data word instead. The partition benches place them exactly.
  `+test=delay_change` leaves errors out from three frames before the write
  of `ERR_DELAY` to just after its reply, since the specification gives no
  cycle at which the new delay takes effect, and checks no sample between
  that write and the read-back.
- The TAP test reaches the power-up state of the BIST fault through the
  pins, by loading the TAP while `rst_n` is low. Power-up states that the
  pins cannot reach (a TAP flag that powers up high) were simulated only in
  a sweep with written start values, which is not part of the project.
  A mutant that arms BIST on the level of the instruction-load flag in
  place of its rising edge would pass every pin-level test.
- The bench finds the decoder's delay from the DUT itself, so a fault that
  shifted every request by the same number of cycles would not show in
  clear_cycles, and it cancels in clear_pin_cycles as well. A write to every
  pair is held to no bound at the pins, since it reaches the pairs in turn.
- The floorplan and scan check judges placed utilization only on the placed
  database (`make fix-flow` in CI); on the routed partition it prints that
  item as skipped and judges the rest.
- The sign-off mutant check lists three survivors at the partition in run
  52 (11, 21 and 92). 11 and 92 change only clock gating or speculative
  reads, and the clock-gating check (`make fix-gating`) fails on each of
  them. 21 drops `history_live` from the quiet-port SRAM skip, which by
  reasoning changes only reads of frames that give no sample, and has no
  test. Survivor 30 of runs 50 and 51, a full-scale value of one lane's
  update, is caught by `+test=delay_change` since commit 72f9da2
  (runs/release_1_2.rst, section Run 51). At the top, run 52
  lists survivors 30 and 98. 30 holds a bit of the row select at 0 in one
  bank's speculative-read decision, and the clock-gating check fails on
  that change made in every bank; 98 drops `~bist_sel_reg` from the LMS
  read decision, which the bank repeats at the same clock edge, so by
  reasoning no output changes and no test can catch it.
- The SRAM has only a typical Liberty view, so every figure at an SRAM pin
  is an estimate. The drc deck samples windows (36 of the partition's 150,
  308 of the top's 1,536) in each run. Run 53 drew more on release 1.2's
  layouts, each draw passing: seven draws read 92 of the partition's
  windows and three read 597 of the top's. The other windows (58 and 939)
  were read by no run.
- The gate-level power and BIST runs use zero-delay cells at SS with one
  seed. The clock-gating check runs the idle test on the RTL only.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
release 1.0 levels and of both release 1.2 levels (the latter on the patched
RTL and bench that `make fix-sources` writes), the elaboration of the
partition at two, three and four banks and the error-crossing, reset,
clock-gating and policy simulations, each on the released RTL and on the
patched one, the clear's bound at the pins with its two failing inputs
(`make fix-clear-pin`, `make fix-clear-pin-bad`), the new tests and the
partition benches with their runs on release 1.1's RTL (`make fix-tests`,
`fix-tests-bad`, `fix-banks`, `fix-banks-bad`), release 1.2's partition flow
through detailed placement with its checks, its equivalence proof and the
floorplan and scan check (`make fix-flow`), and the sign-off command's early
constraint checks of both release 1.2 levels. It passed in a fresh clone of
commit 72f9da2, the commit of release run 52 (25 of 25 steps, 28 minutes
beside that run).

    make signoff

lays out release 1.2 from a clean checkout (`make fix-layout`), builds the
hand-off, signs off the partition and then the top, and runs every own
check with its failing variant (`make fix-own-checks`) beside the
partition's sign-off. Each level's run writes its figures to
runs/signoff.csv. `make signoff RELEASE=1` applies the sign-off command's
release bars instead, under which any open item fails and the figures must
match runs/signoff.csv. Only SIGNOFF PASS at both levels, with every own
check passing, is a sign-off.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Runs 40 to 52 used
its version 1.6d. Synthesis, place and route, simulation and equivalence
run through the tools listed in [tools/README.rst](tools/README.rst), which
also gives their versions. The ASAP7 kit and OpenROAD's flow are used where
they are installed (`$FLOW_HOME`, default `/opt/orfs/flow`).

`make fix-layout` builds release 1.2's levels from a clean checkout into
`build/fix/`, through routing, the views of both levels and both GDS, by
the same stage rules that `make gds-pair abstract-ec_pair gds-top` runs
into `build/` on the released RTL. `make handoff` collects release 1.2's
GDS, the LEF and Liberty views of both levels, the netlists, SPEF and SDC.
Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist, policy at the frame rate, clock gating in idle, power ratio, the coefficient clear at the pins, the release 1.2 tests and the partition benches at two, three and four banks |
| eco/ | release 1.1: the RTL and bench patches, which release 1.2 applies too, and the ECO stage, its make rules and own-check rules and design files, which run at commit eebeca8 |
| fix/ | release 1.2: the RTL and bench patches, the make rules of its layout and own checks, and its design files |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level, release 1.0's, 1.1's (`*_clear.toml`) and 1.2's (`*_fix.toml`), and the locked limits |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
