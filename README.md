# Gacrux-EC

Gacrux-EC is the echo and NEXT canceller of an octal-port 2.5GBASE-T PHY, in
ASAP7 at 1.2 GHz. One block serves two ports, so eight receive pairs. Each
pair has its own hardened partition, `ec_pair`, placed eight times in the top
level `gacrux_ec`, which also holds the transmit-symbol distribution, the
configuration decoder, the policy unit that gates and narrows segments,
memory BIST and a 1149.1 TAP. Trial synthesis set the bank count to two, so
each partition has 160 taps (64 echo, 96 NEXT) in two 64 x 256 SRAMs, 16
SRAMs in all.

<img src="doc/pictures/gacrux_ec.png" alt="gacrux_ec placed, eight partitions about the spine" width="640">

The design is **not signed off**. The partition `ec_pair` is routed, streamed
to GDS and passes its whole sign-off run; the top `gacrux_ec` is placed and
has a first clock tree, but is not routed.

## Targets and measured results

Partition figures come from its whole sign-off run recorded in
runs/signoff.csv (run 13 in runs/runs.csv, commit 18af52b), the rest from
the runs named. The top's timing is from placement with ideal clocks, on the
partition's views.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +21.6 ps (routed, extracted, `func` and `bist`; `shift` +4.78 ns); top +49.8 ps placed | runs/signoff_ec_pair.rst, runs/runs.csv run 13 | met at the partition; open at the top |
| hold at SS and FF, every mode | slack >= 0 | partition +5.5 ps at FF, +25.1 ps at SS | runs/signoff_ec_pair.rst | met at the partition; open at the top |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top at peak) | partition 0.26% at its stitch points; top estimate 0.73% | runs/signoff_ec_pair.rst; doc/plan.rst, section Power grid | met at the partition; open at the top |
| idle standard-cell power | at most 15% of full load | estimate 10.8% | doc/plan.rst | open: not measured |
| SLVT share of cells | at most 35% | 8.81% in total, 8.99% a partition, 4.48% in the top, placed netlists | `make check-slvt` on run 13's placement | met on placed netlists; the top's final netlist not built |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles, every pair | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | `make crossing` | met in simulation |
| throughput | 6 cycles a sample | 6 | bench `+test=workload` | met in simulation |
| partition size | about 25,000 cells | 27,913 cells synthesized at two banks | runs/banks.rst | recorded |
| top size | about 10,000 cells | 6,656 cells of its own | runs/banks.rst | recorded |

The partition's recorded run ended SIGNOFF OPEN with 26 checks passed; its
one open item, the bench's BIST test on the netlists, failed because the
planted SRAM fault did not match the netlist's instance names. With the
fault path taken by pair and bank (commit 3fcf08a), a whole run of the
partition on commit 8137347 ended **SIGNOFF PASS ec_pair: 28 passed** (the
rest not applicable), runs/signoff_ec_pair.rst. The top has no sign-off
verdict yet, so the block as a whole is not signed off.

## What is closed and what is open

Closed: the specification (doc/interface.rst) and the plan (doc/plan.rst),
the review table (doc/design_review.rst), the RTL of both levels, the
reference model and the self-checking testbench (ten runs, all passing), the
constraints of both levels in the modes `func`, `shift` and `bist`, the
partition's flow from synthesis to GDS (scan, clock tree, routing with no
DRC marker, fill, its views at SS, TT and FF, its supply fed at the M7
stitch points), and the top's flow through detailed placement and a first
clock tree. The sign-off command's `lock`, `design`, `bench` and `mutants`
checks pass at both levels: 27 of 30 mutants and 19 of 20 in control logic
are caught at the partition, 29 of 30 and 20 of 20 at the top. Coverage of
the partition's RTL is 97.4% of lines and 96.8% of branches. The own
checks pass: SLVT share, scan shift through all 38 chains, and the
four-state reset simulation (`make own-checks`).

Open, in the order of the work:

- The top: routing on M1 to M7, GDS merged with the partition's, its views,
  and a whole sign-off run in every mode. After its first clock tree and
  hold repair the top missed setup by 27.2 ps at SS on a shift path timed at
  speed (`scan_in[10]` into partition 2), runs/clock_tree_top.rst.
- The top's IR drop. The grid and the feed points follow the plan's bump
  map (section Bumps), but the top's `ir` has not run, and the partitions'
  loads at the top (second review, case S2) are not configured yet.
- Flat timing across the hierarchy, the BIST netlist simulation over all 16
  SRAMs at the top, the idle-to-full-load power ratio, RTL freeze and the
  fixed outline.
- The flow's own extracted hold disagrees with sign-off's at the SRAM
  inputs and one scan input (runs/signoff_ec_pair.rst); sign-off's figure
  is the one that counts, but the cause is not found.

Known weaknesses of the checks:

- Five mutants survive (four at the partition, one at the top). Each changes
  only a clock-gate enable or a speculative SRAM read of the tap-0 rows in a
  quiet or unused frame, and no output of the design shows the difference.
  They are listed here rather than answered by a test, since a bench that
  sees only the ports can't catch them.
- The policy run feeds an error every cycle, not once a frame, so that four
  error windows fit the bench's time budget. The specification counts every
  `err_valid`, so the window logic is exercised as specified, but not at the
  frame rate.
- The error-crossing simulation looks inside the design for the segment
  control registers; the sign-off bench does not.
- The top's timing uses ideal clocks and the partition's views.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench` and `mutants` checks of both levels, the
elaboration of the partition at two, three and four banks, the directed
error-crossing simulation, the four-state reset simulation of the RTL, the partition's flow through placement with its
checks for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence proof of the placed partition against
its RTL, the floorplan and scan check, and the sign-off command's early
constraint checks of both levels.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Synthesis, place and
route, simulation and equivalence run through the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions. The
ASAP7 kit and OpenROAD's flow are used where they are installed
(`$FLOW_HOME`, default `/opt/orfs/flow`).

`make gds-pair` builds the partition from a clean checkout into `build/`,
through routing and its GDS, and `make top` the top through detailed
placement; each stage reruns only when the content of its inputs changes.
The partition's whole sign-off is then `signoff run signoff/ec_pair.toml`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the directed crossing simulation |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| signoff/, design.json, designs/ | the sign-off configuration of each level |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
