Runs
====

Slack is setup at the slow corner in ns; hold is before the clock tree and
unrepaired. Overflow is the global placer's final density overflow. Area is
standard-cell area in um2 without macros; cells exclude taps. Runs 2 and 3 are
on development netlists of the partitions (see the first placement record).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area
     - Cells
     - Record
   * - 1
     - ``hnb_slice``
     - floorplan (power grid failed)
     -
     -
     -
     -
     -
     -
     - partition M6 straps
   * - 2
     - ``hnb_split``
     - placement
     - +0.057
     - 0
     - -0.010
     - 0.100
     - 1,814
     - 11,084
     - first placement
   * - 3
     - ``hnb_slice``
     - placement
     - +0.033
     - 0
     - -0.013
     - 0.099
     - 7,130
     - 44,401
     - first placement
   * - 4
     - ``hanover_bin``
     - placement
     - +0.066
     - 0
     - -0.008
     - 0.100
     - 5,045
     - 24,499
     - first placement

Placement pictures: ``hnb_split_place.png``, ``hnb_slice_place.png`` and
``hanover_bin_place.png``, drawn by the open tool from each level's placed
DEF (runs 2 to 4).
