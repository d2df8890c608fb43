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

The design is **not signed off yet**. Both levels are routed to GDS with no
router marker. The partition `ec_pair` passes its whole sign-off run
(SIGNOFF PASS, 27 checks passed). The top `gacrux_ec` has had two whole
runs; the last complete one ended SIGNOFF FAIL on IR drop, DRC and slew
(below), so the block is not signed off.

## Targets and measured results

The figures come from the layouts that `make` builds on the RTL frozen at
commit f13b9a0. The partition's figures are from
its whole sign-off run (runs/signoff_levels.rst, recorded in
runs/signoff.csv), the top's from its whole run where one is named, and the
rest from the own checks named. The partition's layout is that of commit
b223dcb; the top's is that of commit 290e2c8, which the final commit also
builds, and on which the top's last whole sign-off run and the own checks
ran.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +23.6 ps (`func`, `bist`; `shift` +4.73 ns); top +8.5 ps (`func`, `bist`, the partitions by their views); flat, both levels together, -16.1 ps on 20 top input paths | sign-off of each level; `make flat-timing` | met at each level; flat misses by 16.1 ps (signoff/pending) |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +6.5 ps at FF; top +12.8 ps at FF; flat +10.5 ps at FF | sign-off of each level; `make flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition 0.268% at its stitch points; top VDD 1.49% at the partitions' one-node loads, VSS 0.87%, the top's own cells 0.54% at most | sign-off `ir` of each level; maps in doc/pictures | met at the partition; open at the top (signoff/pending) |
| idle standard-cell power | at most 15% of full load | 13.66% (13.42 mW against 98.22 mW at SS, whole netlist) | `make power-ratio`, runs/power_ratio.rst | met |
| SLVT share of cells | at most 35% | 9.32% in total, 9.53% a partition, 4.31% in the top, routed netlists | `make check-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles, every pair | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles | `make crossing` | met in simulation |
| throughput | 6 cycles a sample | 6 | bench `+test=workload` | met in simulation |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16 SRAMs, the planted fault flagged alone | `make bist-netlist`, runs/bist_netlist.rst | met |
| scan shift through every chain | every bit out as shifted in | 34 chains at the top, 0 bits wrong | `make check-scan` | met |
| no control output unknown after reset | none | 0 cycles with an unknown output | `make check-reset` | met |
| partition size | about 25,000 cells | 28,585 cells synthesized, 31,565 placed | partition sign-off | recorded |
| top size | about 10,000 cells | 6,645 cells of its own logic, 10,661 placed | top sign-off | recorded |

## What is closed and what is open

Closed: the specification (doc/interface.rst) and the plan (doc/plan.rst),
the review table (doc/design_review.rst), the RTL of both levels, frozen at
commit f13b9a0, the reference model and the self-checking testbench (ten
runs, all passing), the constraints of both levels in the modes `func`,
`shift` and `bist`, and the flow of both levels from synthesis through
scan, clock trees, routing, a timing ECO stage, fill and GDS, with each
level's views at SS, TT and FF and the hand-off views (`make handoff`). The
outline is fixed: the partition's core is 141.210 x 96.120 um at 54.0%, the
top's die 633.312 x 232.200 um (doc/plan.rst, section Outline). The
partition passes its whole sign-off run, and the own checks pass: SLVT
share, scan shift through all 34 chains, the four-state reset simulation,
the error crossing, the BIST netlist simulation over all 16 SRAMs, and the
idle-to-full-load power ratio, each with a run on a bad input that must
fail. Flat timing of both levels runs in every mode at SS and FF, and its
failing variant fails as it must, but the check itself misses (below). Coverage of the
RTL is checked in CI (partition 3 of 3 items, top 3 of 3).

Open:

- The top's VDD drop, 1.49% against its share of 1.4%, at the one node
  near each partition's centre where sign-off draws the partition's power.
  The top's own cells see at most 0.54%, and VSS passes at 0.87%. The
  first run read 1.41% with 1.6 um M7 over the partitions (set by a reused
  variable in the grid script); the 1.088 um of commit 290e2c8 reads 1.49%
  (signoff/pending, doc/design_review.rst row S2).
- The slew at the test inputs of the output clock gates of pairs 5 and 7,
  1.35 ns against 0.32 ns at SS, on a test_mode buffer chain that synthesis
  built without regard to where those gates lie (signoff/pending).
- Flat timing misses setup by 16.1 ps at SS on 20 of the top's input paths,
  since flat timing counts the partitions' registers into the mean clock
  arrival, about 40 ps after the top's input registers (signoff/pending,
  runs/flat_timing.rst). The top's tree is balanced to the partitions' views
  but not yet to that flat mean.
- The top's whole sign-off. Its last complete run, on the layout of commit
  290e2c8, ended SIGNOFF FAIL with 26 checks passed and three failed: ir
  and electrical as above, and drc, where the 1.088 um M7 over the
  partitions broke the kit's 640 nm width limit on M7 at 226 places
  (runs/signoff_levels.rst). Straps of 0.544 um left the top with 36 router
  markers, so the grid over the partitions is the next work.

Known weaknesses of the checks:

- Mutants survive at both levels: four at the partition (two clock-gate
  enables held at 1, and two that change only a speculative SRAM read of the
  tap-0 rows in a quiet frame) and one at the top. No output of
  the design shows the difference, so they are listed here rather than
  answered by a test; the bars pass (partition 27 of 30 and 19 of 20).
- The policy run feeds an error every cycle, not once a frame, so that four
  error windows fit the bench's time budget. The specification counts every
  `err_valid`, so the window logic is exercised as specified, but not at the
  frame rate.
- The error-crossing simulation looks inside the design for the segment
  control registers; the sign-off bench does not.
- The SRAM has only a typical Liberty view, which serves every corner, so
  every timing figure at an SRAM pin is an estimate.
- The top's global route reads up to 125 ps slower than the routed,
  extracted layout on its spine nets, so the top may start detailed routing
  from -120 ps (flow/gacrux_ec.cfg.tcl, runs/top_routing.rst).
- The gate-level power and BIST runs use zero-delay cells, so glitch power
  is not counted, and run at SS with one seed.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
levels, the elaboration of the partition at two, three and four banks, the
directed error-crossing simulation, the four-state reset simulation of the
RTL, the partition's flow through placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence proof of the placed partition against
its RTL, the floorplan and scan check, and the sign-off command's early
constraint checks of both levels. It passed in a fresh clone on commit
db9f395 (9 of 9 steps, 20 minutes); the commits after it change only
documents, records and one setting of the top's grid, which CI does not
build.

    make signoff

rebuilds both levels from a clean checkout to GDS and the hand-off views,
runs the whole sign-off of the partition and then of the top, and runs every
own check on the routed netlists with its failing variant:
`check-slvt`, `check-scan`, `check-reset`, `crossing`, `flat-timing`,
`bist-netlist` and `power-ratio`. It takes about two hours on this machine,
and prints each level's verdict; only SIGNOFF PASS at both levels, with
every own check passing, is a sign-off. `make ir-maps` then draws the IR
drop of both rails at each level from the sign-off runs' voltage files.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Synthesis, place and
route, simulation and equivalence run through the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions. The
ASAP7 kit and OpenROAD's flow are used where they are installed
(`$FLOW_HOME`, default `/opt/orfs/flow`).

`make gds-pair abstract-ec_pair gds-top` builds both levels from a clean
checkout into `build/`, through routing, the partition's views and both
GDS; `make handoff` collects the block's GDS, LEF, Liberty, netlists, SPEF
and SDC. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist and power ratio |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
