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

This is **release 1.4**. It mends one fault that release 1.3 showed at the
partition's pins with legal input: a row write carried another row's
contents when `ADAPT_EN` was clear only over the cycles in which the LMS
read of row 0 or 1 reached the update branch, and set again for the frame's
cycle 3 (Gacrux-EC design review, row F8). The LMS clock gate is now also
open in each cycle in which an LMS read is in a bank's operand stage. The
mend is the patch repair/rtl.patch, applied after release 1.1's
(eco/rtl.patch), 1.2's (fix/rtl.patch) and 1.3's (mend/rtl.patch) to a copy
of the released RTL, and both levels are laid out again by the flow's own
stages under `build/mend` (Gacrux-EC plan, section Release 1.4). Only the
partition's RTL changed. Case 4 of the partition bench (tests/mends) places
the failing input at the partition's pins at two, three and four banks; it
passes on release 1.4's RTL and fails on release 1.3's. The top cannot
produce that input, because it gives a pair its next register request at
least five cycles after the last.

Release 1.4 is **signed off** at both levels. Run 73, one `make signoff` in
the working tree with the RTL of commit e581779, gave SIGNOFF PASS for the
partition `ec_pair` (28 checks passed). Its top-level run failed setup by
2.5 ps on one input port path, which the flow's ECO had left at +0.5 ps, and
two own checks failed on the clock-gating probe's rule, which predated the
mend. Run 74 laid the top out again with the ECO's corrected margins (the
partition's layout did not change), gave SIGNOFF PASS for the top
`gacrux_ec` (29 checks passed), and every own check passed (31 of 31).
Run 75, `make signoff RELEASE=1` in a clean clone of commit 1820db8 with an
empty build folder, laid both levels out again with run 74's DEF and GDS
checksums (partition DEF 815bf42b0b53b62d and GDS d36f80960c47a5f9, top
DEF a79e36016571a58d and GDS 2c03e1846e98fd39), passed all 31 own checks
and gave SIGNOFF PASS for the partition under the release bars (29 checks
passed, the recorded figures matched) and for the top (30 checks passed),
so commit 1820db8 is release 1.4.

Release 1.3 is commit 4e6eeb9 (runs 66 and 67, runs/release_1_3.rst). It
mended three faults of release 1.2 (review rows F5 to F7), and its make
rules, design files and sign-off configurations (mend/mend.mk,
mend/checks.mk, mend/design.json, mend/ec_pair.json,
signoff/*_mend.toml) now build and sign off release 1.4. Release 1.2 is
commit 72f9da2 (run 52, runs/release_1_2.rst); its make rules and
configurations were moved to mend/ for release 1.3 and run as they were at
commit 72f9da2. Release 1.1 is commit eebeca8 (run 46,
runs/release_1_1.rst): the coefficient clear `COEF_CLEAR` as a functional
ECO on release 1.0's layout. Its ECO stage and make rules (eco/eco.mk,
eco/checks.mk, eco/clear_edit.tcl and the files they use) and its
configurations (signoff/*_clear.toml) stay in the tree but are no longer
part of the build or CI; they run at commit eebeca8. Release 1.0 is commit
f9c4ba5 (run 35, runs/release_1_0.rst), and its configurations
(signoff/ec_pair.toml, signoff/gacrux_ec.toml) sign off the layouts that
`make` builds at that commit. CI still runs their function checks on the
released RTL and bench.

## Targets and measured results

Release 1.4's figures come from run 73 (the partition's sign-off) and run 74 (the top's sign-off and the own checks), both in the working tree with the flow and RTL of commit e581779, and the release run 75 of commit 1820db8 gave the same. Release 1.3's come from run 66.
The limits are the locked ones of release 1.0, unchanged.

| target | limit | release 1.3 (run 66) | release 1.4 | source | status |
|---|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +18.5 ps, top +17.6 ps, flat +11.5 ps | partition +13.9 ps, top +9.4 ps, flat +8.1 ps | sign-off of each level; `make mend-flat-timing` | met |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +8.3 ps, top +13.4 ps, flat +11.1 ps at FF | partition +10.0 ps, top +11.0 ps, flat +10.5 ps at FF | sign-off of each level; `make mend-flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition VDD 0.257%, VSS 0.268%; top VDD 0.94%, VSS 0.90% | partition VDD 0.257%, VSS 0.268%; top VDD 0.94%, VSS 0.90% | sign-off `ir` of each level | met |
| power at SS, peak workload | recorded | 186.2 mW block, 22.91 mW a partition | 185.8 mW block, 22.85 mW a partition | sign-off `power` | recorded |
| idle standard-cell power | at most 15% of full load | 13.95% (13.438 mW against 96.344 mW) | 14.17% (13.601 mW against 95.976 mW) | `make mend-power` | met |
| SLVT share of cells | at most 35% | 9.58% in total, 9.75% a partition | 7.64% in total, 7.70% a partition | `make mend-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | 7 cycles | `make mend-crossing`, `make mend-policy` | met in simulation |
| throughput | 6 cycles a sample | 6 | 6 | bench `+test=workload` | met in simulation |
| coefficient clear, `COEF_CLEAR` reads 0 | at most 42 cycles (goal `bench_max_clear_cycles`) | 36 cycles | 36 cycles | bench `+test=clear`, `+test=clear_traffic` | met |
| coefficient clear at the pins, from the write's last word | at most 50 cycles | 36 cycles | 36 cycles | `make mend-clear-pin`, `make mend-clear-pin-bad` | met |
| `ENERGY` stored for a processed frame that the next symbol cuts | every row, gaps 1 to 5 | passes | passes | bench `+test=energy_cut`; `make mend-partition` at 2, 3 and 4 banks | met in simulation |
| a row write after `ADAPT_EN` is cleared beside an early symbol carries its own row | every write | passes | passes | bench `+test=adapt_cut`; `make mend-partition` | met in simulation |
| a segment gated after a cut frame's read keeps its value | every coefficient | passes | passes | bench `+test=gate_cut`; `make mend-partition` | met in simulation |
| a row read while `ADAPT_EN` is clear only over its landing writes back its own row | every write | fails (row 0 takes row 4's contents) | passes | partition bench case 4 at 2, 3 and 4 banks (`make mend-partition`); `make mend-repair-bad` on release 1.3's RTL | met in simulation |
| failing on release 1.2 | each test above | every test and the partition bench fail on release 1.2's RTL | every test and the partition bench still fail on release 1.2's RTL | `make mend-tests-bad`, `make mend-partition-bad` | met |
| release 1.2's corrections (row writes across a phase change, `ERR_DELAY` change, first frame after `rst_n`, BIST after a TAP reset) | every test | passes, and each test still fails on release 1.1's RTL | passes, and each test still fails on release 1.1's RTL | `make mend-fixes`, `mend-fixes-bad`, `mend-banks`, `mend-banks-bad` | met in simulation |
| port registers' clock within 5% of the period of the mean arrival | 41.7 ps | top: 34.1 ps at SS, 35.9 ps at TT, 36.0 ps at FF (397 port registers); partition 8.2 ps at SS | top: 22.4 ps at SS, 15.9 ps at TT, 13.4 ps at FF (397 port registers); partition 7.2 ps at SS | sign-off `clocks` | met |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16, a fault in each flagged alone | 16 of 16, a fault in each flagged alone | `make mend-bist` | met |
| scan shift through every chain | every bit out as shifted in | 34 chains, 0 bits wrong; partition chains 1,211, 1,211, 1,212 and 1,212 | 34 chains, 0 bits wrong; partition chains 1,211, 1,211, 1,212 and 1,212 | `make mend-scan`, `make mend-floorplan` | met |
| no control output unknown after reset | none | 0 cycles, RTL and netlists | 0 cycles, RTL and netlists | `make mend-reset` | met |
| outline | partition at most 14,091 um2, top at most 147,056 um2 | 14,090 and 147,055 um2 | 14,090 and 147,055 um2 | sign-off `goals` | met |

## What is closed and what is open

Closed in release 1.4: the fault of release 1.3 (review row F8), with its
mend in repair/rtl.patch, its design in the plan (Gacrux-EC plan, section
Release 1.4), case 4 of the partition bench at two, three and four banks
(`make mend-partition`) and its failing run on release 1.3's RTL (`make
mend-repair-bad`); a new layout of both levels from the mended RTL, signed
off at both levels; every own check of release 1.3 run again on it; the
clock-gating check's rule for the update branch, which now lets it run for
an LMS read in the operand stage; two flow corrections that the new layout
needed (the global route stage routes every net again after its repairs,
and the ECO keeps its 8 ps margin for setup and pads no end that already
meets hold); and the documents: the interface's list of RTL changes after
the freeze, the review row, the plan and the integration notes' figures.

Open:

- No git tag marks a release; this README names them by commit (1.0
  f9c4ba5, 1.1 eebeca8, 1.2 72f9da2, 1.3 4e6eeb9, 1.4 1820db8).
- The ECO's leaf-buffer step was tuned on one layout: the fraction of the
  wire (0.3) was chosen from eight placements of that one buffer on run 64's
  routed top (runs/release_1_3.rst, run 65). On release 1.4's layout no port
  register was late (at most 7.9 ps after the mean at SS), so the step moved
  nothing and is still untried on another layout. It prints every port
  register that it still finds late.
- The two flow corrections of release 1.4 were each judged on this one
  layout (runs/release_1_4.rst, runs 72 and 74).

Known weaknesses of the checks:

- The seven tests added since release 1.1 run after the existing test they
  belong with (lms, config, reset and tap), since the sign-off command
  allows twelve bench runs; each test starts with its own reset on a fresh
  bench object. In run 73 the partition's bench runs took 63 s in all, and
  the command noted that over 40 s makes its gate-level and mutant checks
  slow; the own checks ran beside it on the same cores.
  The top's took 55 s in run 74, also beside the own checks. Runs 59 and 61
  gave no such note.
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
- Case 4 of the partition bench accepts each tap of the row with or without
  the frame's step, as the specification allows, so a row with some taps
  stepped and others not would pass. Its check of row 0's `ENERGY` cannot
  fail, because the start pattern gives row 0 an energy of 0; row 1's is a
  real check. The rounds that use the quiet frame's write buffer catch a
  stale buffer only where its step differs from the frame's on some tap,
  which held in every round run. The case covers one pattern of three
  writes at `ERR_DELAY` 0 and `LMS_SHIFT` 3 with one seed, and stops the
  traffic through the bench's own variables rather than its stop task,
  because the stop task's quiet frames would refill both buffers with the
  row under test and hide the fault.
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
  59, 61 and 73 (0, 11, 21 and 92). 0 inverts the energy unit's `square_tag`
  register, which the mutated model both toggles in each cycle it holds and
  reads inverted; the tag is loaded with `first_half` and read exactly two
  cycles later with the clock branch held open, so by reasoning, not by a
  proof, the two inversions cancel and no output changes. 11 and 92 change
  only clock gating or speculative reads, and the clock-gating check
  (`make mend-gating`) fails on each of them. 21 drops `history_live` from
  the quiet-port SRAM skip, which by reasoning changes only reads of frames
  that give no sample, and has no test. At the top, runs 64 and 66 list
  survivors 30 and 105, and so does run 74: 30 holds a bit of the row select at 0 in one bank's
  speculative-read decision, and the clock-gating check fails on that
  change made in every bank; 105 holds `~bist_sel_reg` at 1 in the LMS read
  decision, which the bank repeats at the same clock edge, so by reasoning
  no output changes and no test can catch it.
- The SRAM has only a typical Liberty view, so every figure at an SRAM pin
  is an estimate. The drc deck samples windows (36 of the partition's 150,
  308 of the top's 1,536) in each run; runs 47, 53 and 70 drew more on the
  layouts of releases 1.1, 1.2 and 1.3. On release 1.3's, seven partition
  draws read 92 windows and three top draws read 594, with no judged
  marker (run 70). Release 1.4's layouts had the sign-off runs' own draws
  only, and no extra draw was made on them.
- The gate-level power and BIST runs use zero-delay cells at SS with one
  seed. The clock-gating check runs the idle test on the RTL only.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
release 1.0 levels and of both release 1.4 levels (the latter on the patched
RTL and bench that `make mend-sources` writes), the elaboration of the
partition at two, three and four banks and the error-crossing, reset,
clock-gating and policy simulations, each on the released RTL and on the
patched one, the clear's bound at the pins with its two failing inputs
(`make mend-clear-pin`, `make mend-clear-pin-bad`), release 1.2's tests and
partition benches with their runs on release 1.1's RTL (`make mend-fixes`,
`mend-fixes-bad`, `mend-banks`, `mend-banks-bad`), release 1.3's tests and
partition benches with their runs on release 1.2's RTL (`make mend-tests`,
`mend-tests-bad`, `mend-partition`, `mend-partition-bad`), release 1.4's
case of the partition bench with its run on release 1.3's RTL (`make
mend-repair-bad`), release 1.4's partition flow through detailed placement with its checks, its equivalence
proof and the floorplan and scan check (`make mend-flow`), and the sign-off
command's early constraint checks of both release 1.4 levels. CI (`.ci/run`, 30 steps with
the new `mend-repair-bad`) was started in a clean clone of commit
9777737 and its result is in runs/release_1_4.rst, run 76, if it
ended. CI last passed in full on release 1.3 (29 of 29 steps, commit
63a0534, run 69); the steps that release 1.4 changed (`mend-gating`,
`mend-gating-bad`, `gating`, `gating-bad`, `mend-partition`,
`mend-partition-bad` and `mend-repair-bad`) passed one by one in runs 73
to 75.

    make signoff

lays out release 1.4 from a clean checkout (`make mend-layout`), builds the
hand-off, signs off the partition and then the top, and runs every own
check with its failing variant (`make mend-own-checks`) beside the
partition's sign-off. Each level's run writes its figures to
runs/signoff.csv. `make signoff RELEASE=1` applies the sign-off command's
release bars instead, under which any open item fails and the figures must
match runs/signoff.csv. Only SIGNOFF PASS at both levels, with every own
check passing, is a sign-off.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Runs 40 to 76 used
its version 1.6d. Synthesis, place and route, simulation and equivalence
run through the tools listed in [tools/README.rst](tools/README.rst), which
also gives their versions. The ASAP7 kit and OpenROAD's flow are used where
they are installed (`$FLOW_HOME`, default `/opt/orfs/flow`).

`make mend-layout` builds release 1.4's levels from a clean checkout into
`build/mend/`, through routing, the views of both levels and both GDS, by
the same stage rules that `make gds-pair abstract-ec_pair gds-top` runs
into `build/` on the released RTL. `make handoff` collects release 1.4's
GDS, the LEF and Liberty views of both levels, the netlists, SPEF and SDC.
Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist, policy at the frame rate, clock gating in idle, power ratio, the coefficient clear at the pins, the release 1.2, 1.3 and 1.4 tests and their partition benches at two, three and four banks |
| eco/ | release 1.1: the RTL and bench patches, which later releases apply too, and the ECO stage, its make rules and own-check rules and design files, which run at commit eebeca8 |
| fix/ | release 1.2: the RTL and bench patches, which later releases apply too |
| mend/ | release 1.3: the RTL and bench patches, which release 1.4 applies too, and the make rules of the layout and own checks and the design files of releases 1.3 and 1.4 |
| repair/ | release 1.4: the RTL patch |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level, release 1.0's, 1.1's (`*_clear.toml`) and 1.4's (`*_mend.toml`, 1.3's before it), and the locked limits |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
