First clock tree and routing of the partition
=============================================

The partition of run 9 (RTL of commit 2943655, 29,238 cells after detailed
placement) was taken through the new stages ``cts``, ``route_global``,
``route_detail`` and ``fill``. The clock tree is built from ``clk`` in the
middle of the north edge with BUFx12 (LVT) cells, its wires estimated on M5,
and timing is then repaired with setup at SS and hold at FF in one session.
Signals route on M2 to M6, since M1 holds the cell pins and rails. Each stage
took under half a minute on 8 threads.

SRAM clock pins
---------------

Each SRAM is clocked through a dedicated clock gate (``sram_gate``), which
drives nothing else. The first run took the SRAM clock pins off their nets
before the tree was built and joined them again afterwards. The gates were
then left without sinks, so the tree was not balanced through them, and each
ICGx1 drove the clock pin of its SRAM about 30 um away. The SRAM clock arrived over
200 ps after the register clock at SS, which cost 5,091 hold cells::

   28.85  447.29  211.00  431.89 ^ banks[0].bank_unit.sram_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
          337.52   21.16  453.05 ^ banks[0].bank_unit.sram.macro/clk (fakeram7_64x256)

With the pins left on their gates, the tree builder moves each gate next to
its SRAM, puts a BUFx12 behind it and balances the branch against the
registers. The SRAM clock then arrives at 232 ps at SS, inside the register
range of 222 to 236 ps, and the SRAMs hang on the register tree as
intended. The stage now builds the tree with the pins connected.

.. list-table:: Clock tree stage, after repair
   :header-rows: 1

   * - figure
     - pins taken off
     - pins kept
   * - setup WNS at SS, ps
     - 4.1
     - 10.7
   * - hold WNS at FF, ps
     - 7.0
     - 3.7
   * - hold cells added
     - 5,091
     - 936
   * - cells
     - 34,478
     - 30,298
   * - utilization, %
     - 59.1
     - 55.9
   * - worst clock pin slew at TT, ps
     - 213.5 (SRAM)
     - 42.6
   * - SLVT share, %
     - 9.1
     - 8.8

The tree has 180 buffers in five or six levels over 4,723 sinks. The skew of the
tree itself is 14.0 ps at SS. Measured by the timer over all register clock pins,
including the scan lockup latches, the latency spans 186.6 to 244.6 ps at SS,
107.1 to 140.5 ps at FF and 135.3 to 174.8 ps at TT. Before repair the tree
missed setup by 3.9 ps at SS and hold by 48.8 ps at SS and 38.0 ps at FF.
Setup repair closed SS to 10.7 ps, and hold repair with a margin of 6 ps left
3.7 ps at FF. Setup at FF has 276.7 ps to spare.

Global route
------------

Without layer adjustments the global route had no overflow, but the gcells
at (66.1, 65.0) um were filled past what the detailed router can use, on
0.1% of the die. Cutting M2 by 0.5, M3 by 0.3, M4 by 0.2 and M5 and M6 by
0.1 spread them to 100% at that spot, still with no overflow, for 0.3% more
wire and 1.6% more vias. An even cut of 0.5 left an overflow of 2,508 tracks.
The stage keeps the graded cut::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              166903         44828           26.86%             0 /  0 /  0
  M3              307931         99977           32.47%             0 /  0 /  0
  M4              273550         89938           32.88%             0 /  0 /  0
  Total          1336355        324436           24.28%             0 /  0 /  0

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - no adjustment
     - graded cut
   * - overflow
     - 0
     - 0
   * - wire length, um
     - 241,724
     - 242,467
   * - setup WNS at SS, ps
     - 11.0
     - 7.8
   * - hold WNS at FF, ps
     - 2.1
     - 3.2

The ASAP7 technology LEF has no antenna rules, and antenna repair finds
nothing. Timing on the global routes meets at both corners, so the stage
passed its gate (a miss of 1% of the period at either corner stops it).

Detailed route
--------------

The detailed route ended with 3 markers. They lie at ``rd_out[0]`` of the
upper SRAM (``banks[0]``), whose pin sits 48 nm above the lower edge of the SRAM.
The two SRAMs are stacked with no gap, and the M4 obstruction of the lower
SRAM lies 48 nm below any wire on that pin, where the rule for wide metal asks
for 72 nm::

  violation type: Metal Spacing
    srcs: net:_04710_ inst:banks\[1\].bank_unit.sram.macro
    bbox = (35.3650, 48.9600) - (35.4100, 49.0080) on Layer M4

Other router seeds and pin access settings left the same 3 markers. The
check of the filled layout in the fill stage finds the same 3, so the fillers
add none.

The cure is in the floorplan. In a trial copy of it (run 11), the SRAMs were
set apart by 96 nm, two M4 pitches, which keeps their pins on the tracks.
That grew the core by one row to 140.562 x 96.120 um, and the whole flow
then routed with no marker. A gap of 48 nm was not enough, as the two
obstructions then broke the same rule between themselves, and a gap of one
row (270 nm) put the pins of the upper SRAM off the M4 tracks.

.. list-table:: Detailed route
   :header-rows: 1

   * - figure
     - SRAMs abutted (run 9)
     - 96 nm apart (run 11, trial)
   * - DRC markers
     - 3
     - 0
   * - setup WNS at SS after global route, ps
     - 7.8
     - 5.8
   * - hold WNS at FF after global route, ps
     - 3.2
     - 3.7
   * - die, um
     - 143.100 x 98.010
     - 142.722 x 98.280

Not checked
-----------

Nothing was extracted, so timing after detailed routing and the sign-off
checks are still to come. The hold figures here are on estimated wires at
FF. The fast RVT library of the PDK has XOR and XNOR arcs that the slow one
lacks, and these are left out at FF, so hold through those cells is only
partly checked there. Run 11 was a trial only. Its power
grid, its scan chains and the fit of the top to a partition 0.27 um taller
were not checked, and the committed floorplan still abuts the SRAMs.
