Top grid over the partitions
============================

Run 30 rebuilt both levels from scratch in the build folder
``/var/cache/gacrux-ec/trial_grid`` with the grid over the partitions of
"Grid over the partitions" in the plan, and ran the sign-off items ``ir``,
``slack`` and ``drc`` on the top layout. The build took the working tree on
top of commit 82d821b, which also held uncommitted changes to the
test-control trees, the scan stitch and detailed placement, so its timing is
not that of a committed layout.

Before
------

The second whole sign-off of the top (layout of commit 290e2c8, see the run
record Whole sign-off of both levels) failed two items that come from the grid over
the partitions::

  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.4913 % (at most 1.4), 9.4 mV at u_pair7 (549.669, 61.56)
  FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 226 of 'Max. horizontal width of M7 : 640nm' at (310.15, 171.45) in gacrux_ec, ...

Its grid report listed 23 failed M6 to M7 vias in each partition, all on
VSS::

  violation type: Build - partition - u_pair0 - M6 -> M7
        srcs: net:VSS
        bbox = (154.2590, 122.9760) - (154.2720, 123.2640) on Layer -

Cause
-----

Sign-off joins the centres of the M6 pins of one rail of a partition in a
single load node. Its current file shows each VDD pin of ``u_pair7`` fed at
x = 549.669 and leaving along M6 to the straps on either side::

  M6,544.2780,67.9230,M6,549.6690,68.0400,6.968e-04
  M6,549.6690,68.0400,M6,553.7380,67.9230,1.033e-03

The grid script was meant to put a VDD strap on the centre line of each
partition. The grid tool, however, measures a strap offset to the strap
centre line, not its edge, and over an outline it starts half a pitch outside it. The
straps came out 5.66 um west of their place, with the nearest VDD straps
5.66 um west and 4.58 um east of the line, and a VSS strap 0.54 um west of
it. Each VDD pin then lost 1.03 mA x 5.4 ohm = 5.5 mV in M6 alone, which is
most of the 9.4 mV. VSS, whose strap touched the line, read 0.87%.

The same shift ran the VSS pattern on to the partition edge. Its last strap
overlapped the M6 pins, which end 1.08 um inside the edge, by 13 nm, too
little for a via, once for each of the 23 VSS pins. Widening the straps to
1.088 um made up only part of the path that was missing at the line, and
broke M7.W.2.

Fix
---

The grid over each partition is now derived in the plan from the sign-off
load. It is laid in sets of three 0.544 um straps, VSS, VDD, VSS, 0.704 um
apart, with VDD on the centre line and every 10.24 um from it, and one VSS
strap half a pitch away. These are the stitch points of the partition. Each strap
command is given its first strap and its count, so that only straps that lie
whole over the M6 pins are drawn. The grid script stops if a via of the
partition grid fails or if a partition has no VDD strap on its centre line::

  == 16:44:50 gacrux_ec: build grid
    0 failed vias over the partitions
    a VDD strap on the centre line of every partition

The grid tool dropped the VSS straps beside VDD without a message when the
gap was 0.096 um, and kept them at 0.16 um, which is the gap used. The one
failed via left in the report is a channel via between M5 and M6 at
(477.84, 121.90), as in commit 290e2c8.

Routing
-------

The detailed route left no marker. It took 23 minutes against 2 in the
build of commit 290e2c8, and its passes held 16 to 110 markers on the way,
all spacing faults and shorts on M2 to M6 in the channels, none on M7.
Global routing of this build used 1.26% of the M7 tracks. The ECO stage extracted and repaired
without the error RCX-0577, routed clean and left setup at -139.6 ps at SS
after routing and +7.9 ps after repair. The 36 markers of the earlier
trial with 0.544 um straps were not kept, so their cause is not known.
Nothing in the route stages was changed.

Results
-------

Sign-off ran on a copy of ``signoff/gacrux_ec.toml`` in the build folder,
with its layout and partition paths pointed there and the includes made
absolute, as ``--only ir --out /var/cache/gacrux-ec/trial_grid/so_ir -j 4``.
The partition of this build has had no sign-off run, so the copy gives each
partition the 23.16 mW of the partition sign-off run with
``[power] macro_mw``. A first attempt without it drew 0 mW for each
partition and read 0.14%, and it is not counted::

  FAIL  ir           2 of 3 items passed, 1087 s
        fail pending/drop/VDD: nothing fails under the pending row gacrux_ec:ir:drop/VDD: remove the row
        note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 480 points of power.sources

Both drop items pass, VDD at 0.95% and VSS at 0.91%. The only failure is
the pending row of the old VDD failure, which no longer fails and must be
removed. The feed points that the flow writes from this layout are the same
as those in ``signoff/gacrux_ec_power.toml``, because the M8 and M9 straps
did not change.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - commit 290e2c8, whole sign-off (``build``)
     - run 30 (``trial_grid``)
   * - VDD drop, worst partition node
     - 9.39 mV, 1.49% (``u_pair7``)
     - 5.97 mV, 0.95% (``u_pair7``)
   * - VSS drop, worst partition node
     - 5.49 mV, 0.87% (``u_pair7``)
     - 5.72 mV, 0.91% (``u_pair7``)
   * - VDD drop, worst top cell
     - 3.42 mV, 0.54%
     - 3.33 mV, 0.53%
   * - VSS drop, worst top cell
     - 2.98 mV, 0.47%
     - 3.14 mV, 0.50%
   * - failed vias over the partitions
     - 184 (23 a partition, VSS)
     - 0
   * - router markers after detailed routing
     - 0
     - 0
   * - M7.W.2
     - 226
     - 0
   * - setup at SS, hold at FF (sign-off ``slack``)
     - +8.5 ps, +12.8 ps
     - +4.9 ps, +13.1 ps

The mesh of "Top drop" in the plan estimated 1.10% for VDD and 1.03% for VSS
on this grid, and 1.68% and 1.09% on the grid of commit 290e2c8. It therefore
reads 13 to 25% above sign-off, as the plan says. VSS is 0.04 points worse than
before, because its stitches at the load node are now two 0.544 um straps
0.43 um away along M6, where a 1.088 um strap touched the line. VDD, the
failing rail, gains 0.54 points.

``--only drc --out /var/cache/gacrux-ec/trial_grid/so_drc -j 4`` on the
GDS of this layout took 80 minutes::

  FAIL  drc          3 of 4 items passed, 4813 s
        fail pending/rule/M7.W.2: nothing fails under the pending row gacrux_ec:drc:rule/M7.W.2: remove the row
        note: the deck ran on 308 of the die's 1536 windows; --seed draws others
        note: 486235 markers lie in 13 rules that stock blocks break too, and are not judged

No M7.W.2 marker is left, and no other rule fails. As in the run of commit
290e2c8, the deck saw 308 of the 1,536 windows, so the count holds for that
sample only. The pending row of M7.W.2 must be removed, like that of the VDD
drop.

``--only slack --out /var/cache/gacrux-ec/trial_grid/so_slack -j 4`` passed
54 of 54 items::

  PASS  slack        54 of 54 items passed, 435 s
  figures: period_ns=0.83333 setup_slack_ns=0.004862 hold_slack_ns=0.013103

Hold at FF is 0.3 ps better and setup at SS 3.6 ps worse than in the whole
sign-off of commit 290e2c8. The worst setup path is now the BIST address to
``u_pair7`` (``u_bist.bist_addr[2]`` to ``u_pair7/bist_addr[2]``), where it
was the input ``cfg_in_data[1]``. One net of that path, from the spine at
x = 277 um to the spine at x = 386 um, runs 206 um on M7 up through the
channel between columns 1 and 2 to the north channel and back over
``u_pair4``. Whether the layout of commit 290e2c8 routed it the same way was
not checked, and this build also carries the uncommitted changes named in
the first paragraph, so the 3.6 ps cannot be laid on the grid alone.
