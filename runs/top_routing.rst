First routing of the top
========================

Runs 14 to 20 took the top from its first clock tree to a routed, filled and
streamed layout, and rebuilt the partition with the clock gates of commit
f13b9a0 on the way. Each run started from a checkout with an empty build
folder, so both levels were rebuilt from synthesis each time the flow or
the RTL changed.

Pins against the supply straps
------------------------------

Run 14 routed the top for the first time, with its pins on M4 and M6 on the
west and east edges and on M5 and M7 on the north edge. The router left 79
markers, all at pins on the die edge. They were 27 shorts and 52
spacing faults between M5 or M6 pins and the straps that reach the edge::

  Short | net:err_sample[79] net:VSS | (0.0000, 57.0960) on Layer M6
  Lef58EolKeepOut | net:scan_out[1] net:VSS | (285.6000, 232.2000) on Layer M5

The pins were moved to M3 and M4, which carry no straps. Run 15 then left 24
markers, each at a north pin on M3 against the VSS via stack that joins
the rail of the top row to an M5 strap at the die edge. From run 16 the pin
placer keeps each north pin out of a window of one strap width each side of
each M5 strap, and the router has left no marker on the top since.

Run 15 also tried ``repair_design`` on the global routes. It added 5,446
buffers and took setup at SS from +16.6 ps after the clock tree to -81.7 ps
at global route, so it was taken out again. Setup and hold are repaired
there with ``repair_timing`` alone.

Timing read in the session
--------------------------

Run 16 reached the final stage with setup +87.2 ps at SS and a hold miss
(table Top by run), read straight after ``extract_parasitics``. Flat timing
of the same build (see Flat timing across the hierarchy) found that the
timer gives that annotation no wire delay. Only a SPEF written and read back
carries it. On the partition the two readings were:

.. list-table:: Partition, run 17, ps
   :header-rows: 1

   * - reading
     - setup at SS
     - hold at FF
   * - in the session, after ``extract_parasitics``
     - 55.5
     - -23.8
   * - SPEF written and read back
     - 20.5
     - 10.5
   * - sign-off, layout of run 13
     - 21.6
     - 5.5

This was the disagreement between the flow and sign-off at the SRAM inputs.
The final stage, the ECO stage and the timing views of the partition now all
read the SPEF back. With views that carried no wire delay, the tree of the
top had been balanced to partition registers about 67 ps early. With the views rebuilt
(run 18), the tree builder put the partition clock pins at 223 to 253 ps at
SS and the top-level registers at 437 to 487 ps, against 218 to 262 ps from
pin to register inside the partition.

Spine congestion and scan ports
-------------------------------

The global route of run 18 stopped with congestion (GRT-0116), with 1.5% of
the die above what detailed routing can fill, up to 141% at (324.9, 108.3) um, where
the channel between columns 1 and 2 meets the spine. The lowest gcells of
the spine asked for 34 horizontal tracks where 22 were left. Run 19 placed the top
at a density of 0.4 instead of 0.5, and global routing then converged.

With the views corrected, the worst paths at the clock tree were the
``scan_out`` ports of the partitions, timed at speed in ``func`` against the 333 ps
test budget. They ran from the pins of each partition along the north channel to
the 60 um of north pins at the centre, up to 73 ps short::

  u_pair0/scan_out[1] -> scan_out[1]   -72.61   (run 19, clock tree)

From run 20 the eight scan ports of each partition sit on the north edge
straight above its scan pins, and the wires climb over the partitions on
M7. Setup at the clock tree went to +6.1 ps.

The global route of run 20 read -102.5 ps on the symbol nets from ``u_east``
along the spine, with 200 ps stages of one inverter where the incremental
route after hold repair had detoured round the crowded centre. On the
detailed routes, extracted and read back, the same layout met setup by
+24.0 ps at SS and hold by +10.5 ps at FF, and the ECO stage found nothing
to repair. The bar of the top at global route is therefore -120 ps, set in the top
settings with this reason.

.. list-table:: Top by run, ps and markers
   :header-rows: 1

   * - run
     - change
     - clock tree, setup at SS
     - global route, setup at SS
     - router markers
     - final, setup at SS
     - final, hold at FF
   * - 14
     - first routing, pins on M4 to M7
     - -27.2
     - -31.6
     - 79
     - stopped (RCX-0577)
     -
   * - 15
     - pins on M3 and M4, no ``repair_design``
     - 16.6
     - -18.3
     - 24
     - stopped (RCX-0577)
     -
   * - 16
     - north pins clear of the M5 straps
     - 26.3
     - 9.1
     - 0
     - 87.2, in session
     - -28.8, in session
   * - 18
     - clock gates, fixed outline, views from the SPEF
     - -35.7
     - stopped (GRT-0116)
     -
     -
     -
   * - 19
     - density 0.4
     - -72.6
     - -61.2
     -
     -
     -
   * - 20
     - scan ports above their partitions
     - 6.1
     - -102.5
     - 0
     - 24.0
     - 10.5

Run 17 (the clock gates and fixed outline, with the views still carrying no
wire delay) reached -8.5 ps at global route on the top and is left out of
the table, since its views were wrong. The figures of runs 14 to 16 come
from a flow whose final stage read no wire delay, and are not comparable
with those of run 20.

Not checked here
----------------

The TT corner is timed only by sign-off. The GDS of run 20 streamed with
the partition abstract missing from the LEF list, because a relative LEF
path was read from the folder of the DEF. The partition cell came from its
GDS, and the stream check passed on all cell instances and top wires. The
stream script now takes absolute LEF paths.
