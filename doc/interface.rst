Gacrux-EC interface
===================

Gacrux-EC cancels the echo and the near-end crosstalk (NEXT) of the eight
receive pairs of two 2.5GBASE-T ports. The top level ``gacrux_ec`` holds eight
copies of the partition ``ec_pair``, one for each receive pair, and the logic
that they share. The floorplan, the clocking and the derived budgets are
given in Gacrux-EC plan.

Pair p is 4 x port + pair within the port, so pairs 0 to 3 belong to port 0.
Pair p uses bits [12p+11:12p] of ``afe_sample``, [14p+13:14p] of
``ec_sample``, [10p+9:10p] of ``err_sample`` and [4p+3:4p] of ``tx_symbol``.
Each valid bit belongs to one port.

Clocks and cycles
-----------------

``clk`` runs at 1.2 GHz (833.333 ps), six times the 200 MBd symbol rate.
``tck`` runs at up to 25 MHz and is asynchronous to ``clk``. Every flip-flop
has a synchronous reset or none.

In this page a cycle is a period of ``clk``. A signal "in cycle c" is the value
that the edge at the end of cycle c samples. Cycle numbers in the latency
tables count from the cycle in which a transmit symbol is at the east pins
(cycle 0).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - transmit symbol
     - 4-bit PAM16 code. Bit 3 is the sign (1 is negative) and bits [2:0] are
       the magnitude m, so the level is +(2m+1) or -(2m+1), one of +-1, +-3
       up to +-15. There is no zero level.
   * - AFE sample a
     - 12-bit two's complement
   * - slicer error e
     - 10-bit two's complement
   * - coefficient c
     - 16-bit two's complement
   * - cancelled sample y
     - 14-bit two's complement, in units of a quarter of the AFE's LSB

Canceller function
------------------

Each partition keeps a history of its pair's symbols, 16 x (5 x
``BANKS`` - 6) taps, and of the other three pairs of its port (32 taps each).
``BANKS`` is 2 in this build (Gacrux-EC plan, section Bank count), so the
echo history has 64 taps. A tap holds a symbol code and a valid bit. An
invalid tap has level 0 in every formula below.

Symbol x(n) is the n-th symbol of a pair's port. For the sample of symbol n,
the estimate is::

    E(n) = sum over active segments k, taps j of  q_k(c_k,j) * v_k,j(n)

where v_k,j(n) is the level of the history tap that segment k's tap j covers
(``x_own(n - t)`` for an echo tap t, ``x_pair(n - t)`` for a NEXT tap), and
q_k holds the low coefficient bits at zero as the segment's precision says.
The cancelled sample is::

    y(n) = saturate14( 4 * a(n) - floor((E(n) + 128) / 256) )

saturate14 limits the result to -8192 and 8191. E(n) fits in 28 bits.

The coefficient c_k,j used in E(n) is the value in the coefficient store
when the frame of symbol n reads it. An update that the LMS or a
configuration write makes is seen from the second frame after the frame
that read the row for it (see "Frame schedule").

Segments
~~~~~~~~

The coefficients sit in ``BANKS`` single-port SRAMs of 64 rows by 256 bits.
Rows 0 to 4 of each bank hold one segment each, 16 taps of 16-bit
coefficients, with tap j in bits [16j+15:16j]. Rows 5 to 63 are not used by
the filter and are tested by BIST.

Segment k lies in bank ``k mod BANKS``, row ``4 - floor(k / BANKS)``. The
rows that hold tap 0 of a history come first, so they are read last in the
frame, once the new symbol is in the history.

.. list-table:: Segments at ``BANKS`` = 2
   :header-rows: 1

   * - segment
     - bank, row
     - taps
   * - 0
     - 0, 4
     - echo 0 to 15
   * - 1, 2, 3
     - 1, 4 / 0, 3 / 1, 3
     - NEXT of pair +1, +2, +3, taps 0 to 15
   * - 4, 5, 6
     - 0, 2 / 1, 2 / 0, 1
     - echo 16 to 63, 16 taps each in order
   * - 7, 8, 9
     - 1, 1 / 0, 0 / 1, 0
     - NEXT of pair +1, +2, +3, taps 16 to 31

Pair +i is pair (own + i) mod 4 of the same port. In general there are
5 x ``BANKS`` segments: segment 0 is echo taps 0 to 15, segments 1 to 3 the
first NEXT segments, then 5 x ``BANKS`` - 7 echo segments, then the three
second NEXT segments.

Each segment has a mode: gated, 8 bits, 12 bits or 16 bits (full). At 12 and
8 bits, q_k clears the low 4 or 8 bits of each coefficient. A gated segment
contributes nothing, issues no SRAM read for the filter and is not adapted.
Its stored coefficients are kept.

Frame schedule
~~~~~~~~~~~~~~

A frame is six cycles. A frame counter runs freely in each partition and
``tx_valid`` only sets its phase. Frame m of a port is the frame in which
symbol x(m) is at the east pins in its cycle 0, so that cycle 0 to 5 of the
frame are cycle 0 to 5 of the latency table. A quiet port keeps the phase of
its last symbol.

A frame is used when ``tx_valid`` is high at the east pins in its cycle 0
and the phase did not change. The partition sets a new phase when
``tx_valid`` arrives in another cycle of the counter. The frame that starts
there is not used, because the older rows were read against the old phase.
After ``rst_n`` the first symbol sets the phase, and its frame is not used.
No sample is given for a frame that is not used (``ec_valid`` stays low),
and the LMS makes no update in it. The symbol still enters the history.

At cycle 0 of a frame without ``tx_valid`` every tap of the history and of
the sign history becomes invalid. After ``rst_n`` every tap is invalid.

In each bank, the five rows are read at cycles 0 to 4 of the frame (row 0
first) and the write slot is at cycle 5. A row read at cycle 3 or 4 cannot
be updated by cycle 5 of the same frame, so every write, from the LMS or from a
configuration access, goes to the write slot of the frame after the one that
read the row. The filter reads of that next frame still see the old row. A
pending write, from the LMS or a configuration access, goes to the next
write slot that the counter reaches.

Echo latency
~~~~~~~~~~~~

.. list-table:: Transmit symbol at the east pins to its cancelled sample
   :header-rows: 1

   * - cycle
     - register that holds the newest symbol's contribution
   * - 1
     - east input register
   * - 2
     - spine register
   * - 3
     - partition input, which is history tap 0
   * - 4
     - lane operands of the first of the two newest read cycles
   * - 5, 6
     - products, then adder tree
   * - 7, 8
     - tree sums of the two newest read cycles
   * - 9
     - fold accumulator, which then holds E(n)
   * - 10
     - subtraction, rounding and saturation
   * - 11
     - partition output
   * - 12
     - spine register
   * - 13
     - west output register, driving ``ec_sample`` and ``ec_valid``

The latency is 13 cycles for all pairs, in steady traffic and on the first
symbol after a port turns active in its old phase. The AFE sample a(n) that
holds the echo of x(n) must be at the west pins with ``afe_valid`` in one of
cycles 1 to 6. A sample there in cycle 6 is the latest that still meets the
subtraction at cycle 10. The partition holds the last sample that arrived,
so an AFE that delivers outside this window gives a(n) of another symbol.
The held sample is 0 after ``rst_n``.

One cancelled sample leaves each pair every six cycles (200 MS/s).

LMS update
~~~~~~~~~~

The update is sign-sign LMS. With adaptation enabled (``ADAPT_EN``), each
used frame m processes row u of every bank, for the segments there that are
not gated. The row counter u starts at 0 after reset and steps 0, 1, 2, 3, 4,
0 after every frame that processed a row.

The error of the sample of symbol n is used in frame m = n + 4 + k, where k
is ``ERR_DELAY`` (0 to 15). It must be at the west pins with ``err_valid`` in
one of cycles 6k + 15 to 6k + 20 after x(n) was at the east pins, so 2 to 7
cycles (k = 0) up to 92 to 97 cycles (k = 15) after ``ec_sample`` for that
symbol left the west pins. A frame without a fresh error in that window makes
no coefficient change but still counts its row and measures its energy. If
two errors arrive in one window, the later is used.

The update directions of a frame are loaded at cycle 5 of the frame before
it, for every tap at the ``ERR_DELAY`` in force then, and a frame processes
its row (adapts, counts it and measures its energy) only if ``ADAPT_EN`` was
set both then and at its own cycle 3. A write of ``ADAPT_EN`` therefore
takes effect within two frames, and a frame during which it changes may
adapt or not, and may count its row without adapting it or measuring its
energy.

For each coefficient c_k,j of a processed segment::

    c := saturate16( c + sgn(e(n)) * sgn(x(n - t)) * 2^s )

where t is the tap that c_k,j covers, sgn of an invalid tap or of a zero
error is 0, s is ``LMS_SHIFT`` (0 to 7) and saturate16 limits to -32768 and
32767. The row read in frame m is written in the write slot of frame m + 1.

Significance monitor
~~~~~~~~~~~~~~~~~~~~

The coefficient energy of segment k is::

    ENERGY[k] = sum over j of  min(|c_k,j|, 32767) >> 7, squared

taken from the row as frame m read it, before its update, in each frame
that processes the row. A gated segment keeps its last energy.

Each ``err_valid`` adds e(n) squared to the running error power. After 8192
errors the window ends. The sum moves to ``ERR_POWER``, ``WINDOW_COUNT``
increments, ``csr_window`` pulses and a new window starts at zero.

Guard
~~~~~

The window is 3 dB wide, from ``ERR_FLOOR`` at its bottom to 2 x
``ERR_FLOOR`` at its top. When the running error power of the current window
exceeds the top, the guard sets. The comparison is made as each error is
added, so a write of ``ERR_FLOOR`` alone never sets the guard. While the
guard is set, the control register of each segment reads full precision,
whatever its mode register holds. It stays set until a write of 1 to ``GUARD`` bit 0 clears it. The guard is an output of
the partition and a status bit of the top.

.. list-table:: Error crossing to all segments on
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - error that crosses the top, at the west pins
   * - 1, 2
     - west input register, spine register
   * - 3
     - partition input
   * - 4
     - square
   * - 5
     - running window sum
   * - 6
     - compare, into the guard register
   * - 7
     - segment control registers, all full

The crossing takes 7 cycles.

Policy
~~~~~~

The top's policy unit adapts the segment modes of each pair whose bit in
``POLICY_EN`` is set. It acts once per window of that pair, after
``csr_window``. The delay from ``csr_window`` to the action is free, since
the policy serves the pairs in turn and gives way to the decoder. In each
window it does the following, in this order:

1. If the guard is set, the policy writes full precision into every mode
   register, records the number of steps in force when the guard set (the
   step that caused the event), and clears the guard.
2. Otherwise, if ``ERR_POWER`` is below ``ERR_FLOOR``, it takes one step:
   among the segments that are not gated, it picks the one with the lowest
   ``ENERGY[k] / COST[mode]``, compared as exact ratios (ties go to the
   lower segment number), and
   lowers its mode by one level, full to 12 bits to 8 bits to gated.
3. Otherwise it holds.

The number of steps in force is the sum over segments of the levels below
full (gated counts 3). With a record r, the policy takes a step only while
the steps in force stay at most r - 1, so it walks back down to the setting
before the step that tripped the guard and holds there. Writing 1 to a
pair's bit of ``POLICY_RECORD`` clears its record.

Coefficient clear
-----------------

Added in release 1.1. A write of 1 to ``COEF_CLEAR`` bit 0 sets every
coefficient of the pair to zero within a few frames, without the 160
coefficient writes or the BIST run that release 1.0 needed. It follows the
partition's free-running frame counter, so it also runs on a quiet port, in
frames that are not used and with ``ADAPT_EN`` clear.

Let the write's request be at the partition's pins in cycle a. Cycles below
are the partition's, and cycle 0 to 5 of a frame is the phase of its frame
counter (see "Frame schedule"; the partition input register holds the
frame's symbol in cycle 3).

.. list-table:: Course of a clear
   :header-rows: 1

   * - cycle
     - event
   * - a
     - write of 1 to ``COEF_CLEAR`` at the partition's pins, with no clear
       running and ``bist_sel`` low at the partition's input register
   * - a + 2
     - the clear runs from here: ``csr_ack`` answers the write without error
   * - first five cycles 3, from a + 2 on
     - in the k-th of them (k = 0 to 4) every bank decides a write of zeros
       into row k, which is made in the write slot of that frame (cycle 5).
       The LMS write due in that slot is dropped.
   * - fifth such cycle 3 (s)
     - last row decided. A read of ``COEF_CLEAR`` whose request is at the
       pins in cycle s or later returns 0, one before it returns 1.

The figure clear_cycles is s - a. With the frame phase unchanged it is at
most 31 cycles. A phase change during the clear can remove one cycle 3 and so
add up to 5 cycles: when the input register holds a symbol in another cycle
than 3, the next cycle is cycle 4 of a new frame (see "Frame schedule"). The specified bound is 42 cycles, seven frames, with at
most one phase change during the clear; each further change can add up to 5
cycles. The derivation is in Gacrux-EC plan, section Coefficient clear.

At the pins the management engine sees the bound as follows. The decoder's
pipeline adds at most 8 cycles (see "Reply time"), so a write of 1 to
``COEF_CLEAR`` of one pair (target 0 to 7) reaches the pair at most 8 cycles
after the decoder takes the write's last word. With at most one change of
frame phase during the clear and with ``cfg_out_ready`` high, ``COEF_CLEAR``
then reads 0 at most 42 + 8 = 50 cycles after the decoder takes the last
word of the write: a read whose header the decoder takes 50 or more cycles
after that word returns 0. The figure clear_pin_cycles is the first cycle,
counted from the take of the write's last word, at which the header of a
read of ``COEF_CLEAR`` is taken and the read returns 0, found to the
decoder's step of two cycles: a read taken two cycles earlier returns 1. A
write to every pair (target 8) reaches the pairs in turn, and its clears are
bound from the cycle at which the write reaches each pair, as above, not at
the pins.

While the clear runs:

- The filter reads go on in their slots and see each row as stored, so the
  estimate of a frame uses the rows whose zeros landed before its reads and
  the old values of the others.
- No LMS write is made from a row read in a frame whose cycle 3 is one of the
  five above, so the write slot after the last cleared row carries none, and a
  row that the LMS read before its zero landed is never written back.
  Adaptation afterwards starts from zero. The row counter u still steps after
  each processed frame.
- A coefficient read or write to the pair is not made and replies with an
  error, as while BIST runs. This holds for a request at the pins in cycle
  a + 1 to s - 1, the cycles in which a read of ``COEF_CLEAR`` returns 1. An
  access whose request is in cycle s or later is made, and sees every row
  as cleared.
- Modes, guard, error power, window count and the policy record are not
  touched. ``ENERGY[k]`` keeps the value measured when its row was last
  processed, which can be that of a row read before its zero landed, and is
  measured again when its row is next processed.

A clear ends early in two cases. ``rst_n`` ends it, ``COEF_CLEAR`` reads 0
after the reset, and the rows keep what they hold, zeros for those already
written. BIST ends it in the first cycle in which ``bist_sel`` is high at
the partition's input register, and leaves every row at zero. A write of 1
while a clear runs or while BIST runs, and a write of 0, are answered without
error and do nothing. A write to every pair (target 8) reaches the pairs in
turn and starts a clear in each.

Resets
------

``rst_n`` resets the ``clk`` domain and ``trst_n`` the ``tck`` domain. Both
are active low and can change at any time, because each is sampled by a
two-flop synchronizer in its domain. Each takes effect on the third edge of
its clock after it falls and releases on the third edge after it rises. The
partitions get ``rst_n`` two cycles later through the reset pipeline.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value: histories invalid,
       row counter cleared, modes full, guard clear, policy records cleared,
       BIST stopped with its flags clear. The first symbol sets the frame
       phase again, and BIST accepts no request until the TAP has loaded an
       instruction. The SRAMs keep
       their contents. ``cfg_in_ready``, ``cfg_out_valid`` and ``ec_valid``
       are low. The decoder drops input words up to the next last word and
       then replies with one error. The ``tck`` domain runs on, and reads of
       BIST status through the TAP return reset values.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and the BIST
       request clears. This never starts BIST, whatever values the TAP
       powered up with. A BIST run already started
       goes on to its end. Traffic, configuration and the policy are not
       affected.

``trst_n`` acts on ``tck`` edges, unlike the asynchronous TRST of IEEE
1149.1, because all flip-flops in the block have a synchronous reset. Hold
``trst_n`` low for at least three ``tck`` edges, or hold TMS high for five.
TDO goes low on the falling edge before that third rising edge. A shorter
pulse resets the TAP if a rising edge of ``tck`` samples it low.

After ``rst_n`` the coefficients are not defined until you write them, run
BIST, which leaves every row at zero, or, from release 1.1, clear the pair
with ``COEF_CLEAR``.

Top-level ports
---------------

Input delays are at the pins against the mean clock arrival at the
registers, in ps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock, budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - 1.2 GHz clock, entering on the north edge
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset of the clk domain, active low
   * - ``tx_symbol``
     - in
     - 32
     - clk, 375
     - transmit symbols, 4 bits a pair
   * - ``tx_valid``
     - in
     - 2
     - clk, 375
     - one bit a port, high in cycle 0 of each frame of an active port
   * - ``afe_sample``
     - in
     - 96
     - clk, 300
     - AFE samples, 12 bits a pair
   * - ``afe_valid``
     - in
     - 2
     - clk, 300
     - one bit a port, high once a frame with a sample
   * - ``err_sample``
     - in
     - 80
     - clk, 440
     - slicer errors, 10 bits a pair
   * - ``err_valid``
     - in
     - 2
     - clk, 440
     - one bit a port, high for one cycle with each error, normally once a
       frame
   * - ``ec_sample``
     - out
     - 112
     - clk, 330
     - cancelled samples, 14 bits a pair, held between samples, 0 after reset
   * - ``ec_valid``
     - out
     - 2
     - clk, 330
     - one bit a port, high for one cycle with each sample
   * - ``cfg_in_data``, ``cfg_in_last``, ``cfg_in_valid``
     - in
     - 32, 1, 1
     - clk, 450
     - configuration stream in
   * - ``cfg_in_ready``
     - out
     - 1
     - clk, 450
     - the decoder takes a word when valid and ready are both high
   * - ``cfg_out_data``, ``cfg_out_last``, ``cfg_out_valid``
     - out
     - 32, 1, 1
     - clk, 450
     - reply stream
   * - ``cfg_out_ready``
     - in
     - 1
     - clk, 450
     - the management engine takes a reply word when valid and ready are high
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - tck
     - 1149.1 test access port
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``, 0 outside Shift-IR and
       Shift-DR
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - clk
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34 each
     - clk
     - scan chains. Bits 4p to 4p+3 pass through partition p, and bits 32
       and 33 belong to the top (bit 33 is the ``tck`` chain).

All four pairs of a port share the port's valid bits and phase, so
``ec_valid`` of a port comes from that port's first partition.

Configuration stream
--------------------

The management engine sends packets on ``cfg_in`` and gets one reply packet
for each on ``cfg_out``. Both streams are 32-bit valid/ready streams with a
last-word flag. A packet starts with a header word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - operation: 1 read, 2 write, others invalid
   * - [27:24]
     - target: 0 to 7 pair p, 8 every pair (write only), 9 the top's
       registers, others invalid
   * - [23:16]
     - count, the number of data words, 1 to 255 (0 is invalid)
   * - [15:0]
     - first register address. Word i of the packet goes to address + i.

A write packet is the header and ``count`` data words, with the last flag on
the last data word. A read packet is the header alone, with the last flag on
it. The reply starts with a status word, the header with bits [31:28]
replaced by the status (0 done, 1 error), and for a successful read goes on
with ``count`` data words. The last flag marks its final word. The reply to
a write follows the last register write. The data words of a read follow one
another as the registers answer.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - invalid operation, target or count, broadcast read, or a packet whose
       addresses run past the register space (0x3FF for a pair, 0xFF for
       the top)
     - the words of the packet are dropped up to its last word, then one
       error reply
   * - a read header without the last flag
     - taken as too long. No register is read, the words are dropped up to
       and including the next last word, then one error reply
   * - last flag earlier than the count says (too short)
     - the data words that came are written and one error reply follows. The
       word after the last flag is a header
   * - no last flag when the count runs out (too long)
     - the counted words are written, the words after them are dropped up to
       and including the next last word, then one error reply
   * - the first packet after ``rst_n``
     - dropped up to its last word, then one error reply, because the decoder
       cannot know whether ``rst_n`` cut a packet in two
   * - coefficient access while BIST runs
     - that word's access is not made, and the reply is an error
   * - coefficient access while a coefficient clear of its pair runs
       (release 1.1)
     - that word's access is not made, and the reply is an error
   * - write of ``SEG_MODE`` while the policy owns the pair
     - that word's access is not made, and the reply is an error
   * - an address inside the register space that the map does not list
     - that word's access answers with an error, as above

An error reply is the status word alone. Its bits [27:0] repeat those of the
word that the decoder took as the header, which after ``rst_n`` can be a data
word. In a write packet a refused word is skipped, the later words are still
written, and the reply is an error. A read that fails part-way stops there.
The data words already sent stay, and the final word of the reply is an
error status word with the last flag. A read whose first access fails gets
the error status word alone. Broadcast writes go to every pair in turn, and
a pair that refuses does not stop the others. The decoder takes at most one
input word every second cycle. ``cfg_in_ready`` may be low for any number of
cycles, and the decoder holds a reply word until ``cfg_out_ready`` is high.

Reply time
~~~~~~~~~~

A register access at a partition is answered within 4 cycles and a
coefficient access within 24 cycles of its request at the partition, plus up
to 5 cycles for each change of the port's frame phase while it is in flight.
The decoder adds a pipeline of at most 8 cycles, so the reply to a
single-word coefficient read starts at most 32 cycles after the decoder took
its header, when no earlier packet was in progress then, plus the same 5
cycles a change, provided ``cfg_out_ready`` is high. A coefficient access
makes a separate SRAM read, issued even for a gated segment, on a quiet port
or with adaptation frozen, so it does not wait for the filter.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - coefficient read against the filter's read of the row
     - the access reads the row in the row's read slot. The filter's read in
       that slot is the same SRAM read, so both see one value
   * - coefficient write against the LMS
     - the access reads the row in its read slot of frame m, merges the new
       coefficient and writes the row in the write slot of frame m + 1. The
       LMS write due in that slot is dropped, and so is the next LMS write
       to the same row if the LMS read that row before the coefficient write
       landed. The written value is kept, and later LMS steps start from it.
   * - coefficient read against a pending LMS write of the same row
     - the read returns the row as stored in its read slot, and the LMS write
       may land after it. The order is free.
   * - two coefficient writes to one row
     - the decoder starts an access only after the previous one has been
       answered, and a write is answered after it has landed, so the second
       read sees the first write
   * - configuration write of ``SEG_MODE`` against the policy
     - while a pair's bit of ``POLICY_EN`` is set the policy owns its mode
       registers, and a configuration write of them is refused with an error.
       The policy and the decoder reach a partition over one register bus.
       When both ask in the same cycle the decoder goes first.
   * - guard against the policy
     - the guard wins in the control registers. A mode that the policy writes
       while the guard is set takes effect only when the guard clears.
   * - BIST against traffic
     - while BIST runs, the SRAMs belong to BIST, ``ec_valid`` is low,
       the LMS and coefficient accesses stop (accesses reply with an error),
       and other registers work. BIST leaves every row at zero.
   * - coefficient clear against the LMS (release 1.1)
     - the LMS write due in a slot that the clear takes is dropped, and no
       LMS write is made from a row read in a frame whose cycle 3 the clear
       takes, so no row read before its zero landed is written back. The
       write slot after the last cleared row carries no LMS write.
       Adaptation afterwards starts from zero.
   * - coefficient clear against the filter's reads
     - the reads go on and see each row as stored: zero from the frame after
       its clear slot, the old value before it
   * - coefficient clear against a coefficient access
     - the access is not made and replies with an error while the clear
       runs. An access started before the clear was answered before the
       write of ``COEF_CLEAR`` reached the pair, because the decoder starts
       an access only after the previous one has been answered, and a
       coefficient write is answered after it has landed, so the clear
       overwrites it
   * - coefficient clear against a write of ``COEF_CLEAR``
     - a write of 1 while the clear runs, and a write of 0, do nothing. The
       clear runs its five rows once
   * - coefficient clear against a read-modify-write of ``PAIR_CTRL``
     - ``PAIR_CTRL`` holds no clear bit, so writing back a value read during
       or after a clear starts nothing. ``ADAPT_EN``, ``ERR_DELAY`` and
       ``LMS_SHIFT`` take effect as in release 1.0, and the clear runs on
       whatever they hold
   * - coefficient clear against a change of frame phase
     - the clear takes the next cycles 3 that the counter reaches. A frame
       that the change cuts before its cycle 3 has no write slot and is not
       counted, which adds up to 5 cycles to the clear
   * - coefficient clear on a quiet port, with ``ADAPT_EN`` clear or with
       segments gated
     - the clear runs the same way and writes every row of every bank,
       gated segments included
   * - coefficient clear against BIST
     - BIST wins: the clear ends in the first cycle of BIST and writes no
       further row, and BIST leaves every row at zero. A zero write decided
       in a cycle 3 with ``bist_sel`` low at the input register is still
       made. A write of 1 to ``COEF_CLEAR`` while BIST runs starts nothing
   * - coefficient clear against ``rst_n``
     - the clear ends and ``COEF_CLEAR`` reads 0. Rows already cleared stay
       zero and the others keep their values
   * - coefficient clear against the guard, the policy and the monitor
     - none of them is touched. The policy reads ``ENERGY[k]``, which is
       measured again when row k is next processed
   * - write of ``COEF_CLEAR`` to every pair (target 8)
     - each pair starts its own clear when the write reaches it, in turn.
       The pairs' clears overlap and end in the order they started
   * - access during a reset
     - the ``cfg_in`` stream is not ready while ``rst_n`` holds the clk
       domain, and TAP accesses of clk-domain status read reset values. A
       reset of ``tck`` alone does not affect a configuration access.

Registers
---------

Registers are 32 bits wide. A field not listed reads 0 and ignores writes.
RO is read-only (writes are accepted and ignored), RW read and write, W1C
clears where you write 1, W1S starts an action where you write 1.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table:: Pair registers (target 0 to 8)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``PAIR_CTRL``
     - RW
     - 0
     - [0] ``ADAPT_EN``, [11:8] ``ERR_DELAY`` k, [18:16] ``LMS_SHIFT`` s
   * - 0x001
     - ``GUARD``
     - RW, W1C
     - 0
     - [0] guard set
   * - 0x002
     - ``ERR_FLOOR``
     - RW
     - 0xFFFFFFFF
     - bottom of the 3 dB window, whose top is twice this
   * - 0x003
     - ``ERR_POWER``
     - RO
     - 0
     - error power of the last complete window
   * - 0x004
     - ``WINDOW_COUNT``
     - RO
     - 0
     - [15:0] windows completed, wrapping
   * - 0x005
     - ``COEF_CLEAR``
     - W1S
     - 0
     - [0] coefficient clear running. Writing 1 starts a clear of the pair
       (see "Coefficient clear"). Added in release 1.1.
   * - 0x020 + k
     - ``SEG_MODE[k]``
     - RW
     - 3
     - [1:0] mode: 0 gated, 1 8 bits, 2 12 bits, 3 full
   * - 0x040 + k
     - ``SEG_CTRL[k]``
     - RO
     - 3
     - [1:0] mode in force (3 while the guard is set)
   * - 0x060 + k
     - ``ENERGY[k]``
     - RO
     - 0
     - [19:0] coefficient energy
   * - 0x100 + 16k + j
     - ``COEF[k][j]``
     - RW
     - undefined
     - [15:0] coefficient of segment k, tap j

k runs over the 5 x ``BANKS`` segments. ``SEG_CTRL`` changes in the cycle
after ``SEG_MODE`` or the guard.

Top registers
~~~~~~~~~~~~~

.. list-table:: Top registers (target 9)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``TOP_ID``
     - RO
     - 0x10EC0001
     - the same value as the TAP's IDCODE
   * - 0x01
     - ``POLICY_EN``
     - RW
     - 0
     - [7:0] policy owns pair p's modes
   * - 0x02
     - ``COST``
     - RW
     - 0x00040608
     - [7:0] cost at 8 bits, [15:8] at 12 bits, [23:16] at full
   * - 0x03
     - ``POLICY_RECORD``
     - RO, W1C
     - 0
     - [7:0] pair p has a record
   * - 0x08 + p
     - ``POLICY_STEP[p]``
     - RO
     - 0
     - [5:0] steps in force after the last window's action (0 after a
       guard event), [13:8] record. Writing 1 to the pair's bit of
       ``POLICY_RECORD`` clears both the flag and the record.
   * - 0x10
     - ``BIST_STATUS``
     - RO
     - 0
     - [15:0] fail flag of SRAM 2p + b (bank b of pair p), [24] done,
       [25] running
   * - 0x11
     - ``GUARD_STATUS``
     - RO
     - 0
     - [7:0] guard of pair p

Memory BIST
-----------

One sequencer in the top runs March C- over all 16 SRAMs at once, at speed:
write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1
down; read 1 and write 0 down; read 0 up. Each operation is one cycle, over
all 64 rows and all 256 bits. A collar in each partition compares every read
with the expected word and sets the sticky fail flag of that SRAM on a
mismatch. A run takes 640 operations plus the bus pipeline, under 700
cycles. Flags clear when a run starts.

BIST starts only on a rising edge of the request from the TAP, after the
request has crossed into ``clk``, and only once the TAP has loaded an
instruction (Update-IR) since ``rst_n``. During ``rst_n`` the ``clk`` side
loads its copy of the request, so a request that was already high when
``rst_n`` ends starts nothing.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except for
``trst_n`` (see "Resets") and one edge. The instruction register and the
BIST request load on the rising edge of ``tck`` that leaves Update-IR or
Update-DR. There is no boundary register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x10EC0001, selected after reset
   * - ``BIST_RUN``
     - 1000
     - 1 bit, the request, loaded in Update-DR
   * - ``BIST_STATUS``
     - 1001
     - 26 bits as ``BIST_STATUS``, captured in Capture-DR
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The instruction register captures 0001. Data shifts in at TDI and out at TDO
least significant bit first.

Partition ports
---------------

``ec_pair`` registers all inputs and outputs inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and reset from the reset pipeline, active low. ``rst_n`` is
       registered once in the partition, so send no request before the
       second cycle in which it is high. A row write decided before the
       reset acts is still made
   * - ``tx_symbol``, ``tx_valid``
     - in
     - 16, 1
     - the port's symbols, this pair's in [3:0] and pair +i's in
       [4i+3:4i]
   * - ``afe_sample``, ``afe_valid``
     - in
     - 12, 1
     - AFE sample
   * - ``err_sample``, ``err_valid``
     - in
     - 10, 1
     - slicer error
   * - ``ec_sample``, ``ec_valid``
     - out
     - 14, 1
     - cancelled sample
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 10, 32
     - register request, one cycle, and the next only after the answer
   * - ``csr_ack``, ``csr_err``, ``csr_rdata``
     - out
     - 1, 1, 32
     - answer, one cycle. ``csr_rdata`` is the read data when ``csr_err`` is
       low and is not defined with an error
   * - ``csr_window``
     - out
     - 1
     - one-cycle pulse when an error window ends
   * - ``bist_sel``
     - in
     - 1
     - BIST owns the SRAMs. While it is high at the input register,
       ``ec_valid`` is low in the next cycle, the LMS processes no frame
       and a coefficient access replies with an error. The sample of a frame that read rows
       while it was high is not defined
   * - ``bist_op``, ``bist_we``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 6, 1
     - one operation to every bank. The word is ``bist_data`` in all bits,
       and a read expects it.
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - ``BANKS``
     - sticky fail flag of each bank
   * - ``guard``
     - out
     - 1
     - the guard
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan (``test_mode`` opens every clock gate)

Implementation
--------------

This page describes the RTL at ``BANKS`` = 2, the count whose trial
synthesis came nearest to 25,000 cells a partition, so each partition has two
SRAMs and the block 16. Release 1.4 was signed off in runs 73 (the
partition) and 74 (the top) in the working tree, and again in its release
run 75 from a clean clone of commit 1820db8; both built it as below.
The derivations are in Gacrux-EC plan.

.. list-table:: Signed-off implementation, release 1.4
   :header-rows: 1

   * - item
     - value
   * - partition
     - core 141.210 x 96.120 um, outline 143.370 x 98.280 um, every signal
       pin on M5 on the edge that faces the spine
   * - die
     - 633.312 x 232.200 um, the partitions in two rows of four about a
       horizontal spine
   * - clock
     - a trunk from the north pin to the spine centre and a balanced tree
       along the spine. The mean arrival at the registers at SS is 223.8
       ps in a partition (run 73) and 498.8 ps at the top (run 74).
   * - test controls
     - ``scan_en`` and ``test_mode`` buffered by trees built by location at
       both levels
   * - SRAM timing
     - typical view derated by corner, so every figure at an SRAM pin is an
       estimate
   * - IR drop at the peak
     - 0.94% on VDD and 0.90% on VSS at the top (run 74), 0.257% on VDD
       and 0.268% on VSS in a partition (run 73)
   * - timing exceptions
     - case analysis of the test pins and bounds on five synchronizer
       crossings, listed in Gacrux-EC plan, section Timing exceptions

RTL freeze
----------

The RTL was frozen at commit f13b9a0. After the freeze, an RTL change needs
a reason from a sign-off report, a review or a failing test, and is listed
here with that reason. ``rtl/`` holds the frozen RTL unchanged. Each later
release adds a patch, applied in order to a copy of it, and this page
describes the RTL with every patch applied.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - release
     - patch
     - units
     - reason
   * - 1.1
     - ``eco/rtl.patch``
     - ``ec_pair_clear`` (new), ``ec_pair``, ``ec_pair_regs``,
       ``ec_pair_bank``
     - a new function, the coefficient clear (``COEF_CLEAR``)
   * - 1.2
     - ``fix/rtl.patch``
     - ``ec_pair``, ``ec_pair_bank``, ``ec_pair_coef``,
       ``ec_pair_history``, ``gacrux_ec``, ``gacrux_ec_bist``,
       ``gacrux_ec_tap``
     - four faults that failing tests showed at the pins (review rows F1 to
       F4): the write buffer across a change of phase, the signs after a
       change of ``ERR_DELAY``, the first frame after ``rst_n``, and BIST
       started by a TAP that no reset had reached
   * - 1.3
     - ``mend/rtl.patch``
     - ``ec_pair``, ``ec_pair_bank``, ``ec_pair_energy``
     - three faults of frame state across a change of phase that failing
       tests showed at the partition's pins (review rows F5 to F7):
       ``ENERGY`` not stored for a processed frame, a row write with another
       row's contents, and a cut frame's update written into a gated
       segment
   * - 1.4
     - ``repair/rtl.patch``
     - ``ec_pair``, ``ec_pair_bank``
     - a row write with another row's contents after ``ADAPT_EN`` was
       clear only over the LMS read of row 0 or 1, which a failing test
       showed at the partition's pins (review row F8)
