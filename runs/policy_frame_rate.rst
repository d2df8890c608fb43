Policy at the frame rate
========================

In traffic the error of each port arrives once a frame (6 cycles), one
``err_valid`` for each used frame, so a window of 8192 errors lasts 49,152
cycles. The ``policy`` test of the bench feeds an error every cycle to keep its
run short. The ``policy_frame`` test of the bench runs the policy at the
real rate instead, over two whole windows, and then crosses the top of the
window with a single error. At about 155,000 cycles it is too long for the
bench run of sign-off, which does not list it. It runs on the RTL as an own
check instead (``make policy-frame``, ``tests/policy/run.sh``).

The run
-------

The test sets up each pair as the ``policy`` test does: the same
coefficient energies, pair 6 with one segment at 12 bits, ``ERR_FLOOR`` of
5000 on pairs 2 and 6, adaptation on and ``POLICY_EN`` set for all pairs.
Each port then carries one symbol a frame, and each sample that comes back
gets a zero error in the error window of ``ERR_DELAY`` 0. The steps are:

1. Two whole windows of zero errors, one a frame. The policy must take one
   step in each window on pairs 2 and 6, first on the segments that the
   ``policy`` test expects (9 and 6), and window 2 must last exactly
   8192 x 6 cycles.
2. The ports stop, adaptation is frozen on pairs 2 and 6 so that their row
   counters stay known, and the ports start again. One error of 101 on
   pair 2 and of -101 on pair 6 (10,201 against a top of 10,000) sets both
   guards.
3. At the end of window 3 the policy must find the guards set, write full
   precision, record the steps in force at the guard (2 on pair 2, 3 on
   pair 6) and clear the guards.

The bench checks all samples, all policy registers against their model at
the end of each window, and ``GUARD_STATUS`` before and after. A probe bound to
the bench (``tests/policy/frame_probe.sv``) counts the ``err_valid`` pulses
of each port and times each guard crossing. Cycle 0 is the error at the
west pins, and the count ends when all segment control registers of the
pair read full, as in the directed crossing simulation. The script requires
``BENCH PASS``, no two errors closer than a frame, at least 2 x 8192 errors
one frame apart on each port, and both crossings within 12 cycles.

Results
-------

Run 29 was made with ``tests/policy/run.sh`` from the working tree on
commit d44c8a8 with this change, on the RTL, with the simulator at four
threads from an unknown state. It took 35 s and passed, with logs in
``/var/cache/gacrux-ec/trial_own/policy``::

  [54771] window 1: pair 2 has 1 steps in force, record 0
  [55419] window 1: pair 6 has 2 steps in force, record 0
  [103923] window 2: pair 2 has 2 steps in force, record 0
  [104571] window 2: pair 6 has 3 steps in force, record 0
  [104753] policy_frame: window 2 took 49152 cycles
  guard: pair 2, guard output high in cycle 6, every segment full in cycle 7, limit 12
  guard: pair 6, guard output high in cycle 6, every segment full in cycle 7, limit 12
  [153129] window 3: pair 2 has 0 steps in force, record 2
  [153777] window 3: pair 6 has 0 steps in force, record 3
  BENCH PASS
  errors: port 0, 24897 errors, 0 closer than a frame, longest run one frame apart 16705
  errors: port 1, 24896 errors, 0 closer than a frame, longest run one frame apart 16704
  policy: PASS, two windows at one error a frame, guard crossings within the limit

.. list-table:: Pairs 2 and 6 at the end of each window
   :header-rows: 1

   * - window
     - errors
     - pair 2 steps in force, record
     - pair 6 steps in force, record
   * - 1
     - 8192, one a frame
     - 1, 0
     - 2, 0
   * - 2
     - 8192, one a frame, 49,152 cycles
     - 2, 0
     - 3, 0
   * - 3
     - 8192, with a stop of the ports and one crossing error
     - 0, 2
     - 0, 3

.. list-table:: Guard crossing at the frame rate
   :header-rows: 1

   * - pair
     - guard output high
     - every segment full
     - limit
   * - 2
     - cycle 6
     - cycle 7
     - 12 cycles
   * - 6
     - cycle 6
     - cycle 7
     - 12 cycles

``tests/policy/run_bad.sh`` runs the same test with the crossing limit
lowered to 6 cycles (``+guard_limit=6``). It failed as intended, in 41 s::

  guard: FAIL, pair 2 took 7 cycles, over the limit of 6
  guard: FAIL, pair 6 took 7 cycles, over the limit of 6

The bench check of sign-off, which compiles the test but does not run it, passed
on both levels with the changed bench (see "Memory BIST on the whole
netlist", section "A fault in each SRAM in turn").

Both steps are among the own checks that ``make signoff`` runs beside the
partition sign-off, and they add about 80 s.

What did not run
----------------

- The netlists. The probe reads the segment control registers inside the
  RTL, so the run is made on the RTL only.
- A window with a changing error. All errors are zero except the one that
  crosses, and the policy never holds on an ``ERR_POWER`` between the bottom
  and the top of the window in this run.
- ``make policy-frame`` itself. The script was called directly with its work
  folder in ``/var/cache/gacrux-ec/trial_own``.
