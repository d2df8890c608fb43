Clock gating in low-power idle
==============================

The sign-off mutant check left five survivors, all in the gating that low-power
idle relies on:

.. list-table:: Surviving mutants, run 33
   :header-rows: 1

   * - level, number
     - change
   * - partition, 10
     - ``lms_gate.enable`` held at 1 (the clock gate of the update branch)
   * - partition, 16
     - ``datapath_gate.enable`` held at 1
   * - partition, 20
     - ``history_live`` held at 0 in ``sram_skip`` of bank 1
   * - partition, 92
     - ``~lms_here`` inverted in ``read_speculative`` of bank 1
   * - top, 28
     - ``decide_row[2]`` held at 0 in ``decide_row >= 3'd3`` of ``read_speculative``, bank 1 of ``u_pair1``

None of them changes an output. The mutant check simulates the RTL as the
synthesis tool reads it, without assertions, and judges only the bench
outputs, so it cannot see a clock that runs where it should stop. These
changes show only as activity, and the idle figure of the plan (section Test
and low-power idle) rests on that activity.

The check
---------

``make gating`` (``tests/gating/run.sh``) runs the ``idle`` test of the bench on
the RTL with probes bound to each partition and bank
(``tests/gating/gating_probe.sv``). The test trains the coefficients, then
leaves both ports quiet with adaptation frozen, apart from eight refresh
bursts. At each falling clock edge a probe decides whether its branch must
hold in the next cycle, and it fails on a rising edge of the gated clock
there.

.. list-table:: Branches and the cycles where they must hold
   :header-rows: 1

   * - branch
     - must hold while
   * - update branch (``lms_clk``)
     - ADAPT_EN is clear and no frame update, coefficient access or energy sum is in progress
   * - datapath (``datapath_clk``)
     - the port is quiet and all taps of its history are invalid
   * - row 4 filter read (the SRAM clock of the bank)
     - the port is quiet with an invalid history, and the access is a read of row 4 for the filter alone
   * - operand capture of rows 3 and 4
     - the port is quiet with an invalid history, and the read is of row 3 or 4 for the filter alone

Reads for the update and for a coefficient access are excluded, since the
design issues them on a quiet port too. The script also fails when a
branch never had to hold, so that an idle test without quiet frames cannot
pass it.

``make gating-bad`` (``tests/gating/run_bad.sh``) copies the RTL, changes one
line and expects the check to fail on the branch named. The changes are the
survivors 10, 16, 92 and 28, written into the RTL. They apply to all
partitions and banks, where the mutant changed one instance, and the probes
count each instance alone.

Results
-------

Both targets were run on commit 45252fb, on the RTL, with the simulator at
four threads from an unknown state. The good design took 3 s::

  datapath: 8 probes, held in 87536 cycles, clocked in 25672, clocked while holding 0
  row 4 filter read: 16 probes, held in 27254 cycles, clocked in 88602, clocked while holding 0
  operand capture of rows 3 and 4: 16 probes, held in 87222 cycles, clocked in 42980, clocked while holding 0
  update branch: 8 probes, held in 88461 cycles, clocked in 27443, clocked while holding 0
  gating: PASS, every gated branch held while idle

.. list-table:: Changed designs
   :header-rows: 1

   * - variant
     - survivor
     - result
   * - gate of the update branch held open
     - 10
     - update branch clocked in 88,445 cycles where it must hold
   * - datapath gate held open
     - 16
     - datapath clocked in 87,528 cycles where it must hold
   * - ``~lms_here`` inverted
     - 92
     - row 4 read in 27,254 cycles and operands captured in 54,686 where they must hold
   * - row bit 2 lost in the speculative test
     - 28 (top)
     - row 4 read in 27,254 cycles and operands captured in 27,302 where they must hold

The bench passes on each of these variants, as the mutant check found.

Survivor 20
-----------

Survivor 20 has no test. With ``history_live`` held at 0 in ``sram_skip``, a
bank skips its row 4 read in each frame without a symbol, also while the
history is still valid. Such a frame is not used, gives no sample and makes
no update (Gacrux-EC interface, section Frame schedule), so the read it drops is never
used. The variant saves SRAM accesses and breaks no specified behaviour. Run
once by hand on the idle test with the same probes, it passed, with 88,522
row 4 accesses against the 88,602 of the design.

Not checked
-----------

The probes run only in the ``idle`` test, on the RTL, with one seed. They
are not run on the netlists, where synthesis keeps each clock gate as a library
cell, and they do not bound the clocking of the branches during traffic.
The sign-off mutant check still lists all five mutants as survivors, since
it reads outputs alone.
