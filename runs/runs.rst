Runs
====

Slack is setup at the slow corner in ns; hold is before the clock tree and
unrepaired. Overflow is the global placer's final density overflow. Area is
standard-cell area in um2 with taps and without macros, and cells exclude
taps. Runs 2 and 3 are on development netlists of the partitions (see the
first placement record). From run 5 on, every level runs on its synthesized
netlist, and runs 7 on use the outlines of the floorplan sizes record.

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
   * - 5
     - ``hnb_split``
     - placement, old outline
     - +0.049
     - 0
     - -0.010
     - 0.100
     - 10,422
     - 69,964
     - real netlists
   * - 6
     - ``hnb_slice``
     - placement, old outline
     - +0.068
     - 0
     - -0.010
     - 0.099
     - 10,176
     - 52,975
     - real netlists
   * - 7
     - ``hnb_split``
     - placement
     - +0.051
     - 0
     - -0.010
     - 0.099
     - 10,465
     - 70,103
     - floorplan sizes
   * - 8
     - ``hnb_slice``
     - placement
     - +0.065
     - 0
     - -0.010
     - 0.099
     - 10,260
     - 52,837
     - floorplan sizes
   * - 9
     - ``hnb_split``
     - placement
     - +0.056
     - 0
     - -0.010
     - 0.099
     - 10,208
     - 68,315
     - real netlists
   * - 10
     - ``hnb_slice``
     - placement
     - +0.106
     - 0
     - -0.010
     - 0.099
     - 10,346
     - 53,160
     - real netlists
   * - 11
     - ``hanover_bin``
     - placement
     - +0.089
     - 0
     - -0.008
     - 0.100
     - 5,085
     - 24,669
     - real netlists
   * - 12
     - ``hnb_split``
     - placement
     - +0.055
     - 0
     - -0.010
     - 0.099
     - 10,178
     - 67,218
     - real netlists
   * - 13
     - ``hnb_slice``
     - placement
     - +0.053
     - 0
     - -0.011
     - 0.099
     - 10,569
     - 54,409
     - real netlists
   * - 14
     - ``hanover_bin``
     - placement
     - +0.060
     - 0
     - -0.008
     - 0.100
     - 5,095
     - 24,879
     - real netlists
   * - 15
     - ``hanover_bin``
     - placement
     - +0.099
     - 0
     - -0.008
     - 0.100
     - 5,115
     - 24,817
     - real netlists
   * - 16
     - ``hnb_split``
     - placement
     - +0.053
     - 0
     - -0.010
     - 0.100
     - 10,343
     - 69,399
     - CI dry run
   * - 17
     - ``hnb_slice``
     - placement
     - +0.089
     - 0
     - -0.011
     - 0.099
     - 10,478
     - 55,064
     - CI dry run
   * - 18
     - ``hanover_bin``
     - placement
     - +0.047
     - 0
     - -0.008
     - 0.100
     - 5,123
     - 24,967
     - CI dry run
   * - 19
     - ``hnb_split``
     - placement
     - +0.053
     - 0
     - -0.010
     - 0.100
     - 10,256
     - 68,722
     - CI dry run
   * - 20
     - ``hnb_slice``
     - placement
     - +0.089
     - 0
     - -0.011
     - 0.099
     - 10,478
     - 55,064
     - CI dry run
   * - 21
     - ``hanover_bin``
     - placement
     - -0.132
     - -0.738
     - -0.008
     - 0.099
     - 5,107
     - 24,741
     - CI dry run
   * - 22
     - ``hanover_bin``
     - placement
     - +0.066
     - 0
     - -0.009
     - 0.099
     - 5,145
     - 25,199
     - address stage
   * - 23
     - ``hnb_split``
     - GDS
     - +0.015
     - 0
     - +0.007
     - 2 edges
     - 11,041
     - 78,654
     - first routing
   * - 24
     - ``hnb_slice``
     - GDS
     - +0.013
     - 0
     - +0.005
     - 17 edges
     - 11,171
     - 61,846
     - first routing
   * - 25
     - ``hanover_bin``
     - GDS
     - -0.073
     -
     - met
     - 4 edges
     -
     - 42,487
     - first routing
   * - 26
     - ``hanover_bin``
     - detailed route (stopped)
     - -0.249
     - -4.767
     - -0.013
     - 10 edges
     - 6,510
     - 42,309
     - first sign-off
   * - 27
     - ``hanover_bin``
     - GDS
     - -0.068
     - -0.318
     - +0.009
     - 6 edges
     - 6,392
     - 41,143
     - first sign-off
   * - 28
     - ``hnb_split``
     - GDS
     - +0.015
     - 0
     - +0.007
     - 2 edges
     - 11,041
     - 78,654
     - first sign-off
   * - 29
     - ``hnb_slice``
     - GDS
     - +0.043
     - 0
     - +0.005
     - 13 edges
     - 11,286
     - 63,589
     - first sign-off
   * - 30
     - ``hanover_bin``
     - GDS
     - -0.040
     - -0.267
     - +0.008
     - 77 edges
     - 6,381
     - 41,298
     - first sign-off
   * - 31
     - ``hnb_slice``
     - GDS
     - +0.004
     - 0
     - +0.007
     - not noted
     - 11,336
     - 63,769
     - closing the first pass
   * - 31
     - ``hanover_bin``
     - GDS
     - +0.007
     - 0
     - +0.005
     - not noted
     - 7,688
     - 47,475
     - closing the first pass
   * - 32
     - ``hnb_slice``
     - GDS
     - +0.003
     - 0
     - +0.005
     - not noted
     - 11,344
     - not noted
     - closing the first pass
   * - 32
     - ``hanover_bin``
     - global route (stopped)
     -
     -
     -
     -
     -
     -
     - closing the first pass
   * - 33
     - ``hnb_split``
     - GDS
     - +0.012
     - 0
     - +0.006
     - 0 edges
     - 11,109
     - 79,223
     - closing the first pass
   * - 33
     - ``hnb_slice``
     - GDS
     - +0.004
     - 0
     - +0.005
     - 0 edges
     - 11,378
     - 64,020
     - closing the first pass
   * - 33
     - ``hanover_bin``
     - GDS (chains over 1,600)
     - +0.001
     - 0
     - +0.006
     - not noted
     - 7,608
     - 45,523
     - closing the first pass
   * - 34
     - ``hanover_bin``
     - GDS
     - +0.002
     - 0
     - +0.007
     - 2 edges
     - 7,130
     - 43,098
     - closing the first pass
   * - 35
     - ``hanover_bin``
     - GDS
     - +0.008
     - 0
     - +0.005
     - 1 edge
     - 7,343
     - 44,088
     - closing the first pass
   * - 36
     - ``hnb_split``
     - GDS
     - +0.012
     - 0
     - +0.006
     - 4 edges
     - 11,109
     - 79,223
     - closure
   * - 36
     - ``hnb_slice``
     - GDS
     - +0.019
     - 0
     - +0.006
     - 1 edge
     - 11,358
     - 63,940
     - closure
   * - 36
     - ``hanover_bin``
     - GDS
     - +0.002
     - 0
     - +0.005
     - 2 edges
     - 7,268
     - 44,960
     - closure
   * - 37
     - ``hanover_bin``
     - GDS
     - +0.003
     - 0
     - +0.005
     - 2 edges
     - 6,819
     - 38,679
     - hold padding out
   * - 38
     - ``hanover_bin``
     - GDS
     - +0.003
     - 0
     - +0.004
     - 2 edges
     - 6,833
     - 38,828
     - padding out, crossings kept
   * - 39
     - ``hanover_bin``
     - GDS
     - +0.003
     - 0
     - +0.004
     - 2 edges
     - 6,833
     - 38,828
     - port margin
   * - 40
     - ``hnb_split``
     - GDS
     - -0.046
     - -
     - +0.007
     - -
     - -
     - -
     - port mends
   * - 40
     - ``hnb_slice``
     - GDS
     - -0.073
     - -29.09
     - +0.004
     - -
     - 11,365
     - 63,948
     - port mends
   * - 41
     - ``hnb_split``
     - GDS
     - +0.009
     - 0
     - +0.007
     - 5 edges
     - 11,091
     - 79,115
     - port mends
   * - 41
     - ``hnb_slice``
     - GDS
     - +0.009
     - 0
     - +0.006
     - 5 edges
     - 11,314
     - 63,466
     - port mends
   * - 41
     - ``hanover_bin``
     - GDS
     - +0.003
     - 0
     - +0.008
     - 1 edge
     - 6,772
     - 38,324
     - port mends

Runs 16 to 18 are the CI steps run by hand in a fresh clone of commit
2ec3234 (the lane fix and the split's output bypass in), with every step
passing: placed utilization 61.4% (split) and 59.2% (slice), SLVT 23.0%,
1.8% and 3.5%, and the split at 12,400 scan flops. Runs 19 to 21 are the same
steps on commit 8e92be5, after the split's credit and segment changes: the
split placed at 61.1% with 18.8% SLVT, and the top missed setup by 0.132 ns
on 13 endpoints, all from slice 2's flush queue pointer through the AXI4 burst
arbiter to the address output register, about 180 um across slice 3. The
top's netlist is the same as in run 18 (+0.047 ns), so only the partitions'
timing views and the placement that follows from them moved it. Run 22 places
the top with a register stage between the AXI4 burst arbiter and the
address channel's skid (``rtl/hnb_top_axi_master.sv``), with the same
partition views: +0.066 ns on 9,405 scan flops (31 more), and the worst path
is now a scan input feeding slice 2. The bench passes as before, with the
deep run's known miss; the workload figure moved from 3,966 to 3,936 entries
per 1,000 cycles and lowlocal from 1,219 to 1,255. Placement pictures:
``hnb_split_place.png``, ``hnb_slice_place.png`` and
``hanover_bin_place.png``, drawn by the open tool from each level's placed
DEF (runs 12, 13 and 15) by ``flow/picture.tcl``. The top's picture lays a
placement density map over its channels and strip, in which the partitions
show as full blocks.

From run 23 on, a row gives the routed figures from the final stage's report
(extracted wires, every scene): slack at the slow corner, hold at the fast
corner after repair, and, under overflow, the gcell edges that the global
route's last iteration left short after its repair, which detailed routing
then cleared wherever it ran to the end. Run 25's hold slack, TNS and area were not noted.
Runs 23 and 24 were built again at commit f474563 with the same figures to the
last digit. Run 26 is the top at that commit, stopped in detailed routing, and
run 27 the top with its lite_clk tree balanced against core_clk (first sign-off
record). Runs 28 to 30 are the CI steps run by hand in a fresh clone of the
commit that froze the RTL, with the lanes' early install and the shorter flush
loop in.

Runs 31 to 35 close the first pass (``runs/closing_runs.rst``). Run 31 gives
the slice's scan inputs a quarter of the period and the top 6 flush entries a
slice, run 32 the lane's early eviction, run 33 the flow's scan enable mode and
output buffers at every level, run 34 the top's one strobe bit an entry, and run 35 the top's buffers on
outputs that a partition drives (built in a build folder of its own while the
top's whole run read run 34).
Overflow and cell counts of runs 31 and 32 were not noted before the next run
replaced their reports.

Run 36 lays every level out again in the outline that the routed area gives
(slices 174.528 um wide, die 476.82 x 338.31 um) with the ECO stage after
detailed routing, which found nothing to mend at any level
(``runs/closure.rst``). The split's layout is the same as in run 33 to the
last cell.

Run 36 was built again on a new machine (the partitions at commit 0fc4886,
the top at d39e607, both with run 36's stages), with the same
slack, area and cell figures at every level (top 44,960 cells, setup
+0.0021 ns, hold +0.0052 ns), and both partitions' release runs ran on it. Run 37 is the
top only: its ECO stage takes out the hold buffers that the routed top no
longer needs (``runs/closure.rst``, The top's cells). Its whole run failed on
hold at the fast corner (-5.7 ps on 8 paths from ``lite_clk`` to ``core_clk``),
so run 38 keeps the hold buffers of the paths between the two clocks. The
partitions of runs 37 and 38 are run 36's.

Run 39 is the top of commit a91dbc6, built from an empty build folder on a new
machine with the partitions of run 36 (the same stages, built again). Its ECO
stage also repairs the output paths that keep under 25 ps of setup slack to
that margin, so that flat timing, which counts the output budgets from a mean
clock arrival about 21 ps earlier, meets them too (``runs/closure.rst``, Flat
timing at the output ports). It routed one net again and changed no cell;
the figures of its row equal run 38's to the digits shown.

The hand-off views of run 35, each loaded once by the open tools, are
recorded in ``runs/handoff_views.rst``.

The clock insertion delay and skew of every level, the top's use of the M6
tracks kept over the slices and the top's cells by origin were measured on the
layouts of run 35 (``runs/clocks_tracks_cells.rst``).

Run 40 lays the partitions out with the port mends and with ``scan_en`` timed
at speed in the functional mode, which failed setup at the clock gates' test
enables (``runs/port_mends.rst``). Run 41 lays every level out again from
synthesis with the port mends, ``mbist_mode`` timed in the functional mode and
``scan_en`` in the shift mode, and the top's ECO also repairs the input paths
short of 25 ps of hold. Its sign-off runs are recorded in the same record.
