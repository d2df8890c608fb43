Closure fixes together
======================

The four closure fixes were made in separate build folders: the SRAM derated
by corner (SRAM derated by corner), the test-control trees by location
(Slew on the test controls), the top-level registers balanced against the
partitions (Flat timing across the hierarchy, section Top tree balanced
against the partitions) and the grid over the partitions (Top grid over the
partitions). Run 31 built all four together in ``build`` on commit d44c8a8,
and run 32 built the two fixes below in ``/var/cache/gacrux-ec/trial_pad``
at eight threads.

Router markers at the spine centre
----------------------------------

The detailed route of the top in run 31 went through 44 passes in 32 minutes and
ended with 23 markers. The ECO stage then stopped on the extraction error::

  == 18:33:51 gacrux_ec: routing checks
    23 DRC markers
  [ERROR RCX-0577] 14 faults of the layout; no parasitics are kept.

All markers lay in one column, x = 323.4 to 324.8 um and y = 113 to 121 um,
at the centre of the spine. They were end-of-line and spacing faults and shorts on M2,
M4 and M6, on the nets of abutting mux cells (``AO32x1``, ``OAI22x1`` and
``OA331x1`` of the configuration read-back) right beside a VDD M5 strap at
x = 323.40 to 323.52 um, which carries a via stack down to each M2 rail.
Global routing called the spot the tightest of the die in each of these builds
(126 to 140% of what detailed routing can fill), and the builds that
routed clean took longer as the spine centre filled. Detailed routing took 1.6 minutes
without the test-control trees, 6 with them, 23 with the grid as well, and
48 minutes with six markers left in the build that had all the changes but
the last balancing. Cell area in 10 x 5 um bins along the spine centre was
up to half as large again as in the build without the trees, from the moved
clock gates, the upper levels of the trees and the delay buffers.

The top now keeps one site free on each side of each cell in each
detailed placement (``cell_padding`` in the top settings, applied by the
stage set-up). Run 32 routed clean in about five minutes,
with its tightest spot at 129%.

Slew in the ECO stage
---------------------

The extracted layout of run 32 met timing but had four slew misses, which the
flow did not repair after detailed placement. Sign-off read them as::

  fail slew/func/SS: 2 pins over; worst u_east.g_pair[2].spine_symbol[3]$_DFF_P_/D 0.3356 ns (at most 0.32), ...

The ECO stage now counts slew and load misses on the extracted wires, with
the test controls free, and repairs when there are any. A first version
called ``repair_design`` there. On the routed top it found 60 slew faults
on the global routes and buffered 1,859 nets into and over the partitions
that broke no limit. Setup at SS fell from +23.2 to -66.3 ps, and the call was
dropped. The stage now upsizes the driver of each failing net to the next
drive of the same cell and flavour and routes its nets again::

  routed: 4 slew and 0 load misses
  rebuffer2059: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
  rebuffer515: BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
  rebuffer1353: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
  repaired SS: setup WNS 23.2, hold WNS 35.0 with the test controls free
  repaired FF: setup WNS 183.6, hold WNS 12.2 with the test controls free
  repaired: 0 slew and 0 load misses

Results
-------

.. list-table:: Top, ps
   :header-rows: 1

   * - figure
     - run 31
     - run 32
   * - detailed route, passes and time
     - 44, 32 min
     - 15, 5 min
   * - router markers
     - 23
     - 0
   * - extracted setup at SS and hold at FF, after the ECO
     - no extraction
     - +23.2, +12.2
   * - slew misses after the ECO
     - not run
     - 0
   * - sign-off ``slack``, setup at SS and hold at FF
     - not run
     - +21.4, +12.2 (before the slew repair)
   * - flat timing, setup at SS and hold at FF
     - not run
     - +15.3, +9.0 (before the slew repair), every mode passes

Before the slew repair, the sign-off items of run 32 ran on a copy of the top
configuration pointed at its folder
(``--only slack,electrical,clocks,sdc,constrained``). Slack, clocks,
constrained and sdc passed, and electrical failed on the four slews above.
The ECO with the upsizing ran on the same routed layout. No sign-off item ran
on its result, which the whole run of both levels covers.
