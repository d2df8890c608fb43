Release 1.3
===========

Release 1.3 mends three faults of release 1.2 (review rows F5 to F7), each
from frame state that the symbol moving the frame phase changed or kept,
and lays both levels out again from the mended RTL under ``build/mend``.
Only the partition's RTL changed. Runs 54 to 67 are described here.

Run 54: the first layout of the mended RTL
------------------------------------------

``make mend-layout`` on the mended RTL laid out both levels in about four
minutes. In the flow's extracted timing the partition had setup +4.3 ps at
SS and hold +11.6 ps at FF, and the top +0.2 ps and +9.5 ps. The sign-off
command's slack and electrical checks alone (``--only``) passed the
partition (setup +11.9 ps, hold +11.0 ps) and failed the top's setup at SS
in the func and bist modes::

  fail setup/func/SS: -0.023556 ns (at least 0), err_sample[46] to
       u_west.g_port[1].err[6]$_DFF_P_/D; 12 of 5315 endpoints miss

The top's RTL had not changed, but its tree reached the partitions 20 ps
later than in release 1.2 (partition registers 473.2 ps against 453.4 ps at
SS), so the clock-tree stage added a delay buffer on 32 leaf nets of the
top's registers, and the input-port paths of the west spine carried more
hold buffers. The flow had timed these paths at +0.2 ps and sign-off at
-23.6 ps. Timed in OpenSTA with the flow's own SPEF the path read -16.7 ps,
so most of the gap was the flow's, not the extraction's: the port budgets
take their reference register at the mean clock arrival when the
constraints are read, and the eco and final stages read them before the
parasitics, with no wire delay on the clock nets. Their reference register
sat about 17 ps early, which made the input paths look better at SS and
their hold worse at FF, where sign-off later found at least 46 ps of hold
slack on every ``err_sample`` path.

Run 55: constraints read again on the extracted wires
-----------------------------------------------------

The eco and final stages now read the constraints again after the SPEF, as
sign-off does. The top's ECO then saw the misses and repaired them to +10.2
ps setup and +13.4 ps hold in the flow, and sign-off's slack check agreed
(+9.1 ps and +12.7 ps). Its electrical check failed on one pin::

  fail slew/bist/SS: 1 pins over; worst remap5024/A 0.4008 ns (at most 0.32)

The net, 146 um long, is driven by ``rebuffer3007``, which the ECO had
upsized by one step before its timing repair. The flow counted four slew
misses after the repair and had no step to clear them.

Runs 56 to 58: the slew misses after the repair
-----------------------------------------------

Run 56 upsized every overloaded driver in up to three rounds before and
after the repair. The same five drivers grew to BUFx24 without clearing
their misses, and the flow's setup fell to -94.8 ps at SS, so the run was
judged at the flow's own figures and not signed off. Run 57 upsized once
before the repair, as before, and once after it. The flow's four misses
stayed, and sign-off again failed ``remap5024/A`` at 0.3845 ns.

Timed in the router's own timer with the constraints read after the SPEF,
``remap5024/A`` read 412 ps with BUFx3, 366 ps with BUFx6f and 346 ps with
BUFx12, so the wire's resistance, not the driver, set the slew. From run 58
the ECO puts a BUFx4 halfway between the driver and each load pin still
over its limit, in a second incremental routing step. In run 58 it placed
three, the flow's misses fell from four to none, and its slack stayed at
+10.2 ps setup and +13.4 ps hold. Sign-off's slack and electrical checks
then passed the top::

  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  figures: period_ns=0.83333 setup_slack_ns=0.009077 hold_slack_ns=0.012724

The partition's layout was the same in runs 54 to 58 (setup +11.9 ps at SS,
hold +11.0 ps at FF in sign-off's slack check).

Run 59: make signoff in the working tree at commit e0770ac
----------------------------------------------------------

The partition's sign-off gave SIGNOFF PASS ec_pair-mend with 28 checks
passed, and all 30 own checks of release 1.3 passed, among them the new
tests and partition benches with their failures on release 1.2's RTL. Its
mutant check passed with survivors 0, 11, 21 and 92 (26 of 30, 19 of 20).
Survivor 0 is new::

  survivor 0 (all): ec_pair_energy.sv:60: banks[0].bank_unit.energy_unit.square_tag inverted

In the mutated model the register's hold path is inverted, so that it
toggles in each cycle in which it is not loaded, and its reader takes it
inverted. The energy pipeline loads ``square_tag`` with ``first_half`` and
reads it with ``second_square`` exactly two cycles later, with the clock
branch held open by ``energy_busy`` in between, so the two inversions
cancel and no output changes. This is reasoning, not a proof; the command's
proof did not decide within its time. A copy of the RTL with the tag
inverted where it is loaded fails ``+test=energy_cut`` in its first case.

The top's sign-off failed one check::

  fail reset/rst_n: rst_n to u_reset.u_sync_clk.first: stage 1 of 2 must feed
       one flip-flop of its own clock and nothing else, and feeds
       scan_lockup_32_47, u_reset.u_sync_clk.q

The scan stitch had put the reset synchronizer's first stage last in a run
of its clock branch, so a lockup latch followed it. The stitch kept first
stages only off a chain's end. The run was stopped there. CI in a clean
clone of the same commit failed one step of 29, the floorplan check of the
partition flow::

  56.3% of the core in cells at place_detail
  FAIL placed utilization 56.3% is not 54% +- 2

Synthesis had drawn 29,365 cells (7,032 um2) from the mended RTL, against
28,703 (6,957 um2) for release 1.2's, with six more registers. The
synthesis tool's own notes put the draw at some 2% either way for a small
change of the text.

Run 60: synthesis at high effort and the stitch corrected
---------------------------------------------------------

Three syntheses of the mended partition were compared before layout:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area, um2
     - clock margin by the estimate
   * - default effort
     - 29,365
     - 7,032.1
     - 6 ps
   * - goal area
     - 29,031
     - 7,006.5
     - 1 ps
   * - four tries
     - 28,997
     - 7,004.0
     - 1 ps
   * - high effort
     - 27,860
     - 6,928.6
     - 3 ps

The partition is now synthesized at high effort, and the stitch keeps a
first stage off the end of every clock branch's run. ``make mend-layout``
then placed the partition at 55.6% and closed it at +11.5 ps setup and +9.9
ps hold in the flow, and the top at +19.5 ps and +13.9 ps with no slew
miss. The reset synchronizers' first stages feed only their second stage
and a scan input.

Run 61: make signoff in the working tree at commit b457b87
----------------------------------------------------------

The partition's sign-off gave SIGNOFF PASS ec_pair-mend, 28 checks passed,
with setup +18.5 ps at SS, hold +8.3 ps at FF, IR drop 0.257% on VDD and
0.268% on VSS and 22.91 mW, and its figures were recorded in
runs/signoff.csv. Its mutant check passed with the survivors of run 59.
All 30 own checks passed (flat timing +11.5 ps setup at SS and +11.1 ps
hold at FF, idle power 13.95% of full load, SLVT 9.58%, chains of 1,211,
1,211, 1,212 and 1,212 flops). CI passed 29 of 29 steps in a clean clone of
the same commit. The top's crossing check now passed, and its clock check
failed on one port register::

  fail port_skew/func/SS/clk: 0.048794 ns (at most 0.041667),
       u_west.g_pair[6].out[0]$_SDFF_PP0_/CLK at 0.5344, mean 0.4856;
       1 of 397 port registers over

The tree reached the partitions 16.7 ps after the top's registers, so the
clock-tree stage put a delay buffer ahead of every ungated register and
every clock gate of the top, which moved the top's registers 22 ps later
(gap -5.2 ps). The register sits behind the output gate of pair 6, three
buffers below it, and the delay took it past the 5% of the period that
sign-off allows a port register. The top's run was stopped there.

Run 62: port registers left out of the balancing
------------------------------------------------

The clock-tree stage left out of its delay buffers the registers on the data
ports (``tx_*``, ``afe_*``, ``err_*``, ``ec_*``, ``cfg_*``) and the clock
gates that clock them. The stage then put a buffer on 37 leaf nets and
closed the gap to -1.4 ps, but the top's detailed routing did not converge::

  [WARNING DRT-9910] 581 violations are left after 8 rounds; this call does
  not close the route.

The router reported its worst places at the spine centre (x 322 to 328 um,
y 112 to 120 um), each with more nets than tracks. The cause was not
analysed further, and the run was stopped at routing.

Run 63: only the port registers' clock gates left out
-----------------------------------------------------

The stage then left out only the clock gates whose registers include a port
register, so that the leaves of the ungated registers were buffered as in
run 61. The top routed with no violation, but its ECO found seven nets over
their slew limit after the repair, and the repeaters that it put on them
(one before ``u_pair6/bist_addr[2]``) moved 260 cells in legalization and
left setup at -42.5 ps at SS in the flow, with three slew misses. The run
was stopped at the flow's figures, and both changes to the clock-tree stage
were reverted, so that release 1.3 keeps the flow of run 61.

Run 64: the top's sign-off on release 1.3's layout
--------------------------------------------------

``make mend-layout`` with the flow of run 61 rebuilt both levels; the
partition's final DEF and GDS had the checksums that run 61's sign-off
recorded (60e6ece99906523a and d6fcc3ed42388f8e, the first 16 hex digits of
each SHA-256). The top's final DEF is 0b9294e810f8907c and its GDS
c204295cf9026646. The row of signoff/pending lists the
port-skew item as open. The top's sign-off then gave::

  OPEN  clocks       18 of 24 items passed
        fail port_skew/func/SS/clk: 0.048794 ns (at most 0.041667),
             u_west.g_pair[6].out[0]$_SDFF_PP0_/CLK at 0.5344, mean 0.4856
  PASS  slack        setup +18.8 ps at SS, hold +13.4 ps at FF
  PASS  ir           VDD 0.94 %, VSS 0.90 % (at most 1.4), at u_pair7
  PASS  drc, lvs, routing, electrical, crossings, equiv, rtl, levels, goals
  PASS  mutants      survivors 30 and 105
  SIGNOFF OPEN gacrux_ec-mend (not signed off): 28 passed; open: clocks

Power was 186.2 mW at SS on the workload. Survivor 30 is release 1.2's top
survivor 30, and 105 is its survivor 98 (``~bist_sel_reg`` in the LMS read
decision, which the bank repeats at the same edge). ``make mend-own-checks``
passed again on the rebuilt layout, with the figures of run 61. No release
run was made.

Run 65: the port register's leaf buffer moved by the top's ECO
---------------------------------------------------------------

On run 64's routed top, the register ``u_west.g_pair[6].out[0]`` was the
only load of its leaf buffer ``clkbuf_leaf_4__02675_``, which sat beside it
at the end of a 169 um wire from its parent ``clkbuf_2_1__f__02675_`` (x 42
to 157 um along the south edge and up the channel between pairs 2 and 3).
The parent also drives the leaf of ``out[8]`` and ``out[10]`` 39 um along.
The register's clock arrived at 554.6 ps at SS in the flow's timing of the
extracted wires, and the mean of the 397 port registers (the count that
sign-off gives) at 507.6 ps, 47.0 ps apart; sign-off had read 48.8 ps. Its
data paths had slack to spare: +240 ps into it and +101 ps from it to
``ec_sample[84]``.

The eco stage gained a step that times the port registers' clocks at SS and
FF, and moves the leaf buffer of each register more than 34 ps after their
mean part of the way up the wire from its parent, outside the partitions,
with the two nets routed again. On copies of run 64's routed database, the
register then came after the mean by::

  fraction of the way     0.12  0.20  0.28  0.35  0.42  0.50  0.58  0.65
  ps after the mean, SS   33.3  31.8  31.1  32.3  33.3  34.6  36.1  37.9

The setting is 0.3. ``make mend-layout`` then rebuilt both levels: the
partition's DEF and GDS and the top's detailed route had the checksums of
run 64 (the top's route_detail.def fa5700f0036f2fe0), and the ECO moved the
buffer to (93.8, 10.0) um, 50.8 um along, and the register to 31.8 ps after
the mean at SS and 31.2 ps at FF. The rest of the ECO was as in run 64
(setup +19.5 ps at SS, hold +13.9 ps at FF in the flow). The top's final
DEF is 80255cd38442e8be and its GDS b5f60ee4b40b8381. Sign-off's slack,
electrical and clocks checks alone then passed, with the pending row of the
clock item reported as matching nothing::

  port_skew/func/SS/clk pass 0.034095 ns (at most 0.041667),
       u_west.g_pair[6].out[0]$_SDFF_PP0_/CLK at 0.5197, mean 0.4856
  port_skew/func/TT/clk pass 0.035851 ns, at 0.3952, mean 0.3594
  port_skew/func/FF/clk pass 0.036043 ns, at 0.3245, mean 0.2885
  slew/func/TT pass 40.766 ps (at most 60), u_west.g_pair[6].out[0]$_SDFF_PP0_/CLK
  setup/func/SS pass 0.017622 ns, hold/func/FF pass 0.013383 ns

The row was removed from signoff/pending.

Run 66: make signoff in the working tree
----------------------------------------

``make signoff`` with this flow rebuilt nothing and signed off both levels,
recording their figures in runs/signoff.csv::

  SIGNOFF PASS ec_pair-mend: 28 passed
  own checks: 30 passed, 0 failed
  PASS  clocks       24 of 24 items passed
  PASS  slack        setup +17.6 ps at SS, hold +13.4 ps at FF
  PASS  ir           VDD 0.937 %, VSS 0.898 % (at most 1.4), at u_pair7
  PASS  mutants      29 of 30 caught (all), 19 of 20 (control); survivors 30 and 105
  PASS  drc          the deck on 308 of 1,536 windows
  SIGNOFF PASS gacrux_ec-mend: 29 passed

The partition's figures equal run 61's, and so do the own checks' (flat
timing +11.5 ps setup at SS and +11.1 ps hold at FF, idle power 13.95%,
SLVT 9.58%). The top's power is 186.2 mW at SS. Only the top's setup slack
moved among the recorded figures (+18.8 to +17.6 ps, on
``cfg_in_data[2]``). After the settings' comments were reworded, ``make
mend-layout`` rebuilt the top from synthesis with the same final DEF and
GDS checksums.

Run 67: the release run of commit 4e6eeb9
-----------------------------------------

``make signoff RELEASE=1`` in a clean clone of commit 4e6eeb9, with an empty
build folder, laid out both levels in 395 s with the checksums of run 66
(partition DEF 60e6ece99906523a and GDS d6fcc3ed42388f8e, top DEF
80255cd38442e8be and GDS b5f60ee4b40b8381), built the hand-off, ran the 30
own checks (all passed) and signed off both levels under the release bars::

  PASS  record       23 of 23 items passed         (ec_pair-mend)
  SIGNOFF PASS ec_pair-mend: 29 passed
  PASS  clocks       24 of 24 items passed
  PASS  mutants      survivors 30 and 105
  PASS  drc          the deck on 308 of 1,536 windows
  PASS  record       24 of 24 items passed         (gacrux_ec-mend)
  SIGNOFF PASS gacrux_ec-mend: 30 passed

Commit 4e6eeb9 is therefore release 1.3.

Run 68: CI at commit 63a0534
----------------------------

``.ci/run`` in a clean clone of commit 63a0534, which holds release 1.3's
flow (commit 4e6eeb9) and its records, with an empty home: 29 of 29 steps
passed, in about 30 minutes.

Run 69: release 1.3 laid out again on a replaced machine
--------------------------------------------------------

The machine was replaced, so the build folder started empty. ``make
mend-layout`` in the working tree at commit 63a0534 laid out both levels in
12 minutes, while the CI below ran beside it, with the checksums of runs 66 and 67
(partition DEF 60e6ece99906523a and GDS d6fcc3ed42388f8e, top DEF
80255cd38442e8be and GDS b5f60ee4b40b8381). ``.ci/run`` in a clean clone of
the same commit with an empty home passed 29 of 29 steps in 35 minutes.

Run 70: more drc windows on release 1.3's layouts
-------------------------------------------------

``signoff run signoff/ec_pair_mend.toml --only drc -j 3`` with the
sign-off's own draw and with ``--seed N`` for N = 2 to 7, and ``signoff run
signoff/gacrux_ec_mend.toml --only drc -j 7`` with the sign-off's own draw
and with ``--seed N`` for N = 2 and 3, each in a folder of its own on run
69's layouts (the layouts of run 67). Each passed, with no judged marker.
The markers of the rules that stock blocks break too are not judged:
25,592 to 27,888 in a partition draw and 475,038 to 477,132 in a top draw. A
partition draw took 16 to 20 minutes and a top draw 52 to 62 minutes.
Counted with ``scripts/drc_windows.py``, once over each level's draws (the sign-off's own
draw first; folder names shortened)::

  drc_windows: pair_1/drc: 36 windows, 36 not read by an earlier folder
  drc_windows: pair_2/drc: 36 windows, 20 not read by an earlier folder
  drc_windows: pair_3/drc: 36 windows, 9 not read by an earlier folder
  drc_windows: pair_4/drc: 36 windows, 10 not read by an earlier folder
  drc_windows: pair_5/drc: 36 windows, 7 not read by an earlier folder
  drc_windows: pair_6/drc: 36 windows, 6 not read by an earlier folder
  drc_windows: pair_7/drc: 36 windows, 4 not read by an earlier folder
  drc_windows: 92 distinct windows with a box, 0 window files without a via
  drc_windows: top_1/drc: 308 windows, 308 not read by an earlier folder
  drc_windows: top_2/drc: 308 windows, 155 not read by an earlier folder
  drc_windows: top_3/drc: 308 windows, 131 not read by an earlier folder
  drc_windows: 594 distinct windows with a box, 0 window files without a via

So seven draws read 92 of the partition's 150 windows, as on releases 1.1
and 1.2, and three draws read 594 of the top's 1,536. The other windows
were read by no draw.

Run 71: the partition's clock arrivals
--------------------------------------

``signoff run signoff/ec_pair_mend.toml --only clocks -j 8`` on run 69's
partition (the layout of run 67) passed 15 of 15 items in 532 s. The mean
clock arrival at the registers is 224.1 ps at SS, 161.6 ps at TT and 126.7
ps at FF, and the port registers lie within 8.2 ps of it at SS::

  0.008179 ns (at most 0.041667), monitor.window_end$_SDFF_PP0_/CLK at 0.216, mean 0.2241; 0 of 157 port registers over

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (run 52)
     - release 1.3 (runs 61, 66 and 67)
   * - partition setup at SS, hold at FF
     - +13.1 ps, +13.3 ps
     - +18.5 ps, +8.3 ps
   * - top setup at SS, hold at FF
     - +20.2 ps, +8.6 ps
     - +17.6 ps, +13.4 ps
   * - flat setup at SS, hold at FF (own check)
     - +3.4 ps, +12.2 ps
     - +11.5 ps, +11.1 ps
   * - partition IR drop, VDD and VSS
     - 0.257%, 0.267%
     - 0.257%, 0.268%
   * - top IR drop, VDD and VSS
     - 0.94%, 0.90%
     - 0.94%, 0.90%
   * - power at SS, partition and block
     - 22.98 mW, 186.4 mW
     - 22.91 mW, 186.2 mW
   * - partition cells in synthesis, cell area
     - 28,701, 4,596.8 um2
     - 27,858, 4,585.1 um2
   * - top port registers over the clock skew limit
     - none
     - none (worst 34.1 ps at SS, 36.0 ps at FF, against 41.7 ps)
   * - idle power, share of full load (own check)
     - 13.45%
     - 13.95%
   * - SLVT share (own check)
     - 9.30%
     - 9.58%

