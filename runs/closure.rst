Closure on the final outline
============================

The RTL was frozen at runs 28 to 30. This record covers run 36, which lays
every level out again in the outline that the locked limits give, the
``make signoff`` run on it, the top's runs 37 to 39, and the ``make signoff``
run on run 39. Each section gives the cause, the fix, report
lines and the figures before and after.

Outline
-------

The limits now bound each partition's die area and the top's die area and
aspect. The frozen slice (171.072 x 155.52 um, 26,605 um2) was 255 um2 under
its minimum and routed at 62.60% (run 33). The plan's floorplan section derives
the new outline. The slice rows stay on the 8.64 um grid and the north channel
takes the die to 338.31 um, 9.99 um above the slices, so 1.41:1 leaves
3.456 um of width for each slice. That width goes between the lane columns
(pitch 18.576 to 19.008 um).

``make check-floorplan`` on run 36::

  pass hnb_slice: outline 174.528 x 155.520 on grid
  pass hanover_bin: die 476.820 x 338.310, 1.409:1
  pass hanover_bin: widest channel 9.990 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Runs 33/34
     - Run 36
   * - Slice die area (um2)
     - 26,860 to 28,690
     - 26,605
     - 27,143
   * - Slice routed utilization
     - 58 to 62%
     - 62.60%
     - 61.28%
   * - Split die area (um2)
     - 25,610 to 27,240
     - 26,239
     - 26,239
   * - Split routed utilization
     - 62 to 66%
     - 64.40%
     - 64.40%
   * - Top die area (um2)
     - at most 164,000
     - 157,706
     - 161,313
   * - Top aspect
     - 1.39 to 1.41
     - 1.4002
     - 1.4094
   * - Slice setup / hold (ns)
     - 0 / 0
     - +0.004 / +0.005
     - +0.019 / +0.006
   * - Split setup / hold (ns)
     - 0 / 0
     - +0.012 / +0.006
     - +0.012 / +0.006
   * - Top setup / hold (ns)
     - 0 / 0
     - +0.002 / +0.007
     - +0.002 / +0.005
   * - Cells (split, slice, top)
     -
     - 79,223, 64,020, 43,098
     - 79,223, 63,940, 44,960

The split's inputs did not change, so its run 36 layout is the same as run 33
(its DEF and netlist compare equal byte for byte). The wider slice gained
0.015 ns of setup, and its worst ends are now scan inputs. The top was at
-0.053 ns after global route (39 ends, slice 0's flush queue credit from the
reset register and the flush beat register) and met after detailed routing
and repair.

Worst ends after routing
~~~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` reads each level's final database and SPEF over every
scene (slack in ns, each end once)::

  hnb_split setup  0.0116 slow  u_loop.derive_ends[217] -> u_loop.reduce_rows[500]
  hnb_split setup  0.0145 slow  u_loop.derive_points[936] -> u_loop.reduce_rows[718]
  hnb_split hold   0.0059 fast  u_loop.fill_net[424] -> u_loop.wait_net[424]
  hnb_split hold   0.0069 fast  u_commit.g_pool[25].path_q[0] -> u_commit.g_pool[9].path_q[2]/SI
  hnb_slice setup  0.0189 slow  scan_in[9] -> g_lane[7].u_lane.class_empty_q[15]/SI
  hnb_slice setup  0.0192 slow  scan_in[7] -> g_lane[6].u_lane.free_pick_q[7]/SI
  hnb_slice hold   0.0056 fast  scan_in[8] -> g_lane[7].u_lane.g_tag[1].tile_q[4]/SI
  hnb_slice hold   0.0063 fast  scan_in[10] -> g_lane[7].u_lane.class_beats_q[3]/SI
  hanover_bin setup 0.0021 slow u_axi.order_read[0] -> u_axi.u_w.u_skid.q[76]
  hanover_bin setup 0.0025 slow u_axi.order_read[0] -> u_axi.u_w.u_skid.q[204]
  hanover_bin hold 0.0052 fast  g_slice_port[1].u_flush_queue.g_entry[1] -> g_entry[3]/SI
  hanover_bin hold 0.0053 fast  g_slice_port[2].u_flush_port.u_beat -> u_flush_queue.g_entry[5]

The causes by level:

- Split: the loop's reduction of 4,096 derived points to row bounds, one split
  a cycle, which the plan puts on SLVT. This is the design's own critical loop.
- Slice: scan inputs, which the top feeds through unregistered and which get a
  quarter of the period.
- Top: the AXI4 master's write-order register fanning out to the 256-bit write
  data skid across the east strip.
- Hold at every level sits at the 5 ps that repair keeps in hand, on short
  register-to-register and scan paths.

The full lists are in ``build/LEVEL/worst_paths.rpt``.

ECO stage
---------

The flow had no stage after detailed routing. ``flow/eco.tcl`` (stage
``10_eco``) reads the routed database, extracts it and reads the SPEF back,
and counts what is left in every scene of every mode: setup and hold ends
under 0 and slew, capacitance and fanout misses. With nothing left it saves
the database unchanged and says so. Otherwise it removes the fill, repairs
only the kinds of miss that it found, moves only new and resized cells,
destroys the wires of their nets, routes them again incrementally, fills
again and reports every added and resized cell. The final stage reads its
output.

In run 36 every level reported::

  eco     changes      none

A trial on the slice of run 33, with the setup aim raised to 15 ps to make it
act, added 99 cells and resized 13, routed 216 nets again with no router
violation and took 3 min 15 s. Setup at the 8 ends under the aim did not move,
and hold stayed at +0.0054 ns.

The first version read the timer's view after extraction alone, and counted 346
hold misses where the final report had none. The router then says that the
timer sees no wires until the SPEF is written and read back, so the stage
now does that.

The make signoff run on run 36
------------------------------

``make signoff`` ran from a fresh clone of commit 42736d4, started at 06:51
UTC. Its build folder was a copy of the main checkout's, in which run 36 had
just been built from the same commit, so every stage's checksum matched and no
layout stage ran again: synthesis (68 s, the same netlists), the partitions'
views and GDS (56 s) and the top's (115 s). The whole runs of both partitions
then ran side by side on three cores each, and the top's after them on six.
Memory stayed under 31 GB with both partition runs and other short
runs together.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis, flow of the partitions and of the top
     - 68 s, 56 s, 115 s
     - pass (stages unchanged, GDS and views written again)
   * - ``hnb_split`` whole run, ``--record``
     - 3 h 7 min
     - SIGNOFF PASS, 28 checks passed
   * - ``hnb_slice`` whole run, ``--record``
     - 2 h 12 min
     - SIGNOFF PASS, 28 checks passed
   * - ``hanover_bin`` whole run, ``--record``
     - 2 h 12 min
     - SIGNOFF OPEN, 28 checks passed, ir open under its ``tool:`` row

The partitions' runs, on six cores together, took longer than the split's run
of run 33 alone (1 h 40 min). The split spent about 2 h of its run in its
single-threaded timing audits of the functional, BIST and shift modes, one
after the other (07:58 to 10:00).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Split
     - Slice
   * - Setup slack (ns)
     - +0.019
     - +0.021
   * - Hold slack (ns)
     - +0.006
     - +0.001
   * - IR drop, VDD and VSS (limit 1%)
     - 0.77%, 0.79%
     - 0.87%, 0.84%
   * - Power at the workload (mW, macros as estimated)
     - 63.7
     - 114.2
   * - Mutants, full and control draw
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20

The excerpts are in ``runs/signoff/hnb_split.txt`` and
``runs/signoff/hnb_slice.txt`` and the figures in ``runs/signoff.csv``.

The top's run then passed 28 checks, timing, LVS, DRC on the merged GDS,
levels (both partitions' runs PASS on the same GDS and RTL) and the outline
goals among them, with setup +0.011 ns and hold +0.006 ns and 528.7 mW in all.
Its mutant check caught 26 of 30 in the full draw and 17 of 20 in the
control draw. Only ir stayed open, under
the pending row that blames the command: with the partitions' power now
counted, it sets each partition's whole power on one node, and read 17.6% on
VDD and 14.8% on VSS at ``u_slice1`` against 2%. ``make check-ir-top`` on the
same layout and power spreads each partition's power over its V6 vias and
reads 0.86% on VDD and 0.86% on VSS, at the slices' pins:

.. list-table::
   :header-rows: 1

   * - Top IR drop (limit 2%)
     - VDD
     - VSS
   * - Sign-off command, partition power on one node each
     - 17.6%
     - 14.8%
   * - ``make check-ir-top``, power over each partition's V6 vias
     - 0.86%
     - 0.86%
   * - Each partition alone (limit 1%), split and slice
     - 0.77%, 0.87%
     - 0.79%, 0.84%

The own-check phase of ``make signoff`` passed scan shift, the reset check,
flat timing, ``check-ir-top``, the layout targets, the chip's BIST run and the
tables. Its clock report step failed at once, because that target landed
after commit 42736d4; it ran in the main checkout instead (below). The run's
summary is in ``runs/signoff/make_signoff.txt`` and took 5 h 32 min.

The project's own checks ran on the same layout in the main checkout while the
whole runs went on, every one passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Time
     - Result
   * - ``make check-scan-shift``
     - 37 s
     - all 64 chains shift
   * - ``make check-reset-x``
     - 14 s
     - no control output unknown after reset, at every level
   * - ``make check-chip-mbist``
     - 169 s
     - 70 macros pass in 2,577 cycles, each injected fault on its own bits
   * - ``make check-chain-table``, ``make check-macro-table``
     - 23 s
     - both committed pages match the layout
   * - ``make check-flow``
     - 5 min 21 s
     - floorplan, placement, scan, routing, SLVT, broadcast and gating targets
   * - ``make check-m6-tracks``
     - 21 s
     - no top M6 wire off a kept track
   * - ``make clock-report``
     - 28 min
     - figures below
   * - ``make top-cells``
     - 3 min
     - figures below
   * - ``make flat-timing``
     - 3 min 37 s
     - runs to its end; one port path 1.6 ps short (below)

Flat timing met hold in all 12 scenes (+0.0042 ns) and setup everywhere but
one end: ``scan_out[62]`` in the functional and BIST modes at the slow corner,
-0.0016 ns, from a flop of ``u_slice3`` through the slice's output buffer and
five buffers of the top. The top alone gives the same path +0.0194 ns. The
arrival is the same in both (1,080.7 ps). The difference is the port's budget,
which counts from the mean clock arrival at the port registers: 498.9 ps in
the top alone and 477.7 ps flat, where the slices' registers join the mean. The port meets its budget as the sign-off command defines it, and
the miss stands in the pending list as the project's own row.

The top's cells
---------------

``make top-cells`` on run 36 gives the routed top's 44,960 cells (6,967 um2
without taps and fill) by the step that made them:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
   * - Synthesis, unchanged, swapped in threshold or resized
     - 9,611
     - 921.0
   * - Scan flops (every flop, pipeline registers among them)
     - 11,169
     - 4,071.1
   * - Clock tree and balance buffers
     - 956
     - 199.9
   * - Port buffers
     - 782
     - 57.0
   * - Hold buffers
     - 8,443
     - 589.9
   * - Setup repair buffers and remapped gates
     - 5,159
     - 422.4
   * - Slew, load and wire length repair buffers
     - 8,830
     - 705.2
   * - Ties
     - 10
     - 0.4

The broadcast and flush pipeline holds 9,108 of the scan flops (T1 192, T2
768, flush beat registers 1,160, flush queues 6,988), and 985 cells are
feedthrough buffers. Synthesis made 20,860 cells, so repair and the tree add
more than the top's own logic.

The hold buffers were put in before routing (about a quarter at the clock tree
stage and the rest at global route, on run 35's logs) and are not explained by
clock arrival. The 2,925 between the slices' output pins and the top's
registers see the capture clock only 9.5 ps later than launch on average, yet
the routed top gives them a median hold slack of 120 ps at the fast corner,
and 3,999 of all 8,443 have over 100 ps. So most are padding that the routed
design no longer needs. Run 37 takes them out by ECO.

The cause is the clock estimate before routing. At global route the top's
tree is priced about 130 ps slower to its registers than the extracted tree
gives (on a flush beat register of slice port 2, capture at 488 ps before
routing against 355 ps after, at the fast corner), while a slice's launch
comes from its timing view and moves far less (422.9 ps against 373.7 ps). The
clock tree and global route stages therefore pad the slice-to-top paths for a
hold margin that the routed top does not need. In shift mode only 140 hold
buffers lie on any path.

From run 37 on, the top's ECO stage (``flow/eco_top.tcl``) walks, on
extracted wires, each chain of single-fanout hold buffers from
its head. A buffer goes when the delay of all buffers taken from its chain so
far stays at least 20 ps below the hold slack through the chain's tail, in
every scene. Chains that share a net with another hold buffer stay. The nets
of the removed buffers are routed again (incremental global route, detailed
route), the top is extracted, and the routed repair mends what misses remain.
We tried it first on a copy of run 36's routed top, rebuilt at commit d39e607,
and then put it into the flow at commit 9cfb45b (run 37), which gave the same
report:

::

  padding chains       8443 buffers in 3945 chains, 68 chains shared, 6357 buffers to remove
  padding kept         1 buffers kept by the resizer: hold13740
  padding setup_wns_ns 0.003305786
  padding hold_wns_ns  -0.032176757
  padding hold_ends    24
  eco     changes      added 75 resized 27 removed 6356
  after   setup_wns_ns 0.0032131340000000003
  after   hold_wns_ns  0.005106567

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
     - Run 38
   * - Top cells (without taps, fill and the partitions)
     - 44,960
     - 38,679
     - 38,828
   * - Hold buffers (``make top-cells``)
     - 8,443
     - 2,099
     - 2,311
   * - Setup slack, slow corner, every mode
     - +0.0021 ns
     - +0.0032 ns
     - +0.0032 ns
   * - Hold slack, fast corner, every mode
     - +0.0052 ns
     - +0.0051 ns
     - +0.0042 ns
   * - Sign-off hold slack at FF
     - +0.0060 ns
     - -0.0057 ns
     - +0.0010 ns
   * - Router violations
     - 0
     - 0
     - 0
   * - Flat timing, hold at the fast corner, every mode
     - +0.0042 ns
     - +0.0042 ns
     - +0.0041 ns
   * - Flat timing, setup at the slow corner
     - -0.0016 ns at ``scan_out[62]``
     - -0.0019 ns at ``scan_out[62]``
     - -0.0016 ns at ``scan_out[62]``

The 20 ps kept per scene was not enough for 24 ends once the driver took the
wire that a removed buffer had driven (worst -32 ps), and the repair added 75
buffers for them. The ECO takes under two minutes on eight threads. Hold
holds flat with the padding gone, and the one flat setup miss is the known
port path of the pending list.

Run 37's whole run then failed on hold at the fast corner, on 8 paths of the
register write data from ``u_lite`` (``lite_clk``) to ``u_regs``
(``core_clk``), whose hold buffers the ECO had taken out:

::

  FAIL  slack        51 of 54 items passed, 247 s
          fail hold/func/FF: -0.005747 ns (at least 0), u_lite.u_wdata.q[22]$_DFF_P_/QN to u_regs.wdata_q[22]$_DFF_P_/D; 8 of 24226 endpoints miss, by 0.02914 ns in all

The flow times the same path at +12.6 ps. Its extraction loads the last of
the 16 ``lite_clk`` balance buffers with 23.8 fF against 17.2 fF in the
sign-off run's, so the flow puts the launch 10.9 ps later (333.6 against
322.7 ps) and the capture 6.6 ps earlier (345.6 against 352.2 ps). We did not
find the cause of the difference in this session. Run 38 keeps every chain
with a hold path between ``core_clk`` and ``lite_clk`` (68 chains), takes out
6,132 buffers, needs no repair, and the sign-off slack check
(``--only slack``) then gives hold +0.0010 ns and setup +0.0103 ns. Its worst
hold path, +1.0 ps, runs inside ``core_clk`` in ``u_regs``. The figures
below for run 37 stand as measured; run 38 is the top of the release.

``make top-cells`` on run 38 counts 2,311 hold buffers (154.7 um2) against
8,443 (589.9 um2), and 38,828 cells in 6,532 um2 against 6,967. At the fast
corner their median hold slack is 31.0 ps, 490 have under 25 ps, and the 229
with over 100 ps are those of the chains between the two clocks. The other
classes moved by less than 100 cells each. On run 37 and again on run 38
``make check-flow``, ``make flat-timing`` (twelve scenes),
``make check-scan-shift``, ``make check-reset-x``, ``make check-chip-mbist``,
the chain and macro table checks, ``make top-cells`` and
``make check-m6-tracks`` all passed, and on run 38 also ``make equiv-ci``,
``make handoff`` (34 views loaded, 34 passed) and ``make clock-report``.

Flat timing at the output ports
-------------------------------

Until this run, ``make flat-timing`` failed only when it could not run, so its
one miss on runs 36 and 38 (``scan_out[62]``, -0.0016 ns) did not fail it. It
now fails when any of its twelve scenes has negative slack (commit f5093d6),
and it was seen to fail on a report line of -0.0016 ns and to pass on one of
+0.0100 ns.

The cause of the miss is the reference of the output budgets. The top's SDC
counts them from the mean clock arrival at the registers. At the top alone
those are the top's own registers (498.9 ps at the slow corner on run 36);
flat, the slices' registers join the mean and pull it to 477.7 ps, so every
``core_clk`` output has about 21 ps less flat than at the top. On run 38 the
top gave ``scan_out[62]`` +0.0194 ns and flat timing -0.0016 ns on the same
arrival (1,080.7 ps).

Run 39 is the top with a port margin step in its ECO (commit a91dbc6): the
output paths with under 25 ps of setup slack in some scene, with every other
cell and net set dont_touch, go to the router's own repair on extracted wires
with a setup aim of 25 ps, no hold repair, no repair of limits and no move of
late nets to other layers. On the layout of run 38 it found three outputs
under 25 ps (``scan_out[62]``, ``scan_out[53]`` and ``scan_out[58]``, 14
cells and 14 nets on their paths). Its two rounds of sizing and buffering were
undone for too little gain, and its last step routed one net of
``scan_out[62]``'s path again on a shorter way; no cell was added, resized or
removed. From ``build/hanover_bin/10_eco.rpt``:

::

  port    short        3 outputs under 25 ps in some scene, 14 cells and 14 nets on their paths: {scan_out[62]} {scan_out[53]} {scan_out[58]}
  port    changes      added 0 resized 0 removed 0
  port    after        2 outputs under 25 ps in some scene after the repair: {scan_out[53]} {scan_out[58]}

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 39
   * - ``scan_out[62]``, arrival at the slow corner, flat
     - 1,080.7 ps
     - 1,046.1 ps
   * - ``scan_out[62]``, flat slack at the slow corner
     - -0.0016 ns
     - +0.0328 ns
   * - ``scan_out[53]`` and ``scan_out[58]``, flat slack at the slow corner
     - not noted
     - +0.0035 and +0.0048 ns
   * - Flat timing, setup at the slow corner, every mode
     - -0.0016 ns (``scan_out[62]``)
     - +0.0032 ns (inside ``u_axi``)
   * - Flat timing, hold at the fast corner, every mode
     - +0.0041 ns
     - +0.0041 ns
   * - Top's final report, setup and hold
     - +0.0032 and +0.0042 ns
     - +0.0032 and +0.0043 ns
   * - Top's cells
     - 38,828
     - 38,828

The figures of run 39 come from the top built in our checkout on the
partitions and top stages of the ``make signoff`` clone below, with
``make flat-timing`` and a flat query of the three ports on four threads.
``scan_out[53]`` and ``scan_out[58]`` stay under the 25 ps aim at the top and
meet flat timing by under 5 ps; the repair found no change on their paths
that it could keep.

Clocks
------

``make clock-report`` on run 36 (28 minutes on two threads). The figures are
late rising-edge arrivals without derates, in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow mean
     - Slow skew
     - Fast mean
     - Fast skew
   * - All ``core_clk`` registers, flat (93,661)
     - 540.2
     - 88.1
     - 338.9
     - 52.5
   * - Top's ``core_clk`` registers (11,081)
     - 566.0
     - 80.6
     - 348.3
     - 51.3
   * - Split's registers, flat
     - 533.5
     - 29.3
     -
     -
   * - Slices' registers, flat (four copies)
     - 530.3 to 547.2
     - 39.8
     -
     -
   * - SRAM clock pins, flat (105)
     - 537.7
     - 35.8
     -
     -
   * - ``lite_clk`` registers (88)
     - 614.4
     - 5.2
     - 358.3
     - 5.9
   * - Top's port registers (333)
     - 571.2
     - 58.0
     - 354.6
     - 40.2
   * - Split's port registers, alone (899)
     - 292.0
     - 9.8
     - 173.2
     - 14.4
   * - Slice's port registers, alone (613)
     - 310.7
     - 19.9
     - 193.1
     - 13.7

The plan put the top's registers about 580 ps behind the clock port at the
slow corner, to meet the partitions' trees. They sit at 566 ps, 19 to 36 ps
after the slices' registers and 33 ps after the split's. The partitions'
clock pins are reached at 227 to 268 ps, and each partition's own tree adds
about 300 ps.

The same report on runs 37 and 38 passed and gives the same figures within
0.1 ps (run 38: top's registers 565.9 ps mean and 80.7 ps skew at the slow
corner, flat 540.2 and 88.2 ps): the hold ECO touches no clock net.

Kept M6 tracks
--------------

``make check-m6-tracks`` on run 36 counts the top's wires on the M6 tracks
that each slice keeps (every third track, 810 a slice):

.. list-table::
   :header-rows: 1

   * - Slice
     - Kept tracks used
     - Top M6 wires on them
     - Off the kept tracks
   * - ``u_slice0`` (west)
     - 459 (56.7%)
     - 1,487
     - 0
   * - ``u_slice1`` (east)
     - 728 (89.9%)
     - 4,329
     - 0
   * - ``u_slice2`` (west)
     - 418 (51.6%)
     - 1,296
     - 0
   * - ``u_slice3`` (east)
     - 755 (93.2%)
     - 4,065
     - 0

The plan expected about 620 of 765 tracks over the east slices, counted on the
first 146.88 um slice. The routed top uses more of the 810 that the 155.52 um
slice keeps, routes with no router violation, and leaves 82 and 55 tracks
spare. Review R15 is closed on these figures.

Mutant survivors
----------------

The whole runs on run 36 pass both mutant bars at both partitions: the slice
catches 28 of 30 in the full draw and 19 of 20 in the control draw, the split
28 of 30 and 17 of 20. The survivors that the earlier argument covered were
proved or tried (``runs/mutant_proofs.rst``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit and constraint
     - Result
   * - split 2
     - descriptor buffer into the slice input, largest x in [-32767, 32769]
     - proved by the equivalence check (22 s)
   * - split 3
     - pool pick, entries 0 to 47 not all taken
     - proved by the equivalence check (2 to 3 s)
   * - slice 24
     - lane 1 with a model of its tail macro, BIST off
     - undecided (equivalence check, 532 to 560 s; miter with 19 lemmas, 3,600 s)
   * - slice 28
     - lane 6, no constraint
     - proved on the miter by the model checker, with eight lemmas (50 s)
   * - slice 100
     - lane 6, resets of 16 cycles or more, frame starts only when idle or done
     - proved on the miter by the model checker (25 s)

Each constraint is checked on every cycle of every bench run by the proof
assumptions in the testbench, and each proof fails with its constraint taken
off. Survivor 28 was proved after the miter's lemmas were rebuilt from the
counterexamples of k-induction (commit bd8ef2a); a scratch copy that reads the
bit as 1, which changes the eviction, is told apart by bounded model checking
at frame 289. Survivor 24 got a miter of its own (commit 077ae64), in which
each copy keeps one tail word at an address that the model checker picks; it
ended undecided after 3,600 s, so slice survivor 24 stays open with no proof
and no test that catches it, and ``make prove-survivors`` still fails on it.
``make prove-survivors-case`` passes, since both of its output-changing
mutants are told apart (``runs/mutant_proofs.rst``).

Hand-off views
--------------

``make handoff`` on run 36, with the whole runs' sign-off SPEFs of the top,
loaded 37 views in fresh sessions of the open tools, 37 passed, in about
21 minutes (``runs/handoff_views.rst`` for the method).

The make signoff run on run 39
------------------------------

``make signoff`` ran from a fresh clone of commit a91dbc6 with an empty build
folder on a new machine, started at 22:51 UTC. It built every level from
synthesis to GDS, ran the whole runs of both partitions side by side on five
threads each and then the top's on eight, all with ``--record``, and then the
project's own checks. The partitions' stages are those of run 36 and gave the
same figures; the top is run 39.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis, flow of the partitions (side by side) and of the top
     - 47 s, 12 min 53 s, 23 min 5 s
     - pass
   * - ``hnb_split`` whole run, ``--record``
     - 1 h 49 min
     - SIGNOFF PASS, 28 checks passed
   * - ``hnb_slice`` whole run, ``--record``
     - 1 h 18 min
     - SIGNOFF PASS, 28 checks passed
   * - ``hanover_bin`` whole run, ``--record``
     - 1 h 59 min
     - SIGNOFF OPEN, 28 checks passed, ir open under its ``tool:`` row

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Split
     - Slice
     - Top
   * - Setup slack (ns)
     - +0.0195
     - +0.0212
     - +0.0103
   * - Hold slack (ns)
     - +0.0065
     - +0.0008
     - +0.0010
   * - IR drop, VDD and VSS
     - 0.77%, 0.79% (limit 1%)
     - 0.87%, 0.84% (limit 1%)
     - 17.63%, 14.78% (limit 2%, ``tool:`` row)
   * - Power at the workload (mW, macros as estimated)
     - 63.73
     - 114.16
     - 528.64
   * - Mutants, full and control draw
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 17 of 20

The split spent most of its run in its single-threaded timing audits of the
BIST and shift modes (00:16 to 01:17), which ran side by side here.

The top's IR check was tried again with the sign-off command's version 1.6d,
as the row that blames it asks. It still draws each partition's whole power at
one node in the partition's middle and reads the same 17.626% on VDD and
14.78% on VSS at ``u_slice1`` (366.768, 86.48), so the row stays, with
``make check-ir-top`` standing in (0.855% on VDD and 0.857% on VSS at the
slices' pins in the run's own-check phase). A run of the power and IR checks
alone on the top of run 39 in our checkout, with no partition run under
``build/signoff`` and so with the partitions' power left out, read 0.375% on
VDD and 0.289% on VSS at the top's own cells. In a later session the power and IR checks
were run once more (``--only power,ir -j 4``, 16 min) in the fresh clone of
a91dbc6, beside the partitions' whole runs of the make signoff run, with the
same version: power 528.64 mW with each partition's own figure counted, and
ir open again at 17.626% on VDD and 14.78% on VSS at ``u_slice1``.

The own-check phase then passed, in the run's summary: scan shift through all
64 chains (27 s), the four-state reset check (8 s), flat timing (160 s, setup
+0.0032 ns and hold +0.0041 ns in every scene), ``check-ir-top`` (29 s), the
layout targets of ``make check-flow`` (336 s), the BIST procedure on the
assembled chip (132 s) and the chain and macro tables (19 s). Its last step,
the clock report, started at 03:28 and had not ended when this record was
written; ``make clock-report`` on the same layout of run 39 in our checkout
passed (about 24 minutes on two threads) with the figures of the Clocks
section above (slow corner flat: ``core_clk`` mean 540.2 ps, skew 88.2 ps), so
the run's last lines, its verdict summary, are not in
``runs/signoff/make_signoff.txt``, which holds the summary as it stood.

The excerpts are in ``runs/signoff/hnb_split.txt``,
``runs/signoff/hnb_slice.txt`` and ``runs/signoff/hanover_bin.txt``, the
summary in ``runs/signoff/make_signoff.txt`` and the figures in
``runs/signoff.csv``.

Extraction in the flow and in sign-off
--------------------------------------

The top's hold margin at sign-off (+1.0 ps) is thin, and on run 37 the flow
and the sign-off run priced the ``lite_clk`` tree apart. We compared the
flow's final SPEF of run 39 with the SPEF that the sign-off run's parasitics
step wrote for the same routed top (the run of the power and IR checks
above), net by net over the 41,219 nets that both hold:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Flow (pF)
     - Sign-off (pF)
     - Median ratio a net
   * - Clock nets
     - 940
     - 7.65
     - 7.03
     - 1.104
   * - Other nets
     - 40,279
     - 179.90
     - 158.74
     - 1.088
   * - ``clknet_0_lite_clk``
     - 1
     - 0.0232
     - 0.0157
     - 1.48

The flow's extraction, the router's own, prices nets about 9% above the
sign-off run's with the same rules file, and the spread is wide: some clock
leaves of ``core_clk`` come out up to 4 fF lower in the flow, and some signal
nets twice as high. So the flow is pessimistic for setup on the whole, but a
clock net can move either way. The root net of ``lite_clk`` is one such net,
which fits the 18 ps by which the flow and the sign-off run disagreed on the
hold of the paths between ``lite_clk`` and ``core_clk`` on run 37; we did not
time those paths on the two SPEF files side by side, so the link is not shown. We did not change the flow's
extraction in this session; doing so moves every level's repair and needs
every level laid out and signed off again.
