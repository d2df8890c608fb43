Gacrux-EC integration
=====================

``gacrux_ec`` is a hard block of 633.312 x 232.200 um that serves two ports of
the PHY. The chip carries four of them. Its pins are on three sides: the
receive DSP on the west, the PCS on the east, and the management engine,
clock, reset and test on the north. The south edge has no pins, and no pin
shares its track with a supply strap. The block routes signals up to M7 and
uses M8 and M9 for its supply only. Inside are eight copies of the
partition ``ec_pair``, each with a core of 141.210 x 96.120 um and two SRAMs,
since two banks a partition came nearest to the target size. The floorplan,
the clocking and the grid are derived in Gacrux-EC plan. Every figure on
this page comes from release 1.4's layout of both levels, signed off in run
73 (the partition) and run 74 (the top and the own checks), unless another
run is named.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 294
     - ``afe_sample``, ``afe_valid``, ``err_sample``, ``err_valid``,
       ``ec_sample``, ``ec_valid``
   * - east
     - M4
     - 34
     - ``tx_symbol``, ``tx_valid``
   * - north
     - M3
     - 146
     - configuration streams, ``rst_n``, the TAP, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 1
     - ``clk``, at x = 316.67 um

Clock and reset
---------------

You must supply ``clk`` at 1.2 GHz from the line PLL and ``tck`` at up to
25 MHz, asynchronous to ``clk``. Both enter on the north edge. The block's
tree is balanced from the ``clk`` pin. The port budgets (Gacrux-EC
interface, section Top-level ports) count from the mean clock arrival at the
block's registers, not from the pin. The chip's clock tree must therefore
reach the ``clk`` pin earlier than your neighbours' registers by the
insertion delay below.

.. list-table:: Insertion delay from the pin, ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers (sign-off)
     - 498.8
     - 373.0
     - 301.6
   * - ``clk``, earliest to latest register in the Liberty view, sharp edge
     - 437.8 to 504.3
     - 323.8 to 375.6
     - 258.9 to 306.1
   * - ``tck``, mean arrival at the registers (sign-off)
     - 283.1
     - 208.5
     - 167.2

Inside the block, ``clk`` runs down a trunk of three buffers to the spine
centre and then through one balanced tree to the partitions' clock pins and
the top's registers. The flow adds delay buffers ahead of the top's registers
when these lead the partitions' registers by more than 10 ps at SS. Release
1.4's tree led by 18.2 ps, so one BUFx12 stands ahead of 41 leaf nets and
clock gates of the top, which left the top's registers 4.9 ps behind the
partitions'. The registers that serve the ports lie within 22.4 ps of their
mean at SS, 15.9 ps at TT and 13.4 ps at FF, against 41.7 ps. The farthest at
SS is the east port's valid register, 22.4 ps early. The worst clock slew at
a register is 30.6 ps at TT, at a spine register of ``ec_valid``. ``scan_en``
and ``test_mode`` are buffered by separate trees, which keep the slew within
the limit at all loads.

``rst_n`` and ``trst_n`` are active low and can change at any time, because
each is synchronized inside the block. While the ``clk`` domain is in reset,
``cfg_in_ready`` is low and no valid output is asserted. A reset of one
domain leaves the other running (Gacrux-EC interface, section Resets).

Supply
------

The block takes its supply from the chip's bump array at 50 um pitch, with
the bump at (25 + 50i, 25 + 50j) um from the block's lower-left corner being
VDD where i + j is even and VSS where it is odd. The block draws from every
bump whose 20 um pad overlaps it, through the M9 straps under the part of the
pad that lies on the block. Over the 633.312 x 232.200 um block that is 13
columns (x = 25 to 625 um) and 5 rows (y = 25 to 225 um), 33 VDD and 32 VSS
bumps. The pads of the east column and the north row reach past the block's
edge onto the rest of the chip. The chip's package and bump design must keep
this origin and pitch, because the block's M9 straps are placed under these
bump columns.

The block's IR-drop budget is 3% per rail at 1.25 times its peak power, and
it is used up inside the block. The chip must therefore hold the bumps at
the nominal supply, or count any drop outside the block against its own
budget. The block's sign-off gives 185.8 mW at SS under the peak workload, and
a static drop of 0.94% on VDD and 0.90% on VSS at the top, with 0.268% in each
partition. The two levels add to 1.20% at the peak.

The abstract (LEF) gives the supply pins as short stubs at the block's edge
on M1, M2, M6 and M8, and obstructs every layer from M1 to M9 over the whole
block. It does not show the M9 straps under the bump columns, so connect the
supply through the bump map above and not through the LEF pins.

Neighbour timing
----------------

Every data port is registered next to its pin. The budgets at the pins are
given in Gacrux-EC interface, section Top-level ports, for a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

The receive DSP must meet two windows that are fixed in cycles, not only in
ps.

* The AFE sample that holds the echo of a transmit symbol must reach the
  west pins with ``afe_valid`` within the window of Gacrux-EC interface,
  section Echo latency. A sample outside it is subtracted from the wrong
  symbol's estimate.
* The slicer error must reach the west pins with ``err_valid`` within the
  window of Gacrux-EC interface, section LMS update, for the programmed
  ``ERR_DELAY``. An error outside it causes no coefficient change for that
  frame.

The cancelled sample leaves the west pins 13 cycles after its transmit
symbol was at the east pins, for all pairs.

Configuration
-------------

The management engine reaches the block through the packet protocol of
Gacrux-EC interface, section Configuration stream. Note these points:

* The first packet after ``rst_n`` is always answered with an error, so send
  a harmless packet (for example a read of ``TOP_ID``) first.
* Only one access is in flight at a time, and a coefficient access is
  answered within the bound of Gacrux-EC interface, section Reply time.
* While a pair's bit of ``POLICY_EN`` is set, writes of its ``SEG_MODE``
  registers are refused.
* Each pair has 10 segments of 16 coefficients, so its segment registers run
  from k = 0 to 9 and its coefficients take addresses 0x100 to 0x19F.

Coefficient clear
-----------------

From release 1.1 each pair has ``COEF_CLEAR`` at address 0x005. A write of 1
zeroes the pair's 160 coefficients in the write slots of the next five
frames, on a quiet port and with adaptation frozen too. A write to target 8
clears all eight pairs. Use it after power-up, or when one port retrains,
in place of 160 coefficient writes a pair or a BIST run, which stops both
ports. Bit 0 reads 1 while the clear runs. It reads 0 at most 42 cycles
after the write reaches the pair, with at most one change of the port's
frame phase in between. At the pins, for a write to one pair and with
``cfg_out_ready`` high, that is at most 50 cycles after the decoder takes the
write's last word, so you can poll it or wait 50 cycles. A write to target 8
reaches the pairs in turn, so poll each pair after it. A coefficient access to
the pair during the clear is refused with an error. Adaptation goes on from
zero once the clear has ended (Gacrux-EC interface, section Coefficient
clear).

Test access
-----------

The TAP follows IEEE 1149.1 with two deviations. ``trst_n`` is synchronous
and acts only on ``tck`` edges, so a TAP reset needs ``trst_n`` low for at
least three ``tck`` edges, or TMS high for five. The instruction register
and the BIST request load on the rising edge of ``tck`` that leaves
Update-IR or Update-DR.

With ``tck`` stopped the TAP cannot be reset, and its flip-flops keep their
power-up values. This is safe because after ``rst_n`` BIST starts only on a
rising edge of its request that follows an instruction load (Update-IR), and
neither TAP reset loads an instruction before it updates a data register.
After ``rst_n``, load ``BIST_RUN`` again before you request BIST. The block
has no boundary register, so the chip's boundary scan must bypass it.

The 34 scan chains are brought to ``scan_in`` and ``scan_out``, and bit 33
is shifted by ``tck``. ``test_mode`` opens every clock gate and must be high
for scan. Bits 4p to 4p + 3 of both buses belong to partition p and lie on
the north edge straight above it, and bits 32 and 33 lie among the other
north pins at the centre of the edge.

Memory BIST
-----------

BIST is started from the TAP with ``BIST_RUN`` and runs March C- over all 16
SRAMs at once, in under 700 cycles. While it runs, ``ec_valid`` is low and
coefficient accesses are refused. Read the result with ``BIST_STATUS`` from
the TAP or from the top registers. Bit 2p + b is the fail flag of bank b of
pair p, and bits 23 to 16 read 0.

BIST leaves every coefficient at zero. After a run the canceller has no echo
model, so you must write the coefficients again, or let the LMS adapt from
zero, before you rely on the cancelled samples.

Hand-off views
--------------

Release 1.4 keeps the pins, the outline and the register map of release 1.1,
which added ``COEF_CLEAR``. Its RTL changes the partition and, from release
1.2, the top's BIST start, and both levels were laid out again from it, so
every view below is new: the GDS, the LEF and Liberty views of both levels,
both netlists and both SPEF files. The SDC files gained, in release 1.2, a
bound on the synchronizer that brings the TAP's instruction load into ``clk``.
The partition's scan chains hold 1,211, 1,211, 1,212 and 1,212 flops, so
regenerate the scan patterns from the new netlists. After ``rst_n``, load
``BIST_RUN`` again before you request BIST (see "Test access").

``make handoff`` builds the views below into ``handoff`` in the build folder,
with a list of their sha256 checksums in ``SHA256SUMS``. It needs the top's
final GDS and its abstract, and make builds both levels first if they are
missing or out of date.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents and use
   * - GDS
     - ``gacrux_ec.gds``
     - The merged layout of the top and the eight partitions, with the kit's
       cells. ``fakeram7_64x256`` is an empty cell because the kit has no
       layout of it. You must merge the memory's layout before the chip's DRC
       and LVS.
   * - LEF
     - ``gacrux_ec.lef``, ``ec_pair.lef``
     - The abstract of the block, 633.312 x 232.200 um, with the pins of the
       table at the top of this page, the supply stubs at the edge and an
       obstruction on every layer. The partition's abstract is the one that
       the top was placed and routed with, for a hierarchical analysis.
   * - Liberty
     - ``gacrux_ec_SS.lib``, ``gacrux_ec_TT.lib``, ``gacrux_ec_FF.lib``,
       ``ec_pair_SS.lib``, ``ec_pair_TT.lib``, ``ec_pair_FF.lib``
     - One timing view of each level for each corner, each written with
       only that corner loaded. The block's views carry the insertion delay
       of the table in "Clock and reset". The partition's views are those
       that the top's flow and sign-off read.
   * - netlist
     - ``gacrux_ec.v``, ``ec_pair.v``
     - The final netlists of the top and of ``ec_pair``, without fillers and
       taps, for flat timing and simulation.
   * - SPEF
     - ``gacrux_ec.spef``, ``ec_pair.spef``
     - The extracted parasitics of the top and of ``ec_pair``. One set
       serves all corners, since the kit has one set of RC rules. Read the
       partition's with ``-path`` for each ``u_pair*`` instance.
   * - SDC
     - ``gacrux_ec_func.sdc``, ``gacrux_ec_bist.sdc``,
       ``gacrux_ec_shift.sdc``, with ``gacrux_ec_boundary.sdc`` and
       ``gacrux_ec_common.sdc`` that they read
     - The constraints of each mode at the block's pins, with a
       ``BUFx4_ASAP7_75t_R`` driver on every input and 5 fF on every output.

The SDC files take the reference of the port budgets from the sign-off
command's procedure ``at_mean_arrival``, which names the register whose clock
arrival is nearest the mean. In another tool you must replace that call,
either with that register as the reference pin or with the mean arrival of
the table in "Clock and reset" as the clock latency of the budgets. The
procedure picks its register from the delays known when the SDC is read, so
read the SDC after the parasitics. Each mode
holds the test pins by case analysis, and you must time the block in all
three:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - case settings
   * - ``func``
     - 833.333 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``bist``
     - 833.333 ps
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_sel`` of every partition = 1
   * - ``shift``
     - 10 ns
     - ``test_mode`` = 1

``tck`` is 40 ns in all modes. The reasons for each setting, and the bounds
on the reset and BIST synchronizers, are given in Gacrux-EC plan, section
Timing exceptions.

``fakeram7_64x256`` has a typical view only. Every path that touches an SRAM
was signed off with that view derated by corner, at most 1.47 late at SS and
0.71 early at FF (Gacrux-EC plan, section SRAM corner model). Its figures are
therefore estimates, as is any flat timing that you run on the netlists with
the kit's SRAM view. The block's Liberty views time only the paths between
the pins and the first registers, and no SRAM lies on them.
