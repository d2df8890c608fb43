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

The design is **not signed off**. Both levels are synthesized and placed at
1.2 GHz; clock trees, routing, GDS and the whole sign-off run are the next
step.

## Targets and measured results

Figures come from the runs named, on commit 2943655 (the RTL and flow of
placement run 9 in runs/runs.csv) unless another commit is named. Timing before routing uses ideal clocks.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | +28.3 ps (partition), +42.9 ps (top), placed, func, ideal clocks | runs/placement_two_banks.rst | open: no clock tree or routing yet |
| hold at SS and FF, every mode | slack >= 0 | not measured | | open |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top at peak) | estimate 0.09% partition, 0.82% top | doc/plan.rst, section Power grid | open: not run |
| idle standard-cell power | at most 15% of full load | estimate 11.2% | doc/plan.rst | open: not run |
| SLVT share of cells | at most 35% | 9.5% (partition), 4.8% (top), placed | runs/runs.csv | open: final netlists not built |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles, every pair | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | `make crossing` | met in simulation |
| throughput | 6 cycles a sample | 6 | bench `+test=workload` | met in simulation |
| partition size | about 25,000 cells | 27,915 cells synthesized at two banks | runs/banks.rst | recorded |
| top size | about 10,000 cells | 6,656 cells of its own | runs/banks.rst | recorded |

## What is closed and what is open

Closed: the specification (doc/interface.rst) and the plan (doc/plan.rst),
the review table (doc/design_review.rst), the RTL of both levels, the
reference model and the self-checking testbench (ten runs, all passing), the
constraints of both levels in the modes `func`, `shift` and `bist`, and the
flow through detailed placement of both levels with scan, the partition's
abstract and the pictures. The sign-off command's `lock`, `design`, `bench`
and `mutants` checks pass at both levels: 27 of 30 mutants and 19 of 20 in
control logic are caught at the partition, 29 of 30 and 20 of 20 at the top.

Open, in the order of the work:

- Clock trees, routing, antenna repair, fill, GDS and the partition's views
  from the routed database. No sign-off check that needs a layout has run.
- The top's IR drop. The grid and the feed points follow the plan's bump
  map (section Bumps), but the sign-off's `ir` check has not run, and the
  partitions' loads at the top are not configured yet.
- The top's placement before repair: -56.1 ps at global placement on the
  west output registers, which the placer leaves halfway between their pins
  and the spine. Detailed placement with repair meets the period.
- Hold, the fast corner, the IR drop, the idle power ratio and the SLVT share
  of the final netlists are not measured yet; the plan's figures for them are
  estimates.
- Coverage, gate-level simulation, flat timing, the scan shift simulation
  and RTL freeze.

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
- Every timing figure before routing uses ideal clocks, and the top's rests
  on the partition's abstract.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench` and `mutants` checks of both levels, the
elaboration of the partition at two, three and four banks, the directed
error-crossing simulation, the partition's flow through placement with its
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

`make pair` and `make top` build each level from a clean checkout into
`build/`, stage by stage, and each stage reruns only when its inputs change.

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
