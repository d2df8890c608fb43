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

This is **release 1.3**. It mends three faults that release 1.2 showed at
the partition's pins with legal input, each from frame state that the symbol
moving the frame phase changed or kept: `ENERGY` not stored for a processed
frame when the next symbol came early, a row write that carried another
row's contents after `ADAPT_EN` was cleared beside such a symbol, and a cut
frame's LMS update written into a segment gated after its read
(Gacrux-EC design review, rows F5 to F7). The mends are the patches
mend/rtl.patch and mend/tb.patch, applied after release 1.1's
(eco/rtl.patch, eco/tb.patch) and release 1.2's (fix/rtl.patch,
fix/tb.patch) to a copy of the released RTL and bench, and both levels are
laid out again by the flow's own stages under `build/mend` (Gacrux-EC
plan, section Release 1.3). Only the partition's RTL changed. Each fault has a
bench test and a partition bench at two, three and four banks that fail on
release 1.2's RTL and pass on release 1.3's.

Release 1.3 is **signed off** at both levels. Run 66, one `make signoff` in
the working tree with the flow of commit 4e6eeb9, gave SIGNOFF PASS for the
partition `ec_pair` (28 checks passed) and for the top `gacrux_ec` (29
checks passed), and every own check of release 1.3 passed (30 of 30). Run
67, `make signoff RELEASE=1` in a clean clone of commit 4e6eeb9 with an
empty build folder, laid both levels out again with the same DEF and GDS
checksums and gave SIGNOFF PASS at both levels under the release bars (29
and 30 checks passed, the recorded figures matched), with all 30 own checks
passing, so commit 4e6eeb9 is release 1.3. The top's one open clock item of
run 64 (a port register 48.8 ps from the mean clock arrival, against 41.7
ps) was closed by a step of the top's ECO that moves the register's leaf
buffer up its wire (run 65; Gacrux-EC plan, section Release 1.3); it now
reads 34.1 ps at SS and 36.0 ps at FF.

Release 1.2 is commit 72f9da2 (run 52, runs/release_1_2.rst). Its make
rules, design files and sign-off configurations (fix/fix.mk, fix/checks.mk,
fix/design.json, fix/ec_pair.json, signoff/*_fix.toml) were moved to mend/
and signoff/*_mend.toml for release 1.3, and run as they were at commit
72f9da2. Release 1.1 is commit eebeca8 (run 46, runs/release_1_1.rst): the
coefficient clear `COEF_CLEAR` as a functional ECO on release 1.0's layout.
Its ECO stage and make rules (eco/eco.mk, eco/checks.mk, eco/clear_edit.tcl
and the files they use) and its configurations (signoff/*_clear.toml) stay
in the tree but are no longer part of the build or CI; they run at commit
eebeca8. Release 1.0 is commit f9c4ba5 (run 35, runs/release_1_0.rst), and
its configurations (signoff/ec_pair.toml, signoff/gacrux_ec.toml) sign off
the layouts that `make` builds at that commit. CI still runs their function
checks on the released RTL and bench.

## Targets and measured results

Release 1.3's figures come from run 66 (both levels and the own checks, `make signoff` in the working tree with the flow of commit 4e6eeb9; the partition's layout and figures are those of run 61). Release 1.2's come from run 52.
The limits are the locked ones of release 1.0, unchanged.

| target | limit | release 1.2 (run 52) | release 1.3 | source | status |
|---|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +13.1 ps, top +20.2 ps, flat +3.4 ps | partition +18.5 ps, top +17.6 ps, flat +11.5 ps | sign-off of each level; `make mend-flat-timing` | met |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +13.3 ps, top +8.6 ps, flat +12.2 ps at FF | partition +8.3 ps, top +13.4 ps, flat +11.1 ps at FF | sign-off of each level; `make mend-flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition VDD 0.257%, VSS 0.267%; top VDD 0.94%, VSS 0.90% | partition VDD 0.257%, VSS 0.268%; top VDD 0.94%, VSS 0.90% | sign-off `ir` of each level | met |
| power at SS, peak workload | recorded | 186.4 mW block, 22.98 mW a partition | 186.2 mW block, 22.91 mW a partition | sign-off `power` | recorded |
| idle standard-cell power | at most 15% of full load | 13.45% | 13.95% (13.438 mW against 96.344 mW) | `make mend-power` | met |
| SLVT share of cells | at most 35% | 9.30% in total, 9.50% a partition | 9.58% in total, 9.75% a partition | `make mend-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | 7 cycles | `make mend-crossing`, `make mend-policy` | met in simulation |
| throughput | 6 cycles a sample | 6 | 6 | bench `+test=workload` | met in simulation |
| coefficient clear, `COEF_CLEAR` reads 0 | at most 42 cycles (goal `bench_max_clear_cycles`) | 36 cycles | 36 cycles | bench `+test=clear`, `+test=clear_traffic` | met |
| coefficient clear at the pins, from the write's last word | at most 50 cycles | 36 cycles | 36 cycles | `make mend-clear-pin`, `make mend-clear-pin-bad` | met |
| `ENERGY` stored for a processed frame that the next symbol cuts | every row, gaps 1 to 5 | fails (`ENERGY` keeps its old value) | passes | bench `+test=energy_cut`; `make mend-partition` at 2, 3 and 4 banks | met in simulation |
| a row write after `ADAPT_EN` is cleared beside an early symbol carries its own row | every write | fails (row 4 takes row 2's contents) | passes | bench `+test=adapt_cut`; `make mend-partition` | met in simulation |
| a segment gated after a cut frame's read keeps its value | every coefficient | fails (one more LMS step written) | passes | bench `+test=gate_cut`; `make mend-partition` | met in simulation |
| failing on release 1.2 | each test above | | every test and the partition bench fail on release 1.2's RTL | `make mend-tests-bad`, `make mend-partition-bad` | met |
| release 1.2's corrections (row writes across a phase change, `ERR_DELAY` change, first frame after `rst_n`, BIST after a TAP reset) | every test | passes | passes, and each test still fails on release 1.1's RTL | `make mend-fixes`, `mend-fixes-bad`, `mend-banks`, `mend-banks-bad` | met in simulation |
| port registers' clock within 5% of the period of the mean arrival | 41.7 ps | met | top: 34.1 ps at SS, 35.9 ps at TT, 36.0 ps at FF (397 port registers); partition 8.2 ps at SS | sign-off `clocks` | met |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16 | 16 of 16, a fault in each flagged alone | `make mend-bist` | met |
| scan shift through every chain | every bit out as shifted in | 34 chains, partition chains 1,210 each | 34 chains, 0 bits wrong; partition chains 1,211, 1,211, 1,212 and 1,212 | `make mend-scan`, `make mend-floorplan` | met |
| no control output unknown after reset | none | 0 cycles | 0 cycles, RTL and netlists | `make mend-reset` | met |
| outline | partition at most 14,091 um2, top at most 147,056 um2 | 14,090 and 147,055 um2 | 14,090 and 147,055 um2 | sign-off `goals` | met |

## What is closed and what is open

Closed in release 1.3: the three faults of release 1.2 (review rows F5 to
F7), each with its mend in mend/rtl.patch, its design in the plan
(Gacrux-EC plan, section Release 1.3), its bench test in mend/tb.patch and a
partition bench at two, three and four banks (tests/mends/); a new layout of
both levels from the mended RTL, signed off at both levels; every own check
of release 1.2 run again on it, with the new tests and their failing runs
on release 1.2's RTL; the hand-off views (`make handoff`); three flow
corrections that the new layout needed (the constraints read again on the
extracted wires in the eco and final stages, repeaters on wires still over
their slew limit after the ECO, and the leaf buffer of a late port register
moved up its wire by the ECO); and the documents' corrections: the
interface's list of RTL changes after the freeze, the integration notes'
figures and hand-off views, a frame during which `ADAPT_EN` changes, and
the cycle in which `bist_sel` drops `ec_valid`.

Open:

- No git tag marks a release; this README names them by commit (1.0
  f9c4ba5, 1.1 eebeca8, 1.2 72f9da2, 1.3 4e6eeb9).
- The ECO's leaf-buffer step was tuned on one layout: the fraction of the
  wire (0.3) was chosen from eight placements of that one buffer on run 64's
  routed top (runs/release_1_3.rst, run 65), and a later layout may need
  another. The step prints every port register that it still finds late.

Known weaknesses of the checks:

- The seven tests added since release 1.1 run after the existing test they
  belong with (lms, config, reset and tap), since the sign-off command
  allows twelve bench runs; each test starts with its own reset on a fresh
  bench object. The command gave no note of the runs' time, which it gives
  over 40 s, in runs 59 and 61.
- The new tests place requests at the top's pins, so a request's cycle at
  the partition's pins follows from the decoder's delay, which the
  specification bounds but does not fix; the tests learn it from two clears
  of pair 0 before they start. The partition benches (tests/banks,
  tests/mends) place them exactly. `+test=delay_change` leaves errors out
  from three frames before the write of `ERR_DELAY` to just after its reply,
  since the specification gives no cycle at which the new delay takes
  effect, and checks no sample between that write and the read-back.
- `+test=gate_cut` runs at `LMS_SHIFT` 7, not 3, so that the sample of the
  first used frame after the cut tells a write in the old phase's slot from
  one in the next slot that the counter reaches; at 3 both gave the same
  sample. The partition bench runs the case at 3. `+test=adapt_cut` accepts
  row 4 with or without the step of the frame whose `ADAPT_EN` changed, as
  the specification allows.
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
  database (`make mend-flow` in CI); on the routed partition it prints that
  item as skipped and judges the rest. At the default synthesis effort the
  mended RTL placed at 56.3%, over the check's 54% +- 2, and the partition is
  now synthesized at high effort (55.6% placed).
- The sign-off mutant check lists four survivors at the partition in runs
  59 and 61 (0, 11, 21 and 92). 0 inverts the energy unit's `square_tag`
  register, which the mutated model both toggles in each cycle it holds and
  reads inverted; the tag is loaded with `first_half` and read exactly two
  cycles later with the clock branch held open, so by reasoning, not by a
  proof, the two inversions cancel and no output changes. 11 and 92 change
  only clock gating or speculative reads, and the clock-gating check
  (`make mend-gating`) fails on each of them. 21 drops `history_live` from
  the quiet-port SRAM skip, which by reasoning changes only reads of frames
  that give no sample, and has no test. At the top, runs 64 and 66 list survivors 30 and
  105: 30 holds a bit of the row select at 0 in one bank's
  speculative-read decision, and the clock-gating check fails on that
  change made in every bank; 105 holds `~bist_sel_reg` at 1 in the LMS read
  decision, which the bank repeats at the same clock edge, so by reasoning
  no output changes and no test can catch it.
- The SRAM has only a typical Liberty view, so every figure at an SRAM pin
  is an estimate. The drc deck samples windows (36 of the partition's 150,
  308 of the top's 1,536) in each run; runs 47, 53 and 70 drew more on the
  layouts of releases 1.1, 1.2 and 1.3. On release 1.3's, seven partition
  draws read 92 windows and three top draws read 594, with no judged
  marker (run 70); the other windows were read by no draw.
- The gate-level power and BIST runs use zero-delay cells at SS with one
  seed. The clock-gating check runs the idle test on the RTL only.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
release 1.0 levels and of both release 1.3 levels (the latter on the patched
RTL and bench that `make mend-sources` writes), the elaboration of the
partition at two, three and four banks and the error-crossing, reset,
clock-gating and policy simulations, each on the released RTL and on the
patched one, the clear's bound at the pins with its two failing inputs
(`make mend-clear-pin`, `make mend-clear-pin-bad`), release 1.2's tests and
partition benches with their runs on release 1.1's RTL (`make mend-fixes`,
`mend-fixes-bad`, `mend-banks`, `mend-banks-bad`), release 1.3's tests and
partition benches with their runs on release 1.2's RTL (`make mend-tests`,
`mend-tests-bad`, `mend-partition`, `mend-partition-bad`), release 1.3's
partition flow through detailed placement with its checks, its equivalence
proof and the floorplan and scan check (`make mend-flow`), and the sign-off
command's early constraint checks of both release 1.3 levels. It passed
29 of 29 steps in a clean clone of commit 63a0534, which holds release
1.3's flow (commit 4e6eeb9) and its records, once before the machine was
replaced (run 68) and once after (run 69, 35 minutes); later commits change
documents and run records only.

    make signoff

lays out release 1.3 from a clean checkout (`make mend-layout`), builds the
hand-off, signs off the partition and then the top, and runs every own
check with its failing variant (`make mend-own-checks`) beside the
partition's sign-off. Each level's run writes its figures to
runs/signoff.csv. `make signoff RELEASE=1` applies the sign-off command's
release bars instead, under which any open item fails and the figures must
match runs/signoff.csv. Only SIGNOFF PASS at both levels, with every own
check passing, is a sign-off.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Runs 40 to 71 used
its version 1.6d. Synthesis, place and route, simulation and equivalence
run through the tools listed in [tools/README.rst](tools/README.rst), which
also gives their versions. The ASAP7 kit and OpenROAD's flow are used where
they are installed (`$FLOW_HOME`, default `/opt/orfs/flow`).

`make mend-layout` builds release 1.3's levels from a clean checkout into
`build/mend/`, through routing, the views of both levels and both GDS, by
the same stage rules that `make gds-pair abstract-ec_pair gds-top` runs
into `build/` on the released RTL. `make handoff` collects release 1.3's
GDS, the LEF and Liberty views of both levels, the netlists, SPEF and SDC.
Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist, policy at the frame rate, clock gating in idle, power ratio, the coefficient clear at the pins, the release 1.2 and 1.3 tests and their partition benches at two, three and four banks |
| eco/ | release 1.1: the RTL and bench patches, which later releases apply too, and the ECO stage, its make rules and own-check rules and design files, which run at commit eebeca8 |
| fix/ | release 1.2: the RTL and bench patches, which release 1.3 applies too |
| mend/ | release 1.3: the RTL and bench patches, the make rules of its layout and own checks, and its design files |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level, release 1.0's, 1.1's (`*_clear.toml`) and 1.3's (`*_mend.toml`), and the locked limits |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
