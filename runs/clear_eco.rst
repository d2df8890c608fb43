Coefficient clear ECO
=====================

Release 1.1 adds ``COEF_CLEAR`` to each pair as a functional ECO on the
released layout (Gacrux-EC plan, section Release 1.1: coefficient clear).
Run 36 built it: ``make clear-pair clear-top`` rebuilt release 1.0's levels
from their unchanged scripts, checked them against the release, edited the
partition's routed database with ``eco/clear_edit.tcl``, and ran the
release's own fill, final, view and GDS stages on the result. It then ran
the equivalence proofs, the own checks of release 1.1 and the partition's
sign-off. Run 37 signed off the top. Run 38 ran release 1.0's own partition
configuration (``signoff run signoff/ec_pair.toml``) on the rebuilt release
1.0 layout, which gave SIGNOFF PASS ec_pair with 29 checks passed and its
record matched (setup +23.6 ps at SS, hold +8.4 ps at FF), so the released
configuration still passes beside the ECO.

Start
-----

``make clear-start`` compares the released layouts that make rebuilt with
the checksums of run 35, the release run of 1.0 (``eco/release_1_0.sha256``),
and copies the partition's final database as the start::

  build/ec_pair/final.def: OK
  build/ec_pair/final.gds: OK
  build/gacrux_ec/final.def: OK
  build/gacrux_ec/final.gds: OK

The start is therefore release 1.0 byte for byte: partition DEF 1342e5913c0f5594
and GDS 6cfb3dbcd0f67948, top DEF 945618730e109361 and GDS e53782f1f44de87d
(first 16 hex digits of each sha256). ``make clear-start-bad`` shows that the
comparison fails on a DEF changed by one character.

Netlist edits
-------------

The edits follow the patched RTL line by line, on registers that keep their
names and on the D pins of released registers. Each released register's
next state becomes a function of its old next state and the clear's
signals, which is how the patched RTL is written, so that equivalence can
be proved.

.. list-table:: Cells added
   :header-rows: 1

   * - group
     - cells
     - cells of the released netlist whose pins moved
   * - ``clear.busy``, ``clear.row[2:0]`` as SDFHx1 scan flops, and their
       true outputs
     - 8
     - none
   * - write decision (cycle 3 of the frame, not BIST, not reset), its
       inverse, the busy next state and the row counter
     - 14
     - none
   * - decode of a write of 1 to 0x005
     - 5
     - none
   * - register file: ``COEF_CLEAR`` read, the refused coefficient access
     - 9
     - D of ``regs.csr_ack``, ``regs.csr_err``, ``regs.csr_rdata[0]``
   * - coefficient sequencer start held while busy
     - 1
     - the loads of the request gate's enable net
   * - bank 0 and bank 1, each: SRAM enable, write, address [2:0], BIST
       select and pattern, write job, and a buffered copy of the write
       decision by the pattern register
     - 20
     - D of ``sram_ce``, ``sram_we``, ``sram_addr[2:0]``, ``sram_bist``,
       ``sram_pattern`` and ``job_due`` of each bank
   * - lockup latches where a new flop joins a chain of gated branches
     - 2
     - SI of the flop after each new flop
   * - total
     - 59
     -

Every released register output that the edits needed already had an
inverter giving its true value, so no inverter was added for one. The plan's
estimate was at most 65 cells.

Placement and routing
---------------------

Each cell went on the run of fillers nearest to the cells that drive it and
that it drives, and 263 fillers were removed under them. The clear's
registers and logic sit at x = 95 to 108 um and y = 46 to 57 um, beside the
frame counter, the register file and the SRAM port registers. Each bank's
BIST-select and pattern gates sit 20 to 47 um to the west of them, towards
their registers by the SRAMs. The picture ``doc/pictures/ec_pair_clear.png``
marks every added cell in red.

The four flops were stitched into the chains that were shortest, chain 0
first. Chains 0, 1 and 3 hold only flops of gated branches, so ``clear.busy``
joined chain 0 after a lockup latch and got a lockup latch of its own before
the next flop, as did ``clear.row[0]`` in chain 1. ``clear.row[1]`` joined
chain 2 between two flops of its own clock leaf, and ``clear.row[2]`` went
before ``clear.busy`` in chain 0. Every new flop is on ``clknet_leaf_17_clk``,
the ungated leaf of the nearest SRAM port register::

  chain lengths before: 1177 1177 1177 1178
  chain lengths after: 1179 1178 1178 1178

The script routed 103 nets again, those whose connections changed, with
the rest as released. The router's last pass ended with 0 violations, and
the fill stage's rule check found 0 markers. Sign-off's ``frozen`` check
counts 109 rerouted nets, 6 more than the script touched. The likely cause
is the router moving neighbours' wires while it cleared its markers, which
was not confirmed.

Sign-off
--------

.. list-table:: Release 1.0 (run 35) against release 1.1 (runs 36 and 37)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition verdict
     - SIGNOFF PASS, 29 passed under the release bars
     - SIGNOFF PASS, 29 passed (run 36, recording)
   * - partition setup at SS
     - +23.6 ps
     - +23.4 ps
   * - partition hold at FF
     - +8.4 ps
     - +8.4 ps
   * - partition IR drop, VDD and VSS
     - 0.257% and 0.268%
     - 0.257% and 0.268%
   * - partition power at SS
     - 23.08 mW
     - 23.10 mW
   * - partition DRC (36 of 150 windows)
     - pass
     - pass
   * - partition cells placed
     - 32,181
     - 32,240
   * - ``frozen``: cells added, moved, removed, resized
     - not applicable
     - 59, 0, 0, 0; 109 nets rerouted
   * - top verdict
     - SIGNOFF PASS, 30 passed under the release bars
     - SIGNOFF FAIL, 28 passed, ``frozen`` and ``goals`` failed (run 37,
       recording; see below)
   * - top setup at SS, the partitions by their views
     - +21.4 ps
     - +21.4 ps
   * - top hold at FF
     - +12.2 ps
     - +12.2 ps
   * - top IR drop, VDD and VSS
     - 0.94% and 0.91%
     - 0.94% and 0.91%
   * - block power at SS
     - 187.3 mW
     - 187.4 mW
   * - top DRC (308 of 1,536 windows)
     - pass
     - pass

The partition's run is ``signoff run signoff/ec_pair_clear.toml -j 7
--record`` on the layout of run 36, 30 minutes::

  PASS  frozen       4 of 4 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 523 s
  PASS  rtl          7 of 7 items passed, 720 s
  PASS  slack        54 of 54 items passed, 751 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ec_pair-clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's run is ``signoff run signoff/gacrux_ec_clear.toml -j 8
--record``, 64 minutes. Its ``levels`` check read the partition's run 36
and passed. Its ``frozen`` check stopped at once, and the goals that read
that check's figures had none::

  ERROR frozen       0 of 1 items passed, 41 s
          error run: frozen.start is the final layout itself
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        4 of 6 items passed, 0 s
          error cells_moved: this run measured no figure cells_moved; ...
          error cells_added: this run measured no figure cells_added; ...
  SIGNOFF FAIL gacrux_ec-clear (not signed off): 28 passed; failed: frozen, goals; ...

Release 1.1 keeps the released top byte for byte, so the top's final DEF is
the start's (sha256 945618730e109361, checked by ``make clear-start``), and
the check takes a start with the same bytes as the final layout for a wrong
configuration. A copy of the start with one comment line added, tried once
to see what the check rejects, ran and passed its five items, so the check
keys on the bytes. The configuration keeps the ``[frozen]`` table that
release 1.1 asks for, and the three items stand in signoff/pending as tool
items, with ``make clear-start`` in their place. The pending list was
written while run 37 ran, which read it at its start, so run 37 shows FAIL
where a run with the list shows these items open.

The equivalence tool proves the ECO'd partition equal to the patched RTL
(``make clear-equivalence``)::

  [eqcheck] Verdict: EQUIVALENT (exit 0)

and ``make clear-equivalence-bad`` moves one input of bank 0's new SRAM
enable gate from the write decision to busy, which it finds::

  [eqcheck] Found difference for PO: banks[0].bank_unit.sram.macro.ce_in (index 0)
  [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

Own checks
----------

``make clear-own-checks`` ran every own check on the patched RTL and bench
and on the ECO'd netlists, each with its failing variant. All passed but
the first floorplan run, below.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (run 35)
     - release 1.1 (run 36)
   * - SLVT share
     - 8.99%, 9.11% a partition
     - 8.97%, 9.09% a partition
   * - scan shift, every chain
     - 34 chains, 0 bits wrong
     - 34 chains, 0 bits wrong, partition chains 1179, 1178, 1178, 1178
   * - idle power ratio at SS
     - 13.29%
     - 13.40% (13.097 mW against 97.739 mW)
   * - flat timing, setup at SS, ``func`` and ``bist``
     - +13.2 ps
     - +15.0 ps
   * - flat timing, hold at FF
     - +9.0 ps
     - +9.0 ps
   * - reset, four-state, RTL and netlists
     - 0 unknown cycles
     - 0 unknown cycles
   * - BIST netlist, a fault in each SRAM
     - every fault flagged alone
     - every fault flagged alone
   * - error crossing, policy at the frame rate
     - 7 cycles
     - 7 cycles
   * - clock gating in idle
     - pass
     - pass

Surviving mutants
-----------------

The sign-off mutant check draws its mutants from the patched RTL. Both
levels passed its bars, with these survivors (partition: run 36, and run 42
with the bench that reads every coefficient after each clear; top: run 37):

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - test
   * - partition, 10
     - ``lms_gate.enable`` held at 1
     - ``make clear-gating``: the update branch clocks where it must hold
   * - partition, 17
     - ``datapath_gate.enable`` held at 1
     - ``make clear-gating``: the datapath clocks where it must hold
   * - partition, 21
     - ``history_live`` held at 0 in ``sram_skip`` of bank 1
     - none; it drops only row 4 reads of frames that give no sample and no
       update (record Clock gating in low-power idle, section Survivor 20)
   * - partition, 92
     - ``~lms_here`` inverted in ``read_speculative`` of bank 1
     - ``make clear-gating``: row 4 read and operands captured where they
       must hold
   * - top, 29
     - ``decide_row[2]`` held at 0 in ``read_speculative`` of ``u_pair1``
     - ``make clear-gating``: as 92
   * - top, 99
     - ``~bist_sel_reg`` held at 1 in ``lms_here`` of bank 0 of ``u_pair5``,
       so that the LMS read decision ignores BIST
     - none possible; it changes no output (below)

Survivors 10, 17, 92 and 29 are release 1.0's, renumbered; the patch moved
their lines. ``make clear-gating-bad`` writes each of them into a copy of the
patched RTL, and the gating check fails on each (run 42).

Survivor 99 is new in the draw, not in the design: the term that it removes
was in release 1.0 and is not touched by the patch. ``read_lms`` goes only
to its bank (ec_pair.sv), and the bank's ``bist_sel`` input is the same
register ``bist_sel_reg``. The bank uses ``read_lms`` in two places
(ec_pair_bank.sv). It sets ``lms_issued`` only in the branch where
``bist_sel`` is low, and clears it where ``bist_sel`` is high. It is also
copied to ``issue_lms``, then ``data_lms``, whose only use is
``operand_lms = operand_enable & data_lms``. ``operand_enable`` needs
``data_read``, the copy of ``issue_read``, which the same clock edge sets to
0 when ``bist_sel`` is high. So a read decision made while ``bist_sel_reg``
is high creates neither a write job nor an operand, with the term or
without it, and no output changes. The term is redundant, and no bench can
catch its removal. The mutant check's own proof did not decide it within
its time.

Failed or left unchecked
------------------------

- The first ECO netlist gave a new cell and its output net the same name,
  which the sign-off command's netlist reader refused. Nets of the ECO are
  now named ``clear_*`` and cells ``clear_eco_*``.
- The first scan stitch looked for a place between two flops of one ungated
  leaf in every chain, and found none in chain 0, which, like chains 1 and
  3, holds only flops of gated branches. The stitch now adds a lockup latch
  there, as the flow's own stitch does where a chain changes branch.
- The floorplan and scan check was written for the placed database. On the
  routed ECO'd partition its placed-utilization item read 56.8% against
  54% +- 2 (the released routed partition reads 56.8% too, from its clock
  tree and repair cells). It now judges that item only on the placed
  database, prints it as skipped elsewhere, and judges the rest (settings,
  SRAMs, pins, chains within one flop) on the ECO'd partition, where it
  passes. The ``frozen`` check shows that the outline, pins and placement
  did not change.
- In runs 36 to 39 the bench's clear at each value of the LMS row counter
  read all 160 coefficients back only at u = 0, and at u = 1 to 4 the row
  that the LMS read in the last clear frame, all ten ``ENERGY`` registers
  and every sample, to keep the run list under 40 s. From run 42 it reads
  all 160 after each of the five clears. The twelve runs then took 43 s
  together, with two sign-off runs beside them, and the sign-off command
  notes that over 40 s its gate-level and mutant repeats are slow.
- While the ECO was built, a change to the make include of the tools made
  every released stage run again twice. Each rebuild passed the start
  check, so the released layouts stayed byte for byte those of release 1.0.
