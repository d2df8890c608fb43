Idle to full-load power
=======================

The specification's target for low-power idle is at most 15% of the
standard-cell power at full load, at SS, from the testbench's idle and
sustained runs (plan, section Test and low-power idle). This record holds
the first measurement on netlists of the whole design. It is **above the
target: 15.3%**.

How it was measured
-------------------

Both runs simulate the netlist of the whole design: the top and all eight
copies of the partition as gates, with the 16 SRAMs in their simulation
model. Fillers, decaps and taps are left out, since they have no function.
The cells start from random states (seed 1), and the bench's own seed is 1.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - window
     - length
   * - idle
     - ``+test=idle``
     - ``idle_from_ns`` to ``idle_to_ns``, 4,409 to 12,035 ns
     - 9,151 cycles, 8 refresh bursts
   * - full load
     - ``+test=workload +cycles=6000``
     - ``workload_from_ns`` plus 20 frames (100 ns) to ``workload_to_ns``,
       1,938 to 6,936 ns
     - 5,998 cycles

Each run was simulated once without recording to find its window and see
``BENCH PASS``, then again with the activity of every net recorded over the
window. The simulator writes activity by net, so each cell pin was given the
activity of its net (``tests/power/saif_pins.py``), which annotates all
1,015,896 pins. Power was then reported at SS with the SS libraries of all
three Vt flavours and the functional constraints, propagated clocks, and the
partition's extracted parasitics read into each copy
(``tests/power/power.tcl``).

Inputs:

- top: the netlist of the top after its clock tree (``cts.odb``), written by
  ``write_verilog``, with no parasitics, because the top was not yet routed
- partition: the routed netlist ``final.v`` and its ``final.spef`` from the
  final stage at commit 80ab4fe
- scripts: commit 2bb90f1 with the two scripts above, which were committed
  with this record

Figures
-------

.. list-table:: Power at SS, mW
   :header-rows: 1

   * - group
     - idle
     - full load
   * - sequential
     - 5.663
     - 35.343
   * - combinational
     - 4.761
     - 46.005
   * - clock network
     - 4.346
     - 14.908
   * - **standard cells**
     - **14.770**
     - **96.256**
   * - clock network share of the standard cells
     - 29.4%
     - 15.5%
   * - SRAM macros, not counted
     - 11.552
     - 56.472

Idle is 14.770 / 96.256 = **15.34%** of full load. A workload run of the
bench's full 30,000 cycles (window 1,938 to 26,928 ns) gave 96.741 mW of
standard-cell power at full load, 0.5% more, and a ratio of 15.27%, so the
shorter run is kept for the check.

Where idle power goes
---------------------

By instance, 13.5 mW of the 14.8 mW in idle is inside the partitions and
1.25 mW in the top's own cells. In the partitions, flip-flops take 5.2 mW,
buffers and inverters 5.5 mW (most of them in the clock tree) and other
logic 2.7 mW.

Counting the flip-flops whose clock pin toggles on every cycle of the idle
window, 440 of the 4,709 in each partition and 358 of the top's 2,190 run
free. The plan's estimate (10.8%) assumed about 250 per partition on the free
branch. Another 2,288 per partition and 676 in the top are clocked part of
the time, during the refresh bursts.

What was not measured
---------------------

- The top's wires: its netlist came from the clock tree stage, with no
  extracted parasitics, so the top's own wire load is left out of both runs.
  This will raise both figures a little.
- 650 nets of the partition's SPEF do not reach every pin of the netlist
  (the timing tool warns that the SPEF's net lacks a hold buffer's input), so their
  wire load is partly missing in every copy.
- Only the slow corner, and one seed.
