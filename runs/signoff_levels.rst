Whole sign-off of both levels
=============================

Both levels were built by ``make`` from commit b223dcb (RTL frozen at
f13b9a0) and signed off whole. The partition came first because the ``levels`` check of
the top reads the partition run. The top layout changed once after that for
the items below, and the DEF, views and GDS of the partition came out byte
for byte the same each time, so its run stands for both.

Partition
---------

``signoff run signoff/ec_pair.toml -j 7 --record`` took 29 min 32 s::

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 10 (all): rtl/ec_clock_gate.sv:10: lms_gate.enable stuck at 1 at pin ENA of lms_gate.gate
        note: survivor 16 (all): rtl/ec_pair.sv:348: datapath_gate.enable stuck at 1
        note: survivor 20 (all): rtl/ec_pair_bank.sv:132: history_live stuck at 0 in '~history_live', ...
        note: survivor 92 (control): rtl/ec_pair.sv:428: '~lms_here' inverted in ..., read_speculative
  SIGNOFF PASS ec_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition figures, sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, ``func`` and ``bist``
     - 23.6 ps
   * - setup slack at SS, ``shift``
     - 4.731 ns
   * - hold slack, worst, at FF
     - 6.5 ps
   * - IR drop, worst rail, at its stitch points
     - 0.268% (1.69 mV)
   * - power at SS, SRAMs at 6 mW each
     - 23.16 mW
   * - cells synthesized, placed
     - 28,585, 31,565
   * - core, utilization of cells and SRAMs
     - 141.210 x 96.120 um, 54.0% before the tree and repairs
   * - clock skew, latency
     - 17.1 ps, 221.8 ps
   * - mutants caught, all and control
     - 27 of 30, 19 of 20

Maps of the drop on both rails, drawn by ``make ir-maps`` from the voltage
files of this run, are ``doc/pictures/ir_ec_pair_VDD.png`` and
``ir_ec_pair_VSS.png``. The worst nodes are the supply pins of the SRAMs, which
draw their 6 mW at a few points, and the rows show the drop of the logic
beside them.

Top, first run
--------------

The first whole run of ``signoff/gacrux_ec.toml`` (layout of commit
b223dcb) failed three checks::

  FAIL  crossings    6 of 10 items passed
        fail unlisted/func: 16 crossings with no [[crossing]] entry: u_pair0.bist_fail[1] (clk)
             to u_tap.g_status[1].u_sync.first (tck), ...
  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 4 pins over; worst u_west.g_pair[7].u_gate_out.gate/SE 0.8231 ns (at most 0.32)
  PASS  slack        54 of 54 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.41 % (at most 1.4), 8.88 mV at u_pair6 (394.341, 61.56)

The other checks that reported passed: lock, size, structure, design,
equiv, rtl, coverage, bench, placement, gatesim, parasitics, slack, corners,
grid, macros, power, lvs, exceptions, clocks, constrained, sdc, routing and
mutants. The run was stopped during drc, with 200 of 308 windows done, because the
layout was about to change.

- The synchroniser entry named the BIST fail bits ``bist_fail*``, where the
  layout names them after the partition pins (``u_pair0.bist_fail[1]``).
  The entry now reads ``u_pair*.bist_fail*``, and ``--only crossings``
  passed 10 of 10.
- ``test_mode`` reached 13 clock gates along 300 um of the spine from one
  repair buffer. It now gets a buffer tree at the stitch stage, as
  ``scan_en`` does.
- Sign-off draws the 23.16 mW of each partition at one node of its pins, near
  its centre (``u_pair6,VDD,M1,394.3410,61.5600`` in the voltage file), and
  the centre of each partition showed the same peak. The M7 straps over the
  partitions were given a separate width, 1.088 um, on the same stitch
  lines.

Top, second run
---------------

``signoff run signoff/gacrux_ec.toml -j 7 --record`` on the top layout of
commit 290e2c8, with the crossing entry of commit 2ef4d5b::

  PASS  crossings    10 of 10 items passed
  FAIL  electrical   10 of 19 items passed
        fail slew/bist/SS: 9 pins over; worst u_west.g_pair[7].u_gate_out.gate/SE 1.349 ns (at most 0.32),
             u_west.g_pair[5].u_gate_out.gate/SE 1.347 ns (at most 0.32)
  PASS  slack        54 of 54 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.4913 % (at most 1.4), 9.4 mV at u_pair7 (549.669, 61.56)
  PASS  mutants      2 of 2 items passed
        note: survivor 28 (all): rtl/ec_pair.sv:428: u_pair1.banks[0].bank_unit.decide_row[2] stuck at 0 ...,
              in the logic of u_pair1.banks[1].bank_unit.read_speculative
  FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 226 of 'Max. horizontal width of M7 : 640nm' at (310.15, 171.45) in gacrux_ec,
             (322.12, 170.91) in gacrux_ec, (310.15, 60.81) in gacrux_ec and 223 more; stock blocks have none
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL gacrux_ec (not signed off): 26 passed; failed: ir, drc, electrical; not applicable: frozen,
          antenna, rebuilt, faults, record

.. list-table:: Top slack by mode and corner, ps (worst of the reports)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``, ``bist``
     - 8.5
     - 120.1
     - 163.1
     - 37.2
     - 22.2
     - 12.8
   * - ``shift``
     - 84.7
     - 305.4
     - 426.3
     - 37.2
     - 22.2
     - 12.8

Neither fix held. The test_mode tree of the stitch stage built nothing,
because synthesis had already put a chain of three buffers on the net
(``rebuffer128``, ``rebuffer134``, ``rebuffer135``) and the port drove one
load. A trial in a separate build folder took those buffers out and built
the tree by location (four buffers for 73 loads). It left one gate at 2.3 ns
in the timing of the flow and was not kept. The new M7 width raised the
VDD drop from 1.41% to 1.49%, which is explained below. The grid report lists 23 M6 to M7 vias in each
partition that could not be placed, all on VSS, and VSS drops 0.87%, so the
cause of the rise on VDD is not found. In the voltage file the worst node of
the top-level cells drops 3.4 mV (0.54%), and the eight partition nodes drop
9.0 to 9.4 mV. Both items stand in ``signoff/pending``.

The maps ``doc/pictures/ir_gacrux_ec_VDD.png`` and ``ir_gacrux_ec_VSS.png``
come from the voltage files of this run, on a scale from 0 to the worst drop of
each rail. The partitions are blank, since sign-off gives each of them one
node, the red point at its centre.


The drc check took 69 of the 70 minutes of the run. Its one failing rule is
the largest M7 width of the PDK, 640 nm, which each 1.088 um strap over the
partitions broke where it leaves the partition edge. The check of the router
does not judge supply straps.

The grid script then turned out to have laid the M7 of the first run over
the partitions 1.6 um wide, not 0.544 um. It took the strap width from a
variable that the M9 bands had set last. The 1.41% of the first run
therefore came from 1.6 um straps, the 1.088 um straps of the second run
were narrower, not wider, and both break M7.W.2. A rebuild with 0.544 um straps over the partitions
left 36 router markers on the top and stopped at the extraction of the ECO stage
(RCX-0577) and was not kept either. The flow stays at 1.088 um, the
layout of this run, and the M7 width over the partitions is an open item in
``signoff/pending``. Straps of at most 640 nm must be more numerous, or need
more M8, to hold the drop, and the top must still route clean beside them.

.. list-table:: Top figures of the second run
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, worst mode
     - 8.5 ps
   * - hold slack at FF
     - 12.8 ps
   * - power at SS, partitions by their own runs
     - 187.9 mW, of which 185.3 mW in the partitions
   * - IR drop, VDD and VSS
     - 1.49% and 0.87%
   * - cells of the top-level logic, placed cells
     - 6,645, 10,661
   * - cells of both levels
     - 235,285
   * - clock skew, latency
     - 65.6 ps, 447.0 ps
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
