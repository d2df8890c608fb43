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

This is **release 1.1**. It adds `COEF_CLEAR`, a register of each pair that
zeroes the pair's coefficients in five frames (doc/interface.rst, section
Coefficient clear), as a functional ECO on the layout of release 1.0. The
released RTL, bench and flow scripts are unchanged, so `make` rebuilds
release 1.0 byte for byte as the ECO's start. The RTL and bench changes are
the patches in eco/, and the layout change is the scripted stage
eco/clear_edit.tcl, which adds 59 cells to the partition, moves none, and
routes only the nets that it touched. The top is the released one, with
the new partition inside.

Release 1.1 is **signed off at both levels**: it is commit eebeca8. Run 46,
one `make signoff RELEASE=1` from a clean clone of commit eebeca8 on an
empty build folder, rebuilt release 1.0 byte for byte, applied the ECO and
gave, under the sign-off command's release bars, SIGNOFF PASS for the
partition `ec_pair` (30 checks passed, with its `frozen` table and goals
met: 59 cells added, none moved) and SIGNOFF PASS for the top `gacrux_ec`
(31 checks passed, with its `frozen` table on the released top's netlist
and its goals met: no cell added, removed or resized), and every own check
of release 1.1 passed (22 of 22), in 108 minutes (runs/release_1_1.rst,
section Run 46). signoff/pending is empty. The layouts are those of runs 36
to 44 byte for byte. Runs 39, 43 and 44, on earlier commits, had the same
layouts and checks but gave the top's `frozen` check its own released DEF
as the start, which the check refuses as a start equal to the final layout,
so they ended open at the top. Commits after eebeca8 change documents and
records only; run 47 drew more drc windows on the release layouts.

Release 1.0 is commit f9c4ba5 (run 35, runs/release_1_0.rst). It stays
buildable from that commit, and its sign-off configurations
(signoff/ec_pair.toml, signoff/gacrux_ec.toml) remain here and still run.

## Targets and measured results

Release 1.1's figures come from run 46, the release run from a clean clone
of commit eebeca8, whose layouts and figures are those of run 36 (the ECO
build, the own checks and the partition's sign-off) and run 37 (the top's
sign-off). The own checks' figures are from run 36, and runs 39, 43, 44
and 46 passed them all again; clear_pin_cycles is run 46's. Release 1.0's
are those of run 35. The limits are the locked ones of release 1.0, unchanged.

| target | limit | release 1.0 (run 35) | release 1.1 | source | status |
|---|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +23.6 ps, top +21.4 ps, flat +13.2 ps | partition +23.4 ps, top +21.4 ps, flat +15.0 ps | sign-off of each level; `make clear-flat-timing` | met |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +8.4 ps, top +12.2 ps, flat +9.0 ps at FF | partition +8.4 ps, top +12.2 ps, flat +9.0 ps at FF | sign-off of each level; `make clear-flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition 0.268%, top VDD 0.94%, VSS 0.91% | partition VDD 0.257%, VSS 0.268%; top VDD 0.94%, VSS 0.91% | sign-off `ir` of each level | met |
| power at SS, peak workload | recorded | 187.3 mW block, 23.08 mW a partition | 187.4 mW block, 23.10 mW a partition | sign-off `power` | recorded |
| idle standard-cell power | at most 15% of full load | 13.29% | 13.40% (13.097 mW against 97.739 mW) | `make clear-power` | met |
| SLVT share of cells | at most 35% | 8.99% | 8.97% in total, 9.09% a partition | `make clear-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | 7 cycles | `make clear-crossing`, `make clear-policy` | met in simulation |
| throughput | 6 cycles a sample | 6 | 6 | bench `+test=workload` | met in simulation |
| coefficient clear, `COEF_CLEAR` reads 0 | at most 42 cycles (goal `bench_max_clear_cycles`) | no clear | 36 cycles, across a phase change; 31 with the phase steady | bench `+test=clear`, `+test=clear_traffic` | met |
| coefficient clear at the pins, from the write's last word | at most 50 cycles (42 + the decoder's 8) | no clear | 36 cycles (`bench_clear_pin_cycles`, 14 clears timed at the pins, 135 reads held to the bound) | bench `+test=clear`, `+test=clear_traffic`; `make clear-pin`, `make clear-pin-bad` | met |
| ECO: released cells moved | 0 (goal) | | partition 0; top unchanged | partition `frozen`; `make clear-start` at the top | met |
| ECO: top's cells added, removed, resized | 0 each (goals) | | 0, 0, 0; ports, netlist, logic and clock tree unchanged | top `frozen`, start the released netlist | met |
| ECO: cells added | at most 65 (goal, the plan's estimate) | | partition 59 (4 flops, 2 lockup latches, 53 gates) | partition `frozen` | met |
| equivalence of the ECO'd partition with the patched RTL | proved | | proved by sign-off `equiv` and `rtl` and by the equivalence tool | `make clear-equivalence` | met |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16 | 16 of 16, a fault in each flagged alone | `make clear-bist` | met |
| scan shift through every chain | every bit out as shifted in | 34 chains | 34 chains, 0 bits wrong; partition chains 1,179, 1,178, 1,178, 1,178 | `make clear-scan`, `make clear-floorplan` | met |
| no control output unknown after reset | none | 0 cycles | 0 cycles, RTL and netlists | `make clear-reset` | met |
| outline | partition at most 14,091 um2, top at most 147,056 um2 | 14,090 and 147,055 um2 | unchanged | sign-off `goals` | met |

<img src="doc/pictures/ec_pair_clear.png" alt="ec_pair after the ECO, the 59 added cells marked in red" width="480">

## What is closed and what is open

Closed in release 1.1: the clear's specification (doc/interface.rst,
section Coefficient clear, with its rows in Where requests meet), its plan
with the bound's derivation, cell estimate, placement and scan
(doc/plan.rst, section Release 1.1: coefficient clear), review rows E1 to E5
(doc/design_review.rst), the RTL and bench patches (eco/rtl.patch,
eco/tb.patch), the ECO stage on the released routed partition
(eco/clear_edit.tcl, runs/clear_eco.rst), the equivalence of the result
with the patched RTL, every own check on the patched RTL and the ECO'd
netlists, the partition's whole sign-off (SIGNOFF PASS in run 36, and
under the release bars in runs 39, 43, 44 and 46), the
hand-off views of release 1.1 (`make handoff`), and the integration notes
(doc/integration.rst). Both release 1.0 configurations still pass on the
rebuilt release 1.0 layouts: the partition's in run 38 (SIGNOFF PASS
ec_pair, 29 passed, its record matched) and the top's in run 41, under the
release bars (SIGNOFF PASS gacrux_ec, 30 passed, its record matched).

Closed with run 46: the top's sign-off under the release bars. Its
`frozen` table takes the released top's routed netlist (build/gacrux_ec/final.v,
as make rebuilds it) as the start, so the command judges the top's ports,
netlist, logic and clock tree and measures `cells_added`, `cells_removed`
and `cells_resized`, all 0; `make clear-start` covers the top's placement,
base layers, pins and outline by release 1.0's DEF checksum, since a frozen
check takes no start equal to the final layout, and the top's DEF is
release 1.0's byte for byte. Runs 37 to 45 had given the check the top's
own DEF (and in run 45 its database file) as the start; that was a fault of
the configuration, not of the command, and the three tool items it left in
signoff/pending are gone. Also closed: the clear's bound at the pins, at
most 50 cycles from the take of the write's last word (doc/interface.rst,
section Coefficient clear), held by the bench and by `make clear-pin`,
which fails on a lowered bound and on a clear started 18 cycles late
(`make clear-pin-bad`).

Open:

- No item of release 1.1 is open. No git tag marks it; this README names
  the releases by commit (1.0 f9c4ba5, 1.1 eebeca8).

Known weaknesses of the checks:

- The bench's twelve runs took 42 s together in each level's sign-off in
  run 46 (43 s and 44 s in run 44, 38.6 s and 40.4 s in run 43), about the
  40 s that the sign-off command advises for its gate-level and mutant
  repeats (a note where it is over, not a failed
  check). Reading all 160 coefficients back after each of the five clears
  on an adapting port added about 1.5 s.
- The bench finds the decoder's delay from the DUT itself, so a fault that
  shifted every request by the same number of cycles would not show in
  clear_cycles. The bound at the pins (clear_pin_cycles, at most 50 cycles
  from the take of the write's last word) takes no delay from the DUT, but
  a shift of every request, reads included, cancels in it as well, and
  would show only where it pushed a reply past the reply-time bounds that
  the bench holds. A write to every
  pair is held to no bound at the pins, since it reaches the pairs in turn.
- The floorplan and scan check judges placed utilization only on the placed
  database. On the routed ECO'd partition it prints that item as skipped
  (56.8% of the core in cells, the released routed partition 56.8% too) and
  judges the rest.
- The sign-off mutant check lists four survivors at the partition (10, 17,
  21 and 92) and two at the top (29 and 99), none in the clear's logic
  (runs/clear_eco.rst, section Surviving mutants). Five change only clock
  gating or speculative reads and no output; the clock-gating check
  (`make clear-gating`) catches 10, 17, 92 and 29, and 21 has no test.
  Survivor 99 drops the term `~bist_sel_reg` from the LMS read decision,
  which the bank repeats at the same clock edge, so no output changes and no
  test can catch it.
- The SRAM has only a typical Liberty view, so every figure at an SRAM pin
  is an estimate. The drc deck samples windows (36 of the partition's 150,
  308 of the top's 1,536). Runs 45 and 47 ran it with more draws on the
  release layouts, each passing: nine draws read 92 of the partition's
  windows, with all 59 added cells inside them, and five draws read 814 of
  the top's. The other windows (58 and 722) were read by no run.
- The gate-level power and BIST runs use zero-delay cells at SS with one
  seed. The clock-gating check runs the idle test on the RTL only.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
release 1.0 levels and of both release 1.1 levels (the latter on the patched
RTL and bench that `make clear-sources` writes), the elaboration of the
partition at two, three and four banks and the error-crossing, reset,
clock-gating and policy simulations, each on the released RTL and on the
patched one, the clear's bound at the pins on the patched RTL with its two
failing inputs (`make clear-pin`, `make clear-pin-bad`), the partition's flow through detailed placement with its
checks and its equivalence proof, the floorplan and scan check, and the
sign-off command's early constraint checks of both levels. It passed in a
fresh clone of commit eebeca8, the commit of release run 46 (22 of 22
steps, 39 minutes beside that run), and again in a fresh clone of commit
ad83b40 (22 of 22 steps, 27 minutes).

    make signoff

builds release 1.0's levels from a clean checkout, checks them against
release 1.0's checksums (`make clear-start`), applies the ECO and builds
both release 1.1 levels and the hand-off, proves the ECO'd partition
equivalent to the patched RTL, signs off the release 1.1 partition and then
the top, and runs every release 1.1 own check with its failing variant
(`make clear-own-checks`) beside the partition's sign-off. Each level's run
writes its figures to runs/signoff.csv. `make signoff RELEASE=1` applies the
sign-off command's release bars instead, under which any open item fails
and the figures must match runs/signoff.csv. Only SIGNOFF PASS at both
levels, with every own check passing, is a sign-off. The release 1.0
configurations run with `signoff run signoff/ec_pair.toml` and
`signoff run signoff/gacrux_ec.toml` on the rebuilt release 1.0 layouts.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Runs 40 to 46 used its
version 1.6d. Synthesis, place and
route, simulation and equivalence run through the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions. The
ASAP7 kit and OpenROAD's flow are used where they are installed
(`$FLOW_HOME`, default `/opt/orfs/flow`).

`make gds-pair abstract-ec_pair gds-top` builds release 1.0's levels from a
clean checkout into `build/`, through routing, the partition's views and
both GDS. `make clear-pair clear-top` builds release 1.1 from them into
`build/clear/`, and `make handoff` collects release 1.1's GDS, the LEF and
Liberty views of both levels, the netlists, SPEF and SDC. Each stage reruns
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist, policy at the frame rate, clock gating in idle, power ratio and the coefficient clear at the pins |
| eco/ | release 1.1: the RTL and bench patches, the ECO stage, its make rules and own-check rules, and the ECO levels' design files |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level, release 1.0's and release 1.1's (`*_clear.toml`) |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
