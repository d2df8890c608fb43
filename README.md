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

This is **release 1.0** (tag `v1.0`). The design is **signed off**. Run
34, one `make signoff RELEASE=1` from a clean clone of commit ba32021,
built both levels to GDS and the hand-off views and gave SIGNOFF PASS under
the sign-off command's release bars for the partition `ec_pair` (29 checks
passed) and for the top `gacrux_ec` (30 checks passed). Every own check
and its failing variant passed (runs/release_1_0.rst). The pending list is
empty. Commits after ba32021 change the README, documents and records, and
add the partition's LEF and Liberty views to the hand-off. Run 35 repeated
the release run from a clean clone of the tagged commit f9c4ba5 and gave the
same verdicts, layouts and figures, with all 18 hand-off views.

## Targets and measured results

Every figure below comes from run 34 (commit ba32021, RTL frozen at commit
f13b9a0), from the sign-off of each level or from the own check named,
which `make signoff` runs. The release bars held each level's figures to
runs/signoff.csv, written by run 33, and each was the same as there.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, 1.2 GHz, every mode | slack >= 0 | partition +23.6 ps (`func`, `bist`; `shift` +4.76 ns); top +21.4 ps (the partitions by their views); flat, both levels together, +13.2 ps | sign-off of each level; `make flat-timing` | met |
| hold at SS, TT and FF, every mode | slack >= 0 | partition +8.4 ps at FF; top +12.2 ps at FF; flat +9.0 ps at FF | sign-off of each level; `make flat-timing` | met |
| static IR drop per rail at 1.25 x peak | 3% (1.0% partition, 1.4% top, at peak) | partition 0.268%; top VDD 0.94%, VSS 0.91%, each partition drawn at one node; 1.21% added at peak, about 1.5% at 1.25 x | sign-off `ir` of each level; maps in doc/pictures | met |
| power at SS, peak workload | recorded | 187.3 mW for the block, 23.08 mW a partition | sign-off `power` of each level | recorded |
| idle standard-cell power | at most 15% of full load | 13.29% (12.97 mW against 97.60 mW at SS, whole netlist) | `make power-ratio` | met |
| SLVT share of cells | at most 35% | 8.99% in total, 9.11% a partition, 6.22% in the top, routed netlists | `make check-slvt` | met |
| echo latency, east pins to west pins | at most 20 cycles | 13 cycles, every pair | bench `+test=latency` | met in simulation |
| error crossing to all segments on | at most 12 cycles | 7 cycles; at one error a frame, 7 cycles on both pairs | `make crossing`, `make policy-frame` | met in simulation |
| throughput | 6 cycles a sample | 6 | bench `+test=workload` | met in simulation |
| memory BIST over all SRAMs, netlist | every SRAM tested, a fault found | 16 of 16 SRAMs, the planted fault flagged alone, and a fault in each SRAM in turn flagged in that SRAM alone | `make bist-netlist` | met |
| scan shift through every chain | every bit out as shifted in | 34 chains at the top, 0 bits wrong | `make check-scan` | met |
| no control output unknown after reset | none | 0 cycles with an unknown output | `make check-reset` | met |
| outline | partition at most 14,091 um2, top at most 147,056 um2 | 14,090 um2 and 147,055 um2 | sign-off `goals` | met |
| partition size | about 25,000 cells | 28,942 cells synthesized, 32,181 placed | partition sign-off | recorded |
| top size | about 10,000 cells | 6,648 cells of its own logic synthesized, 10,982 placed | top sign-off | recorded |

<img src="doc/pictures/ir_gacrux_ec_VDD.png" alt="VDD drop of the top, worst 0.944% at the load node of u_pair7" width="480">

## What is closed and what is open

Closed: the specification (doc/interface.rst) and the plan (doc/plan.rst),
the review table (doc/design_review.rst, rows R1 to R12, S1 to S3, B1 and
C1, each with the test or run that covers it and its result), the RTL of
both levels, frozen at commit f13b9a0, the reference model and the
self-checking testbench, the constraints of both levels in the modes
`func`, `shift` and `bist`, and the flow of both levels from synthesis
through scan, clock trees, routing, a timing and slew ECO stage, fill and
GDS, with each level's views at SS, TT and FF and the hand-off views
(`make handoff`, listed in doc/integration.rst with what you need to use
them). Both levels pass their whole sign-off under the release bars, flat
timing passes in every mode at SS and FF, and every own check passes with a
failing variant that fails. The closure work is recorded by class: the SRAM
derated by corner (runs/sram_derate.rst), the top's grid over the
partitions (runs/top_grid.rst), the test controls buffered by location
(runs/test_controls.rst), the top's registers balanced against the
partitions (runs/flat_timing.rst), and the fixes built together
(runs/closure_integration.rst). The clock gating of low-power idle has a
check of its own (runs/gating_idle.rst).

Open: nothing in the design. No target is missed, and signoff/pending is
empty.

Known weaknesses of the checks:

- The sign-off mutant check lists five survivors: four at the partition
  (two clock-gate enables held at 1, and two that change only a speculative
  SRAM read of the tap-0 rows in a quiet frame) and one at the top. No
  output shows them, and the bars pass. Four of them fail the clock-gating
  check (`make gating`) when written into the RTL. Survivor 20 has no test,
  since it only drops a row-4 read in a frame that is not used, and no
  output or specified behaviour shows it (runs/gating_idle.rst).
- The clock-gating check runs the idle test on the RTL only, with one seed.
- The bench's own policy run feeds an error every cycle so that four error
  windows fit its time budget. The run at one error a frame over two
  8192-error windows is an own simulation of the RTL (`make policy-frame`),
  not part of the sign-off bench.
- The error-crossing, frame-rate and clock-gating simulations look inside
  the design; the sign-off bench does not.
- The SRAM has only a typical Liberty view. Its delays and pin checks are
  derated by corner from the kit cells' trend (doc/plan.rst, section SRAM
  corner model), but every timing figure at an SRAM pin stays an estimate.
- The drc deck samples windows: 308 of the top's 1,536 and 36 of
  the partition's 150 in run 34.
- The top's global route reads up to 125 ps slower than the routed,
  extracted layout on its spine nets, so the top may start detailed routing
  from -120 ps (flow/gacrux_ec.cfg.tcl, runs/top_routing.rst).
- The gate-level power and BIST runs use zero-delay cells, so glitch power
  is not counted, and run at SS with one seed.
- A trial of the top's grid with 0.544 um M7 straps left 36 router markers
  whose report was not kept, so they were never read. They did not recur
  with the grid that was signed off.

## Checks

The test command is

    make ci

It runs, and counts as passed or failed, each of these: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks of both
levels, the elaboration of the partition at two, three and four banks, the
directed error-crossing simulation, the four-state reset simulation of the
RTL, the clock-gating check of idle with its changed designs, the
partition's flow through detailed placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence proof of the placed partition against
its RTL, the floorplan and scan check, and the sign-off command's early
constraint checks of both levels. It passed in a fresh clone on commit
c28bdc0 (11 of 11 steps, 26 minutes beside a sign-off run).

    make signoff

rebuilds both levels from a clean checkout to GDS and the hand-off views,
runs the whole sign-off of the partition and then of the top, and runs every
own check with its failing variant: `check-slvt`, `check-scan`,
`check-reset`, `crossing`, `flat-timing`, `bist-netlist`, `policy-frame`,
`gating` and `power-ratio`. The own checks run beside the partition's
sign-off. Each level's run writes its figures to runs/signoff.csv.
`make signoff RELEASE=1` applies the sign-off command's release bars
instead, under which any open item fails and the figures must match
runs/signoff.csv. Run 34 took 103 minutes on this machine. Only SIGNOFF
PASS at both levels, with every own check passing, is a sign-off.
`make ir-maps` then draws the IR drop of both rails at each level from the
sign-off runs' voltage files.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it makes; only its SIGNOFF PASS is a sign-off. Synthesis, place and
route, simulation and equivalence run through the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions. The
ASAP7 kit and OpenROAD's flow are used where they are installed
(`$FLOW_HOME`, default `/opt/orfs/flow`).

`make gds-pair abstract-ec_pair gds-top` builds both levels from a clean
checkout into `build/`, through routing, the partition's views and both
GDS; `make handoff` collects the block's GDS, the LEF and Liberty views of
both levels, the netlists, SPEF and SDC. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, sim/ | the RTL of both levels, and the SRAM's simulation model |
| tb/, tests/ | the reference model and testbench, and the own checks: crossing, reset, scan, SLVT, flat timing, BIST netlist, policy at the frame rate, clock gating in idle and power ratio |
| constraints/ | SDC by level and mode |
| flow/, tools/, Makefile | the physical flow, one script a stage |
| scripts/ | CI, `make signoff`, and the helpers of the checks and maps |
| signoff/, design.json, designs/ | the sign-off configuration of each level |
| doc/ | interface, plan, review table, integration notes, pictures |
| runs/ | the run table and a record of each run that decided something |
