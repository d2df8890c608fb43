Bump feed points of the top
===========================

Sign-off of the top feeds the supply at the bumps. The feed-point script took
only the 48 bumps whose pads lie wholly on the die and gave each of their
straps one point, at the bump centre. The Gacrux-EC plan (section Bumps)
feeds from each bump whose 20 um pad overlaps the die, under the part of the
pad that lies on it, because the bump array of the chip continues past the block.

The M9 bands were also off. The strap offset is measured to the strap centre
line, and a grid starts with ground unless told otherwise. Each band therefore lay
0.8 um west of its bump column with VSS first. A VSS bump then had three
straps of its rail under its pad and a VDD bump four.

Fix
---

The grid now lays a band under each bump column whose pad reaches the die,
centred on the column with VDD first. Straps that would reach past the die
edge are not drawn, so the band under x = 625 um keeps four straps of each
rail. The feed-point script walks the same bumps (while the bump centre less
half a pad lies inside the die) and keeps the M9 straps of the bump's rail
whose centre lies within half a pad of the bump and on the die. Each of them
is fed at each M8 crossing of its rail under the part of the pad on the die,
which is where the drop estimate of the plan feeds the mesh (Gacrux-EC plan,
section Top drop). The script stops if a bump gets no point or a point has no
M8 to M9 via. From the placed top of run 10::

  VDD: 33 bumps, 129 straps under their pads
  VSS: 32 bumps, 126 straps under their pads
  VDD: 489 points
  VSS: 480 points

On the 632.286 x 231.660 um die the array has 13 columns and 5 rows. The east
column has 17.29 um of its pads on the die and the north row 16.66 um.

.. list-table:: Feed points per bump
   :header-rows: 1

   * - bumps
     - straps
     - M8 crossings a strap
     - points
   * - 48 with the whole pad on the die
     - 4
     - 4
     - 16
   * - 12 in the north row
     - 4
     - 3
     - 12
   * - 4 in the east column
     - 3
     - 4
     - 12
   * - north-east corner (VDD)
     - 3
     - 3
     - 9

.. list-table:: Feed points of the top
   :header-rows: 1

   * - rail
     - bumps, before
     - after
     - points, before
     - after
   * - VDD
     - 24
     - 33
     - 96
     - 489
   * - VSS
     - 24
     - 32
     - 72
     - 480

The counts were checked against the database of the placed top. A separate
count of the straps and crossings read from the database agreed with the
written file point for point, and the same count failed on the file of the
old script. All 152 M9 straps lie on the die. With the pad set to 1 um the
script stopped on the first bump, which then has no strap of its rail under
its pad.

Not checked
-----------

The Gacrux-EC plan (section Top drop) counts 462 VDD and 456 VSS points on
the same die. Its mesh ends with an M8 row at y = 224.4 um, while the grid
has M8 straps of VDD at 227.04 um and of VSS at 229.68 um, so each strap
under the north row gets three crossings here and two in the plan. That
accounts for the 27 and 24 extra points. The drop estimate was not run again
on the rows of the grid, and the sign-off ``ir`` of the top was not run.
