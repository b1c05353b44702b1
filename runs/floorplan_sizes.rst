Floorplan sizes
===============

The partition outlines and the die are set in ``flow/sizes.tcl``. This record
derives them from the cell areas of the real netlists, so that the numbers
can be carried into the plan. The first outlines (165.888 x 146.88 um for the
slice, 61.776 x 302.4 um for the split) rested on the plan's cell estimates.
Synthesis then gave the split about 40% more cell area than the plan, and
both partitions grow by a further 15 to 19% through scan and repair before
they are placed.

Grids
-----

- Heights and y origins of partitions are multiples of 8.64 um, the least
  common multiple of the row height (0.27 um) and three M6 pitches
  (3 x 0.064 um). Rows and the reserved M6 tracks then line up in every copy.
- Widths and x origins are multiples of 0.432 um, the least common multiple of
  the site width (0.054 um) and the M5 pitch (0.048 um).
- Rows are kept 0.54 um (two rows) inside each outline, so the core is the
  outline less 1.08 um in each direction.

Utilization counts standard cells and taps plus macros over the core, without
fill or decap, and is judged on the routed partition.

Cell area from synthesis to placement
-------------------------------------

We placed the real netlists once in the old outlines (runs 5 and 6) and split
the growth into its parts. Scan adds 0.0729 um2 to each flop (SDFHx1 against
DFFHQNx1), taps are 0.02916 um2 each, and the rest is placement repair.

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - Split (run 5)
     - Slice (run 6)
   * - Standard cells in synthesis
     - 8,959.8
     - 8,390.1
   * - Scan flops
     - 928.2 (12,732 flops)
     - 1,241.4 (17,029 flops)
   * - Taps
     - 107.3 (3,679)
     - 194.4 (6,668)
   * - Placement repair
     - 426.6 (4.3%)
     - 349.6 (3.6%)
   * - Placed standard cells and taps
     - 10,421.8
     - 10,175.6
   * - Growth over synthesis, taps aside
     - 15.1%
     - 19.0%

The slice grows more than the split, because a third of its cells are flops
and scan alone adds 14.8% to its area.

Partition cores
---------------

The clock tree, hold repair and the repair after the tree are still to come.
We allow 5% of the placed standard-cell area for them, which puts the placed
utilization about two points below the target. The routed figure then lands
within the specification's two points for any growth from nothing to 10%.

  core = (1.05 x placed cells + macros) / target

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells (um2)
     - Macros (um2)
     - Target
     - Core needed (um2)
     - Height (um)
     - Width (um)
     - Core (um2)
     - Placed, expected
   * - Slice
     - 10,175.6
     - 5,056.1
     - 60%
     - 26,234
     - 155.52 (18 steps)
     - 171.072
     - 26,253.6
     - 58.0%
   * - Split
     - 10,421.8
     - 5,511.0
     - 64%
     - 25,709
     - 319.68 (37 steps)
     - 82.08
     - 25,806.6
     - 61.7%

The heights follow from the die. With the old slice height of 146.88 um the
slice would be 179.7 um wide, and the die that holds two of them beside the
split would need 349 um of height at 1.4:1, which two slice rows and three
channels of at most 10 um cannot fill. One more grid step (155.52 um) gives a
slice of 171.072 um, and the split then spans both slice rows and the channel
between them (2 x 155.52 + 8.64 = 319.68 um).

Die
---

Heights, south to north: channel 8.64, south slices 155.52, channel 8.64,
north slices 155.52, channel 7.29, which gives 335.61 um (1,243 rows). The
split (319.68 um) sits at y = 8.64 and ends level with the north slices.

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
     - 82.08
     - 7.344
   * - Channel
     - 7.776
     -
   * - ``u_slice0``, ``u_slice2``
     - 171.072
     - 97.2
   * - Channel
     - 7.776
     -
   * - ``u_slice1``, ``u_slice3``
     - 171.072
     - 276.048
   * - Channel
     - 7.776
     -
   * - Top's own strip
     - 15.012
     - 454.896

The die is 469.908 x 335.61 um, 1.4002:1 (8,702 sites wide). The y origins of
the slices are 8.64 and 172.8 um (1 and 20 grid steps). Every channel is at
most 8.64 um, inside the 10 um limit. The strip on the east edge holds the
top's own logic and is not counted as a channel.

Slice macros
------------

A lane's column (block cache 33.6 um over tile tails 42.0 um) is 75.6 um.
North columns (lanes 0 to 3) and south columns (lanes 4 to 7) alternate in x:
column k (north 0, south 4, north 1, ...) stands at x = 21.6 + 18.576 k um, so
the last column ends 11.1 um inside the east edge, where the flush logic sits.
All are R0 with their pins to the west, where the lane's logic is placed. In
the taller slice the north columns span y 79.1 to 154.8 um and the south
columns 0.5 to 76.3 um, so they no longer overlap in y. We keep them staggered
all the same, because each lane's logic then has a full column pitch west of
its pins in both halves.

Outcome
-------

The latest netlists placed in these outlines at 60.8% (split, run 12) and
59.5% (slice, run 13). With 5% growth to routing that gives 62.8% and 61.5%.
The routed figures are not measured yet, since the flow stops at placement.
The split has shed 338 flops and the slice gained 688 since runs 5 and 6,
and both still fit, so we keep the outlines until routing shows the real
growth. The split now sits at the low side of its band: its routed figure
reaches 62% only if the clock tree and hold repair add at least 3.0% to its
cell area. Each 0.432 um step of the split's width moves its utilization by
about 0.3 points, so a narrower split is the first correction once its
routed figure is known.
