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
partition views taken from runs 9 and 10. Runs 12 to 14 repeat them after
the slice's eviction and fill-count changes (17,717 flops) and the split's
new-patch priority landed. Run 15 reran the top alone after its AXI4
master's burst order queue was deepened to eight bursts (18,593 cells and
9,374 flops in synthesis). The partitions' netlists were unchanged, so their
stage checksums kept runs 12 and 13.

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
   * - 12
     - ``hnb_split``
     - new
     - +0.055
     - 0
     - 67,218
     - 60.8%
     - 20.1%
     - 1,550 of 8
   * - 13
     - ``hnb_slice``
     - new
     - +0.053
     - 0
     - 54,409
     - 59.5%
     - 1.1%
     - 1,477 of 12
   * - 14
     - ``hanover_bin``
     - new
     - +0.060
     - 0
     - 24,879
     - (blocks)
     - 3.7%
     - 1,324 of 8
   * - 15
     - ``hanover_bin``
     - new
     - +0.099
     - 0
     - 24,817
     - (blocks)
     - 2.3%
     - 1,327 of 8

Over all levels, with the slice counted four times, SLVT is on 5.31% of
309,671 cells (runs 12, 13 and 15). Synthesis reported worst slacks of -118 ps in
both partitions, by its own wire estimate and before any repair. Placement
repair closed them without touching the RTL, at a cost of 4.3% (split) and
3.6% (slice) in cell area in runs 5 and 6.

Worst paths
-----------

Every level has positive slack, so no path is handed back to the RTL. The
worst ones, from ``6_place.rpt`` and a full path report of the placed
database of run 9:

::

   hnb_split (run 9)
   0.0561 u_loop.derive_ends[199]$_DFF_P_/QN -> u_loop.reduce_low[243]$_DFF_P_/D  (u_loop -> u_loop)
   hnb_split (run 12)
   0.0549 u_loop.decide_rows[528]$_DFF_P_/QN -> u_pool1.g_64x256.u_mem/wd_in[246]  (u_loop -> u_pool1.g_64x256)
   0.0615 u_loop.entry_rows[384]$_DFF_P_/QN -> u_loop.derive_points[550]$_DFF_P_/D  (u_loop -> u_loop)
   hnb_slice (run 10)
   0.1062 g_lane[0].u_lane.state[1]$_DFFE_PP_/QN -> u_grant.count[3]$_DFF_P_/D  (g_lane[0].u_lane -> u_grant)
   hnb_slice (run 13)
   0.0528 g_lane[0].u_lane.a_valid$_SDFFE_PP0P_/QN -> g_lane[0].u_lane.tag_state[3][1]$_SDFFE_PP0P_/D  (g_lane[0].u_lane -> g_lane[0].u_lane)
   0.0617 g_lane[5].u_lane.a_match[13]$_DFF_P_/QN -> g_lane[5].u_lane.a_count[2]$_DFF_P_/D  (g_lane[5].u_lane -> g_lane[5].u_lane)
   hanover_bin (run 11)
   0.0889 u_regs.u_pool_base.q[3]$_DFF_P_/QN -> u_alloc.u_pointer.q[0]$_DFF_P_/D  (u_regs.u_pool_base -> u_alloc.u_pointer)
   hanover_bin (run 14)
   0.0603 g_slice_port[0].u_flush_queue.commit_ptr[1]$_DFF_P_/QN -> u_axi.u_aw.u_out.q[2]$_DFF_P_/D  (g_slice_port[0].u_flush_queue -> u_axi.u_aw.u_out)
   hanover_bin (run 15)
   0.0992 u_slice3/scan_out[2] -> scan_out[54]  ((level) -> (level))
   0.1007 scan_in[41] -> u_slice2/scan_in[1]  ((level) -> (level))

- In the split the tightest paths stay inside the split loop
  (``hnb_split_loop``). In run 9 it ran from the derive stage's registers to
  the reduce stage's octagon bounds: 24 cells and 835 ps of the 922 ps that
  remain after uncertainty, with two majority cells and six AO22x cells of
  the reduction's comparator chain. In run 12 the loop's decide stage to the
  write data of the pending-half pool leads, by 6 ps. Both have about 55 ps
  left for the clock tree's skew.
- In the slice the worst path of run 13 stays inside one lane
  (``hnb_lane``), from the append stage's valid to a tag's state, after the
  eviction change added a cycle of victim classing.
- At the top the worst path of run 14 runs from slice 0's flush queue
  (``hnb_top_flush_queue``, placed at x = 272.8 um in the channel east of
  ``u_slice0``) to the AXI4 address output register (``hnb_top_axi_master``,
  at x = 451.9 um beside the east strip), 200 um apart along the wire's two
  directions, across ``u_slice1``. The floorplan fixes both ends (slice 0's flush
  pins, the AXI4 pins on the die's east edge), so this wire stays. If the
  tree eats its 60 ps, the fix belongs in the RTL: a register stage between
  the west slices' flush queues and the arbiter. In run 15, with the AXI4
  master's new burst order queue, this path no longer leads, and the worst
  paths are the scan ports, which the functional SDC holds to 0.48 ns.

In run 5 the split's worst paths also ended on the pool macros' write data
(``u_loop.decide_rows`` to ``u_pool0`` ``wd_in``), at 87% utilization. In the
new outline (run 7) that path kept 0.051 ns.

Checks
------

``make check-flow`` passes on runs 12, 13 and 15 with one pending miss: the
split's placed utilization of 60.80% lies 3.2 points under the routed target
of 64%. The outline leaves 5% of the placed cell area for the clock tree and
hold repair, which would give about 62.8%. The row stands in the pending list
until the routed figure is measured. ``make check-cases`` shows every check
failing on its bad input, including the pending-list case.

``make equiv-ci`` proves the placed netlist of every level (``6_place.v``,
scan chains stitched, ``scan_en`` held at 0) equal to the RTL: exit 0 on all
three (runs 9 to 11, runs 12 to 14, and runs 12, 13 and 15).

``signoff run --early`` accepts the placed DEF of every level, one level at a
time: SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
exceptions passed, on ``hnb_split`` (runs 9 and 12, 78,501 timed endpoints),
``hnb_slice`` (run 13, 111,820) and ``hanover_bin`` (run 15, 63,181).

Not yet done
------------

- The clock tree, hold repair, routing and the routed utilization.
- Static IR drop, and the top's use of the reserved M6 tracks.
- The slack above rests on ideal clocks and placement parasitics.
