Placement of the real netlists
==============================

These runs take every level from its synthesized netlist to placement with
repair, with scan flops, clock gates and the 5% derates in. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks and placement
parasitics, from the level's functional SDC. The SRAM macros have
typical-only views, derated by 10%, so every slack that crosses a macro pin
is an estimate. Hold is before the clock tree and not repaired. The chain
lists of runs 5 to 8 were overwritten by the later runs, so their chain
lengths are not given.

Runs 5 and 6 placed the first real partition netlists in the outlines that
had been drawn from the plan's estimates. Their cell areas set the new
outlines (see the floorplan sizes record), and runs 7 and 8 placed the same
netlists in them. Runs 9 to 11 are on the netlists synthesized from the RTL
at the commit that fits the split in 12,400 flops, with the top's
partition views taken from runs 9 and 10.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Outline
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Utilization
     - SLVT
     - Longest chain
   * - 5
     - ``hnb_split``
     - old
     - +0.049
     - 0
     - 69,964
     - 87.1%
     - 18.7%
     - not kept
   * - 6
     - ``hnb_slice``
     - old
     - +0.068
     - 0
     - 52,975
     - 63.4%
     - 2.6%
     - not kept
   * - 7
     - ``hnb_split``
     - new
     - +0.051
     - 0
     - 70,103
     - 61.9%
     - 19.6%
     - not kept
   * - 8
     - ``hnb_slice``
     - new
     - +0.065
     - 0
     - 52,837
     - 58.3%
     - 2.0%
     - not kept
   * - 9
     - ``hnb_split``
     - new
     - +0.056
     - 0
     - 68,315
     - 60.9%
     - 18.7%
     - 1,550 of 8
   * - 10
     - ``hnb_slice``
     - new
     - +0.106
     - 0
     - 53,160
     - 58.7%
     - 1.4%
     - 1,430 of 12
   * - 11
     - ``hanover_bin``
     - new
     - +0.089
     - 0
     - 24,669
     - (blocks)
     - 2.6%
     - 1,324 of 8

Over all levels, with the slice counted four times, SLVT is on 5.4% of
305,624 cells (run 9 to 11). Synthesis reported worst slacks of -118 ps in
both partitions, by its own wire estimate and before any repair. Placement
repair closed them without touching the RTL, at a cost of 4.3% (split) and
3.6% (slice) in cell area in runs 5 and 6.

Worst paths
-----------

Every level has positive slack, so no path is handed back to the RTL. The
worst ones, from ``6_place.rpt`` and a full path report of the placed
database:

::

   hnb_split (run 9)
   0.0561 u_loop.derive_ends[199]$_DFF_P_/QN -> u_loop.reduce_low[243]$_DFF_P_/D  (u_loop -> u_loop)
   0.0563 u_loop.derive_points[866]$_DFF_P_/QN -> u_loop.reduce_low[205]$_DFF_P_/D  (u_loop -> u_loop)
   hnb_slice (run 10)
   0.1062 g_lane[0].u_lane.state[1]$_DFFE_PP_/QN -> u_grant.count[3]$_DFF_P_/D  (g_lane[0].u_lane -> u_grant)
   0.1120 g_lane[0].u_lane.queue_read$_DFFE_PP_/QN -> g_lane[0].u_lane.queue_count[1]$_DFF_P_/D
   hanover_bin (run 11)
   0.0889 u_regs.u_pool_base.q[3]$_DFF_P_/QN -> u_alloc.u_pointer.q[0]$_DFF_P_/D  (u_regs.u_pool_base -> u_alloc.u_pointer)
   0.1008 u_slice3/scan_out[1] -> scan_out[53]

- In the split the tightest paths stay inside the split loop
  (``hnb_split_loop``), from the derive stage's registers to the reduce
  stage's octagon bounds: 24 cells and 835 ps of the 922 ps that remain after
  uncertainty, with a run of two majority cells and six AO22x cells that is
  the comparator chain of the reduction. It is the path to watch when the
  clock tree adds skew.
- In the slice the worst path runs from a lane's state register
  (``hnb_lane``) to the grant counter (``hnb_slice_grant``) across the
  slice, which the west-edge pins pull the grant logic toward.
- At the top the worst path is the allocator's bump pointer loading
  ``POOL_BASE`` from the register file.

In run 5 the split's worst paths ended on the pool macros' write data
(``u_loop.decide_rows`` to ``u_pool0`` ``wd_in``). At 87% utilization the
loop's cells crowded the west of the macros. In the new outline (run 7) that
path kept 0.051 ns and fell behind loop-internal paths by run 9.

Checks
------

``make check-flow`` passes on runs 9 to 11 with one pending miss: the split's
placed utilization of 60.91% lies 3.09 points under the routed target of
64%. The outline leaves 5% of the placed cell area for the clock tree and
hold repair, which would give about 62.9%. The row stands in the pending list
until the routed figure is measured. ``make check-cases`` shows every check
failing on its bad input, including the pending-list case.

``make equiv-ci`` proves the placed netlist of every level (``6_place.v``,
scan chains stitched, ``scan_en`` held at 0) equal to the RTL: exit 0 on all
three.

Not yet done
------------

- The clock tree, hold repair, routing and the routed utilization.
- Static IR drop, and the top's use of the reserved M6 tracks.
- The slack above rests on ideal clocks. The split's loop paths have about
  56 ps of margin to absorb the tree's skew.
