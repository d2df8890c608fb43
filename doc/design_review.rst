Gacrux-EC design review
=======================

Each fault below was found by working a concrete case through the plan, and
its row gives the failing case. Rows R1 to R12 come from the review of the
plan and rows S1 to S3 from a second review. Row B1 was found when the plan
was derived again at ``BANKS`` = 2, and row C1 when the SRAM's timing was
compared with the kit's corners during closure. Rows E1 to E5 come from the
review of the plan's section on release 1.1, the coefficient clear. Rows F1
to F4 are faults that release 1.1 showed at its pins with legal input, and
rows F5 to F7 faults found by working cases through its RTL while they were
corrected, which release 1.2 still showed at the partition's pins. Row F8 is
a fault that release 1.3 showed at the partition's pins. All fixes
are now in the plan and the specification. The last column gives the result
of the test or run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 16 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - serious
     - A coefficient read to a gated segment, or on a quiet port, waits for
       a filter read that is never issued. The reply never comes, and the
       single configuration stream stalls for all pairs. A write hangs the
       same way, because it needs the row first.
     - A coefficient access makes its own SRAM read in the row's read slot,
       even for a gated segment or a quiet port, and a write lands in the
       write slot. The reply time is bounded (Gacrux-EC interface, section
       Reply time).
     - ``+test=config``, reads and writes to a gated segment and to a quiet
       port, each reply within the bound
     - bench ``+test=config`` passes on the RTL of commit 45013e0, with 107
       replies checked against the bound
   * - R2
     - serious
     - With ``tck`` and ``trst_n`` held low on the board, the TAP powers up
       in a random state, and a random BIST request crosses into ``clk``
       after ``rst_n`` and overwrites every SRAM during traffic.
     - BIST select and the sequencer are reset by ``rst_n``. BIST starts
       only on a rising edge of the synchronized request, whose ``clk``-side
       copy is loaded during ``rst_n``.
     - ``+test=bist`` and ``+test=reset`` with ``tck`` stopped, and netlist
       runs from random and all-ones start states
     - bench ``+test=bist`` and ``+test=reset`` pass on the RTL of commit
       45013e0. The partition's sign-off ``gatesim`` passes ``+test=bist``
       on the synthesized and routed netlists from three random starts and
       from all ones (``--only gatesim`` at commit 3fcf08a, on the layout of
       run 13).
   * - R3
     - serious
     - After a quiet period the history still holds the symbols sent before
       it, so every refresh burst subtracts echoes that the line no longer
       carries. A PAM16 code has no level for silence.
     - Each tap has a valid bit, and an invalid tap counts as zero. Taps are
       invalid after reset and after a frame without ``tx_valid``. The
       partition's input registers stay on the free clock.
     - ``+test=idle``, every sample of each refresh burst against the model
     - bench ``+test=idle`` passes on the RTL of commit 45013e0, with 8
       refresh bursts
   * - R4
     - moderate
     - The tap-0 row must be addressed before the partition sees
       ``tx_valid``, so a frame started by ``tx_valid`` gives 17 cycles of
       echo latency, not 13.
     - The frame counter runs freely and ``tx_valid`` only sets its phase.
       The first frame after a change of phase is not used.
     - ``+test=latency``, steady traffic and the first symbol after a port
       turns active
     - bench ``+test=latency`` passes on the RTL of commit 45013e0, 13
       cycles
   * - R5
     - moderate
     - At ``BANKS`` = 4 the echo segments cover more taps than the history
       holds, and four SRAMs do not fit the outline. At ``BANKS`` = 2 part
       of the history feeds nothing.
     - ``BANKS`` is the count whose trial synthesis comes nearest to 25,000
       cells, which is 2 (27,631 cells). The history depth, the sign history,
       the SRAM column, the outline and the BIST flags all follow ``BANKS``.
     - synthesis at the chosen ``BANKS``, with its cell count in the run
       record Bank count, and elaboration at 2, 3 and 4 in CI
       (``make elaborate``)
     - synthesis at 2 gives 27,631 cells on the RTL of commit 3b5e96f.
       ``make elaborate`` passes at 2, 3 and 4 on the RTL of commit
       45013e0.
   * - R6
     - moderate
     - The policy takes a step that adds more than 3 dB, the guard sets, all
       segments return to full, and the policy walks the same steps again,
       tripping the guard every few windows.
     - After a guard event the policy records the step that caused it and
       walks down only to the setting before that step.
     - ``+test=policy``, one guard event and then a stable setting
     - bench ``+test=policy`` passes on the RTL of commit 45013e0
   * - R7
     - moderate
     - ``rst_n`` in the middle of a packet, with the management engine not
       reset, makes the next data word a header, so any data can become a
       write to every pair. A packet whose length disagrees with its count
       shifts all later packets.
     - Both streams carry a last-word flag. After a reset or a length
       mismatch the decoder drops words up to the next last word and replies
       with an error.
     - ``+test=reset``, ``rst_n`` alone in mid-packet and an access in the
       first cycle after, and ``+test=config`` short and long packets
     - bench ``+test=reset`` and ``+test=config`` pass on the RTL of commit
       45013e0
   * - R8
     - moderate
     - BIST select was a constant in both ``func`` and ``bist``, so the
       collar paths and the switching of BIST select were timed in no mode.
     - ``func`` leaves BIST select free, and only ``bist`` holds it.
     - sign-off timing in ``func``, which must list the collar paths among
       its timed endpoints
     - the partition's recorded sign-off run (run 13, commit 18af52b) times
       the collar registers (``bist_fail``, ``issue_bist_read``,
       ``data_bist_read`` of each bank) as data pins in ``func``, and its
       slack passes in all modes at SS, TT and FF
   * - R9
     - moderate
     - The partition was fed at whole M6 pins and the top saw it only at
       those pins, so the drop along M6 between two M7 stitches was counted
       at neither level.
     - The plan fixes the stitch pitch at 10.24 um, and the partition's
       sign-off feeds its supply at the stitch points.
     - partition sign-off ``ir`` with the stitch points as sources
     - 0.26% (1.67 mV) against the partition's 1.0%, fed at 286 VDD and 322
       VSS stitch points, in the recorded sign-off run (run 13, commit
       18af52b)
   * - R10
     - minor
     - The timer books the switching of the SRAM's read-data wires to the
       SRAM, about 0.5 mW above the 6 mW that is counted for each SRAM.
     - No change. The extra current errs toward a larger drop, and the power
       is real.
     - none needed
     - not applicable
   * - R11
     - minor
     - Column 0 could be built without spine registers, which would give
       its pairs other latencies than the rest.
     - Each pair has one spine register each way.
     - ``+test=latency``, equal latency for all eight pairs
     - bench ``+test=latency`` passes on the RTL of commit 45013e0, 13
       cycles for all pairs
   * - R12
     - minor
     - The monitor measured coefficient magnitude while the policy ranks by
       energy over cost.
     - The monitor sums the squares of the coefficients of each segment.
     - ``+test=policy``, ranking against the model
     - bench ``+test=policy`` passes on the RTL of commit 45013e0
   * - S1
     - serious
     - The LMS reads a row, a configuration write to that row lands before
       the LMS write, and the LMS write then puts back the old value a frame
       later, so an acknowledged write is lost.
     - The LMS write in the configuration write's slot is dropped, and so is
       the next LMS write to that row if its read came before the
       configuration write landed. The decoder starts an access only after
       the previous one is answered, and a write is answered after it lands
       (Gacrux-EC interface, section Where requests meet).
     - ``+test=config``, a write that collides with the LMS on one row
     - bench ``+test=config`` passes on the RTL of commit 45013e0
   * - S2
     - serious
     - The top's IR-drop check had no stated load for the eight partitions,
       so its figure could leave out most of the die's current.
     - The top's sign-off loads each ``ec_pair`` with the power at SS from
       the partition's sign-off run (23.08 mW in run 33, with 6 mW for each
       SRAM), fed from the bumps. The sign-off command draws that power at
       one node of the partition's supply pins, near its centre, which is
       harsher than the spread load of the stitch points.
     - top sign-off ``ir``
     - The first whole runs of the top read VDD 1.41% and 1.49% with M7
       straps over the partitions that broke the kit's 640 nm width limit.
       With the grid over the partitions derived from this load (Gacrux-EC
       plan, section Grid over the partitions), the whole run of commit
       0fc3ae5 reads VDD 0.94% and VSS 0.91% against the top's 1.4%, and
       ``drc`` finds no M7.W.2 fault (run record Whole sign-off at closure).
   * - S3
     - moderate
     - A packet that ends early makes the decoder drop words up to the next
       last word, so the next good packet is lost.
     - Words are dropped only when the count runs out without a last word.
       A last word that comes early gets an error reply, and the next word
       is a header (Gacrux-EC interface, section Errors).
     - ``+test=config``, a short packet followed by a good packet
     - bench ``+test=config`` passes on the RTL of commit 45013e0
   * - B1
     - serious
     - At ``BANKS`` = 2 the die is 632.286 x 231.66 um (run 9, RTL of
       commit 2943655). A bump array that starts at (25, 25) um then has
       12 x 4 bumps whose pads lie wholly on the die, with 57.3 um east and
       56.7 um north of the last bumps, and the top's drop estimate from
       these is 2.26%, over the top's 1.4%.
     - The bump array keeps the architecture's origin at (25, 25) um. Every
       bump whose 20 um pad overlaps the die feeds its rail's M9 straps under
       the part of its pad that lies on the die. This gives 13 x 5 bumps,
       with the east column at x = 625 um and the north row at y = 225 um
       (Gacrux-EC plan, section Bumps).
     - the plan's mesh estimate, then top sign-off ``ir``
     - The estimate gives 0.73%. The flow's grid and feed points follow
       the rule since commit ab65c14 (33 VDD and 32 VSS bumps). The top's
       sign-off ``ir`` in the whole run of commit 0fc3ae5, fed at 500 VDD
       and 480 VSS points, passes with VDD 0.94% and VSS 0.91%, each
       partition drawn at one node (run record Whole sign-off at closure).
   * - C1
     - serious
     - The SRAM has only a typical view, and the constraints derated it by
       10% each way at every corner. The kit's cells are about 1.39 times
       slower at SS, so the SRAM's 218 ps clock-to-output was timed about
       65 ps fast at SS, and its pin checks were not derated at all.
     - The SRAM's delays and pin checks are derated by corner from the kit
       cells' trend with 5% added and a floor of 10%: 1.47 late and 1.43
       for setup checks at SS, 0.71 early at FF, 1.36 for hold checks at SS
       (Gacrux-EC plan, section SRAM corner model). Timing that covers SS and FF together
       takes the late factors of SS and the early ones of FF.
     - partition sign-off ``slack`` and ``sdc`` with the factors, and flat
       timing of both levels
     - The worst SRAM path keeps 102.7 ps of setup at SS (run record SRAM
       derated by corner). The whole run of commit 0fc3ae5 passes the
       partition's ``slack`` (setup +23.6 ps at SS, hold +8.4 ps at FF) and
       ``sdc``, and flat timing passes in all modes at SS and FF.
   * - E1
     - serious
     - An adapting port, LMS row counter at 0 when the clear's first row
       lands. Each clear slot drops the LMS write due there, but in the last
       clear frame the LMS reads row 4 in cycle 3, before its zero lands, and
       its job lands in the next slot, which the clear no longer takes. Row 4
       of every bank, the tap-0 echo and NEXT segments, gets its old value
       back in one clear of five.
     - No LMS write is created from a row read while the clear runs, and any
       due in a clear slot is dropped: each bank clears its write job while
       the clear runs, so a row read before its zero landed is never written
       back (Gacrux-EC plan, section Release 1.1: coefficient clear).
     - bench, a clear on an adapting port started at each value of the LMS
       row counter, then every coefficient of the pair read back as zero
     - bench ``+test=clear`` reads all 160 coefficients of the pair back as
       zero after each of the five clears (u = 0 to 4), and passes on the
       patched RTL (run 42, and the sign-off of both ECO levels in the
       release run, run 43). A copy of the RTL that writes back rows read during the
       clear fails both clear runs (COEF[0][0] reads ff80 after the clear at
       u = 0, found in run 36 with the bench of then).
   * - E2
     - serious
     - The first bound of 36 cycles counted six frames, with no margin. A
       port that restarts its symbols in another phase during the clear, the
       retrain case, lengthens one frame by up to 5 cycles.
     - A bound of 42 cycles, seven frames, with at most one phase change
       during the clear. Each further change can add up to 5 cycles.
     - bench FIGURE clear_cycles against the sign-off goal of 42, with one
       clear across a phase change
     - the bench times 17 clears to the cycle, worst 36 cycles across a
       phase change, and the partition's sign-off ``goals`` passes
       ``bench_max_clear_cycles`` 36 against 42 (run 36)
   * - E3
     - serious
     - A clear bit in the RW ``PAIR_CTRL`` reads 1 while running, so a
       read-modify-write of ``PAIR_CTRL`` (to change ``LMS_SHIFT``, say)
       could write 1 back after the clear ended and wipe a converged
       canceller on a live link, depending only on the engine's latency.
     - A register of its own, ``COEF_CLEAR`` at 0x005, write 1 to start.
       ``PAIR_CTRL`` is unchanged.
     - bench, a read-modify-write of ``PAIR_CTRL`` during and after a clear
       starts no second clear
     - bench ``+test=clear`` passes on the patched RTL (runs 36 and 37),
       with read-modify-writes of ``PAIR_CTRL`` inside a clear, across its
       end and after it
   * - E4
     - moderate
     - The obvious clock for the new flops is a neighbour's. The
       ``PAIR_CTRL`` flops are on a branch enabled only by register writes,
       and most flops near the SRAM port on the LMS branch, which is off on
       a quiet port with adaptation frozen, the case the clear is for. On
       either, the clear never ends.
     - The new flops take the leaf of the ungated clock tree that clocks the
       nearest SRAM port register.
     - bench, a clear on a quiet port with adaptation frozen; equivalence of
       the ECO'd netlist with the patched RTL
     - bench ``+test=clear`` passes with a clear on a quiet port with
       ``ADAPT_EN`` clear (runs 36 and 37). The four new flops are on
       ``clknet_leaf_17_clk``, a leaf of the ungated tree, and the ECO'd
       partition is proved equal to the patched RTL by sign-off ``equiv``
       and ``rtl`` (run 36) and by ``make clear-equivalence``.
   * - E5
     - minor
     - Four new scan flops stitched into the nearest chain leave chain
       lengths four or five apart, which the floorplan and scan check fails.
     - The new flops are spread over the chains, shortest first, so that no
       two differ by more than one.
     - floorplan and scan check and the scan shift simulation on the ECO'd
       partition
     - ``make clear-floorplan`` passes with chains of 1,179, 1,178, 1,178
       and 1,178 flops, and ``make clear-scan`` shifts every chain with no
       bit wrong (run 36, runs/clear_eco.rst)
   * - F1
     - serious
     - Steady traffic with adaptation on, then a symbol 2 to 5 cycles early.
       The write buffer followed a parity bit that toggled when the counter
       passed from cycle 5 to 0, and the change of phase added or removed
       such a pass, so the next frame's reads overwrote the pending row:
       row u of every bank came back holding row u + 1. A coefficient write
       across such a change was answered without an error and lost.
     - The parity steps at each write slot, where the job takes it, and each
       read carries the parity of its decide cycle to its landing
       (Gacrux-EC plan, section Release 1.2: corrections).
     - bench ``+test=phase_write``; partition bench at two, three and four
       banks (``make fix-banks``)
     - ``+test=phase_write`` passes on the corrected RTL and fails on
       release 1.1's (20 of 72 writes lost, rows overwritten at 4 of 11
       gaps); the partition bench passes at two, three and four banks and
       fails on release 1.1's at each (run 52, ``make fix-tests``,
       ``fix-tests-bad``, ``fix-banks``, ``fix-banks-bad``)
   * - F2
     - moderate
     - A write of ``ERR_DELAY`` from 0 to 3 in traffic. Each sign entered the
       sign history at the delay in force then, so tap t stepped with the old
       delay's sign for about t more symbols, up to 224 symbols for the
       deepest echo tap at four banks.
     - The sign history is 15 entries deeper and fed from a fixed tap, and
       each bank selects its signs at the delay in force when the directions
       load.
     - bench ``+test=delay_change``; partition bench at two, three and four
       banks
     - ``+test=delay_change`` passes on the corrected RTL and fails on
       release 1.1's; the partition bench fails on release 1.1's at every
       bank count, at four banks with echo tap 223 wrong (run 52)
   * - F3
     - moderate
     - The first symbol after ``rst_n`` at the partition's pins 3 cycles
       after it rose. The counter left reset at cycle 0, so that symbol made
       a used frame whose rows 0 and 1 were due during the reset, and the
       sample added rows 2 to 4 to the fold left from before the reset.
     - The first symbol after ``rst_n`` sets the phase, and its frame is not
       used.
     - bench ``+test=reset_first``; partition bench at two, three and four
       banks
     - ``+test=reset_first`` passes on the corrected RTL and fails on
       release 1.1's (a sample of -35 where 0 is due); the partition bench
       fails on release 1.1's at R + 3 at every bank count (run 52)
   * - F4
     - serious
     - A TAP that no reset has reached, stopped in Exit1-DR with
       ``BIST_RUN`` selected and a 1 in the data register, then the TMS
       reset of the integration notes after ``rst_n``: the second edge left
       Update-DR and BIST ran in mission mode, zeroing every coefficient.
       The ``trst_n`` reset from Update-DR did the same on its first edge.
     - BIST arms only on the first instruction load after ``rst_n``, and
       starts only on a rising edge of the request while armed. Neither TAP
       reset loads an instruction before it updates a data register.
     - bench ``+test=tap_unreset``, both resets, then a real request that
       must still run
     - ``+test=tap_unreset`` passes on the corrected RTL, with a later
       request that runs BIST to its end, and fails on release 1.1's in
       both resets (run 52)
   * - F5
     - minor
     - A processed frame followed 1 to 5 cycles later by a symbol in another
       cycle. The energy commit was the frame's processed flag, which the new
       symbol cleared before the sums of the later rows were ready, so
       ``ENERGY`` of those rows was not updated for that frame.
     - The processed flag is loaded only at cycle 3 and holds to the next
       write slot. Each LMS read carries its decide-cycle parity into the
       energy unit, and a sum is stored only once a write slot has stepped
       the parity since its read (Gacrux-EC plan, section Release 1.3).
     - bench ``+test=energy_cut``; partition bench at two, three and four
       banks (``make mend-partition``)
     - ``+test=energy_cut`` passes on the mended RTL for every row at a gap
       of 1 cycle and for row 4 at gaps 1 to 5, and fails on release 1.2's
       (``ENERGY`` reads 0 where the coefficients written give 0xa6); the
       partition bench passes at two, three and four banks and fails on
       release 1.2's at each (run 61, ``make mend-tests``,
       ``mend-tests-bad``, ``mend-partition``, ``mend-partition-bad``)
   * - F6
     - moderate
     - A symbol one cycle after a processed frame, with ``ADAPT_EN`` cleared
       in the same two cycles. The processed flag dropped before row 4
       landed, so the LMS clock gate closed and skipped row 4's buffer write
       while its job stood, and the job wrote the buffer's older row into
       row 4.
     - The processed flag holds to the next write slot, so the gate stays
       open until every row of the processed frame has landed.
     - bench ``+test=adapt_cut``; partition bench at two, three and four
       banks
     - ``+test=adapt_cut`` passes on the mended RTL with the ``PAIR_CTRL``
       write at P and at P + 1, and fails on release 1.2's (row 4 of bank 0
       holds row 2's contents); the partition bench fails on release 1.2's
       at every bank count (run 61)
   * - F7
     - moderate
     - A frame cut by a change of phase after the LMS read its row, with the
       segment then gated. The issued flag of the cut frame survived to the
       next write slot, and the next used frame wrote back the update of
       the row as the cut frame had read it.
     - The symbol that moves the phase clears each bank's issued flag, and
       a read decided in its cycle is no LMS read.
     - bench ``+test=gate_cut``; partition bench at two, three and four
       banks
     - ``+test=gate_cut`` passes on the mended RTL, with the sample of the
       first used frame after the cut checked, and fails on release 1.2's
       (the gated coefficients take one more step); the partition bench
       fails on release 1.2's at every bank count (run 61)
   * - F8
     - moderate
     - Steady adaptation, then ``ADAPT_EN`` cleared so that the write
       buffers hold rows of earlier frames, and three writes of
       ``PAIR_CTRL`` at the partition's pins in P - 10, P - 4 and P - 1 that
       leave ``ADAPT_EN`` clear only in P - 2 to P. The LMS read of row 0 or
       1 landed while the LMS clock gate was closed, so the buffer kept an
       older row, and the frame's job wrote it into row 0 or 1.
     - The LMS clock gate is also open in each cycle in which an LMS read is
       in a bank's operand stage (Gacrux-EC plan, section Release 1.4).
     - partition bench case 4 at two, three and four banks (``make
       mend-partition``, ``make mend-repair-bad``)
     - case 4 passes on the mended RTL for rows 0 and 1 with either buffer,
       and fails on release 1.3's at every bank count (at two banks row 0
       of bank 0 reads 3984 where -16 or -24 is due) (run 73)
