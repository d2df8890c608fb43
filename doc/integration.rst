Gacrux-EC integration
=====================

``gacrux_ec`` is a hard block of 633.312 x 232.200 um that serves two ports of
the PHY. The chip carries four of them. Its pins are on three sides: the
receive DSP on the west, the PCS on the east, and the management engine,
clock, reset and test on the north. The south edge has no pins. The pins lie
on M4 on the west and east edges and on M3 on the north edge, and no pin
shares its track with a supply strap. The block routes signals up to M7 and
uses M8 and M9 for its supply only. The
floorplan, the clocking and the grid are derived in Gacrux-EC plan.

Clock and reset
---------------

You must supply ``clk`` at 1.2 GHz from the line PLL and ``tck`` at up to
25 MHz, asynchronous to ``clk``. Both enter on the north edge. The block's
tree is balanced from the ``clk`` pin, so you need no latency at the pin
beyond what your own timing assumes at the port budgets (Gacrux-EC
interface, section Top-level ports).

``rst_n`` and ``trst_n`` are active low and synchronous, and each is
synchronized inside the block. While the ``clk`` domain is in reset, ``cfg_in_ready`` is low and no
valid output is asserted. A reset of one domain leaves the other running
(Gacrux-EC interface, section Resets).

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
budget. The block's sign-off gives 187.3 mW at SS under the peak workload,
and a static drop of 0.94% on VDD and 0.91% on VSS at the top, with 0.27% in
each partition (whole sign-off of commit 0fc3ae5).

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
symbol was at the east pins, for every pair.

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

Test access
-----------

The TAP follows IEEE 1149.1 with one deviation. ``trst_n`` is synchronous
and acts only on ``tck`` edges, so a TAP reset needs ``trst_n`` low for at
least three ``tck`` edges, or TMS high for five. With ``tck`` stopped the TAP
cannot be reset, and this is safe because BIST can only start on a rising
edge of its request after ``rst_n``. The block has no boundary register, so
the chip's boundary scan must bypass it.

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

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of the top and the eight partitions
   * - LEF
     - the block's abstract with pins, obstructions and M9 supply straps
   * - Liberty
     - one timing view for each corner, SS, TT and FF
   * - netlist
     - the final Verilog netlists of the top and of ``ec_pair``, without fillers and taps
   * - SPEF
     - the extracted parasitics of the top and of ``ec_pair``, one set for every corner, since the kit has one set of RC rules
   * - SDC
     - the constraints of each mode, ``func``, ``bist`` and ``shift``

``make handoff`` builds these views into ``build/handoff`` with a list of
their checksums, after the block has been built to GDS. The netlist and
SPEF of ``ec_pair`` come with the top's, for flat timing. The SDC files
read the sign-off command's helper for the mean clock arrival of the port
budgets, so in another tool you must replace that call with the latency that
the block's own timing reports.
