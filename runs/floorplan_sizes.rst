Floorplan sizes
===============

The partition outlines and the die are set in ``flow/sizes.tcl``. This record
derives them, so that the numbers can be carried into the plan. Cell areas are
still the plan's estimates, because the partitions' netlists were empty shells
when the floorplan was drawn; the derivation is repeated once synthesis gives
their areas.

Grids
-----

- Heights and y origins of partitions are multiples of 8.64 um, the least
  common multiple of the row height (0.27 um) and three M6 pitches
  (3 x 0.064 um). Rows and the reserved M6 tracks then line up in every copy.
- Widths and x origins are multiples of 0.432 um, the least common multiple of
  the site width (0.054 um) and the M5 pitch (0.048 um).
- Rows are kept 0.54 um (two rows) inside each outline.

Partitions
----------

Utilization counts standard cells and taps plus macros over the core. The core
is the outline less 0.54 um on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2, estimate)
     - Taps (um2, runs 2 and 3)
     - Macros (um2)
     - Outline (um)
     - Core (um2)
     - Utilization
     - Target
   * - Slice
     - 9,600
     - 194 (6,668 x 0.029)
     - 5,056
     - 165.888 x 146.88
     - 24,029
     - 62.1%
     - 60%
   * - Split
     - 6,400
     - 107 (3,679 x 0.029)
     - 5,511
     - 61.776 x 302.4
     - 18,289
     - 65.7%
     - 64%

Both lie within the 2 points that the specification allows, but only on the
estimates. Scan adds about a quarter to each flop (SDFHx1 0.3645 um2 against
DFFHQNx1 0.2916 um2), and placement repair adds buffers, so the final widths
must come from the synthesized areas times the growth that the first real
placement shows. Heights stay fixed (17 and 35 grid steps), so only the widths
move, in steps of 0.432 um (about 63 um2 of slice core per step).

Die
---

Heights, south to north: channel 8.64, south slices 146.88, channel 8.64,
north slices 146.88, channel 2.70, which gives 313.74 um. The split (302.4 um)
sits at y = 8.64 and leaves 2.70 um to the north edge. At 1.4:1 the die is
439.236 um wide (8,134 sites).

Widths, west to east:

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - x origin (um)
   * - Channel
     - 7.344
     - 0
   * - ``u_split``
     - 61.776
     - 7.344
   * - Channel
     - 7.776
     -
   * - ``u_slice0``, ``u_slice2``
     - 165.888
     - 76.896
   * - Channel
     - 7.776
     -
   * - ``u_slice1``, ``u_slice3``
     - 165.888
     - 250.56
   * - Channel
     - 7.776
     -
   * - Top's own strip
     - 15.012
     - 424.224

Every channel is at most 8.64 um, inside the 10 um limit. The strip on the
east edge holds the top's own logic and is not counted as a channel.

Slice macros
------------

A lane's column (block cache 33.6 um over tile tails 42.0 um) is 75.6 um, more
than half of 146.88 um, so north columns (lanes 0 to 3) and south columns
(lanes 4 to 7) alternate in x: column k (north 0, south 4, north 1, ...) stands
at x = 21.6 + 17.928 k um. All are R0 with their pins to the west, where the
lane's logic is placed. The north columns span y 70.5 to 146.2 um and the south
columns 0.6 to 76.3 um, so they overlap in y by 5.8 um at different x.
