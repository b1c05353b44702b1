First placement of every level
==============================

These runs bring the flow up from floorplan to placement with repair at all
three levels. The top is the synthesized top level. The partitions' netlists
were still empty shells, so each partition ran on a development netlist kept
in its build folder and never committed: the final ports and the real SRAM
wrappers with their instance names, and simple lane and loop logic, about
41,000 cells for the slice and 9,500 for the split. The partition figures
therefore test the flow, not the design. The top's figures rest on timing
views of those partitions, and every slack is from ideal clocks before the
clock tree, with the kit's typical-only SRAM views derated by 10% (estimates).

Results
-------

Setup at the slow corner (SS, 0.63 V, 100 C) with the level's functional SDC,
5% derates, scan flops and clock gates in; hold is before the tree and not yet
repaired.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Cells (taps)
     - Cell area (um2)
     - Utilization
     - SLVT
     - Longest chain
   * - ``hnb_split`` (run 2)
     - +0.057
     - 0
     - 11,084 (3,679)
     - 1,814
     - 40.1%
     - 4.2%
     - 306 of 8 chains
   * - ``hnb_slice`` (run 3)
     - +0.033
     - 0
     - 44,401 (6,668)
     - 7,130
     - 50.7%
     - 17.9%
     - 719 of 12 chains
   * - ``hanover_bin`` (run 4)
     - +0.066
     - 0
     - 24,499 (9,459)
     - 5,045
     - (blocks)
     - 2.5%
     - 1,324 of 8 chains

Worst paths at the top start at the scan inputs, which the functional SDC
holds to 0.48 ns:

::

   0.0659 scan_in[5] -> g_slice_port[0].u_flush_queue.g_entry[3].u_entry.q[229]$_DFF_P_/SI
   0.0705 scan_in[52] -> u_slice3/scan_in[0]
   0.0759 scan_in[4] -> g_slice_port[0].u_flush_queue.g_entry[3].u_entry.q[163]$_DFF_P_/SI

The top's 9,354 scan flops fill its eight chains to 1,324 on the seven core
chains and 88 on chain 7, which holds the ``lite_clk`` flops alone. The scan
swap found 61 clock gates, three of whose SE pins were not on ``scan_en``; the
swap moved them there.

Checks
------

``make check-floorplan`` and ``make check-scan`` pass on all three levels.
``make check-place`` fails the partitions' utilization (40.1% and 50.7%
against 64% and 60%), which is expected of the development netlists and
says nothing yet about the outlines. The SLVT share is 15.4% over all levels
(slices counted four times). ``make check-cases`` shows each check failing on
its bad input in ``tests/cases``.

Not yet done
------------

- The partitions on their real netlists, and the outline widths from their
  synthesized areas (see the floorplan sizes record).
- Hold repair, the clock tree, routing, and the judgement of the reserved M6
  tracks over the east slices at the first top-level global route.
- Static IR drop of the one-track M6 straps.
