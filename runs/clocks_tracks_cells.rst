Clocks, kept M6 tracks and the top's cells
==========================================

This record gives three measurements on the routed layouts of run 35, copied
into a build folder of their own: the insertion delay and skew of both clocks
(``make clock-report``), the top's use of the M6 tracks kept over the slices
(``make check-m6-tracks``) and the top's cells by the step that made them
(``make top-cells``). Run 35 was laid out on the outline before the last
outline change, so its slices are 171.072 um wide and the east slices stand at
x = 276.048 um. The checks read the slices' places from the top's DEF and
their size from the slice's abstract, and print a note where the sizes file
now gives other origins.

Clock insertion delay and skew
------------------------------

Every figure is the rising-edge arrival at a register's clock pin in ps, the
late one, with the SDC's derates taken off, in the functional mode. The flat
session loads the three levels' routed netlists and parasitics as flat timing
does. Port registers are the flops that a data port reaches through logic or
that drive a data port; clock and scan ports are left out. Each level's list
comes from its own session and is placed in the flat design by copy.

::

  clock flat        slow core_clk top_registers  pins  11081 unclocked 0 min_ps   605.3 mean_ps   644.6 max_ps   689.1 skew_ps   83.8
  clock flat        slow core_clk u_slice0_registers pins  17545 unclocked 0 min_ps   568.9 mean_ps   587.4 max_ps   616.4 skew_ps   47.5
  summary slow core_clk min 568.9 mean 609.5 max 689.1 skew 120.2 ps, lite_clk min 623.3 mean 630.7 max 637.6 skew 14.3 ps
  summary fast core_clk min 362.9 mean 385.5 max 439.0 skew 76.1 ps, lite_clk min 363.5 mean 368.0 max 373.7 skew 10.2 ps

.. list-table:: Flat, all levels in one session (mean, min to max, skew, in ps)
   :header-rows: 1

   * - Pins
     - Count
     - Slow
     - Fast
   * - Top registers, ``core_clk``
     - 11,081
     - 644.6, 605.3 to 689.1, 83.8
     - 403.7, 373.4 to 439.0, 65.6
   * - Top registers, ``lite_clk``
     - 88
     - 630.7, 623.3 to 637.6, 14.3
     - 368.0, 363.5 to 373.7, 10.2
   * - Split registers
     - 12,400
     - 600.4, 589.2 to 618.6, 29.3
     - 377.4, 366.3 to 390.0, 23.7
   * - Slice 0 and 2 registers
     - 17,545 each
     - 587.4 and 591.2, skew 47.5
     - 373.6 and 374.5, skew 34.2
   * - Slice 1 and 3 registers
     - 17,545 each
     - 618.6 and 624.9, skew 47.5
     - 393.1 and 395.1, skew 34.2
   * - Every ``core_clk`` register
     - 93,661
     - 609.5, 568.9 to 689.1, 120.2
     - 385.5, 362.9 to 439.0, 76.1
   * - SRAM clock pins (70 macros)
     - 105
     - 603.9, 575.9 to 632.6, 56.7
     - 383.6, 369.6 to 400.2, 30.6

.. list-table:: Port registers, each level alone and flat (mean and skew, in ps)
   :header-rows: 1

   * - Level
     - Count
     - Alone, slow
     - Flat, slow
     - Alone, fast
     - Flat, fast
   * - Top, ``core_clk``
     - 333
     - 649.6, 14.1
     - 649.6, 14.1
     - 406.9, 11.2
     - 406.9, 11.2
   * - Top, ``lite_clk``
     - 88
     - 630.7, 14.3
     - 630.7, 14.3
     - 368.0, 10.2
     - 368.0, 10.2
   * - Split
     - 899
     - 292.0, 9.8
     - 596.6, 9.8
     - 173.2, 14.4
     - 375.0, 14.4
   * - Slice
     - 613
     - 347.5, 29.4
     - 590.5 to 628.1, 29.4
     - 211.4, 18.4
     - 375.9 to 397.4, 18.4

The top alone sees the partitions' clock pins through their timing views at
254.5 ps (slice 0), 258.3 (slice 2), 285.4 (slice 1), 292.1 (slice 3) and
335.1 ps (split) at the slow corner, and at 169.2 to 212.9 ps at the fast one.
Each partition's own skew is the same alone and flat, so the top's tree only
shifts a copy as a whole.

- The first sign-off record put the top's ``core_clk`` registers at 580.5 ps at
  the slow corner (run 27), behind the partitions' own trees. On run 35 they
  sit at 644.6 ps, 64 ps later, and 20 to 57 ps behind the slices' registers
  and 44 ps behind the split's. The top's port registers are 21 to 59 ps behind
  the slices' port registers.
- The lite registers are 13.9 ps ahead of the core registers at the slow
  corner and 35.7 ps ahead at the fast one. The clock tree stage balances the
  two means to within 12 ps on placed wires, with its own measure.
- The top's own skew is 83.8 ps at the slow corner against 14.1 ps at its port
  registers, where the tree stage asks for 20 ps. We have not broken the spread
  down by subtree.

Kept M6 tracks over the slices
------------------------------

A kept track is every third M6 track from the slice's origin, at the offset and
pitch of the sizes file. A track counts as used when a top signal wire on M6
lies on it within the slice's outline. Patches and vias on M6 must lie on a
kept track too, but do not make it used. We counted the same tracks and wires
once more through the database's wire shapes in the open tool, by hand, and
got the same figures.

::

  figure u_slice1 (east) at (276.048, 8.640), 171.072 x 155.520 um: kept tracks 810, used 721 (89.0%), top M6 wires on kept tracks 3962, patches on kept tracks 15, shapes off kept tracks 0, M6 vias off kept tracks 0
  checked hanover_bin m6_tracks: pass

.. list-table::
   :header-rows: 1

   * - Slice
     - Side
     - Kept tracks
     - Used
     - Top M6 wires on them
     - Off the kept tracks
   * - ``u_slice0``
     - west
     - 810
     - 447 (55.2%)
     - 1,675
     - 0
   * - ``u_slice1``
     - east
     - 810
     - 721 (89.0%)
     - 3,962
     - 0
   * - ``u_slice2``
     - west
     - 810
     - 428 (52.8%)
     - 1,597
     - 0
   * - ``u_slice3``
     - east
     - 810
     - 731 (90.2%)
     - 3,898
     - 0

The plan estimates about 620 of 765 kept tracks over an east slice. The slice
is 155.52 um tall, which gives 2,430 tracks and 810 kept ones. 765 is a third of
the 2,295 tracks of a 146.88 um slice. The east slices use 721 and 731 tracks,
about 100 more than the estimate, and leave 79 and 89 free. The top draws no
M6 supply wire over a slice, only its 1,712 supply vias a slice down to the
slice's own M6 straps.

The top's cells by origin
-------------------------

Cells of the synthesized netlist keep their names through the flow, so a cell
found there is from synthesis, and its master tells whether it was swapped to
a scan flop, to another threshold or to another size. Every other cell is
named by the step that inserted it (``clkbuf_``, ``lite_balance``,
``input_buffer`` and ``output_buffer``, ``hold``, ``rebuffer``, ``remap``,
``load_slew``, ``max_length`` and ``wire``, and ties named after the cell
they hold). A cell that fits none fails the breakdown.

.. list-table:: Routed top of run 35, taps and fill left out
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
   * - Synthesis, unchanged
     - 5,415
     - 437.41
   * - Synthesis, threshold swapped
     - 2,684
     - 321.26
   * - Synthesis, resized
     - 1,390
     - 172.83
   * - Scan flops (swapped from synthesis)
     - 11,169
     - 4,071.10
   * - Clock tree buffers
     - 926
     - 202.15
   * - Clock balance buffers on ``lite_clk``
     - 17
     - 1.74
   * - Port buffers
     - 782
     - 57.01
   * - Hold buffers
     - 8,509
     - 604.65
   * - Setup repair buffers
     - 4,527
     - 415.40
   * - Gates rebuilt by setup repair
     - 250
     - 26.36
   * - Slew and load repair buffers
     - 8,376
     - 732.43
   * - Wire length repair buffers
     - 33
     - 3.53
   * - Ties
     - 10
     - 0.44
   * - Total
     - 44,088
     - 7,046.30

Taps are a further 10,188 cells (297.08 um2) and fill and decap 75,741 cells.
Synthesis gave 20,860 cells, of which 202 are gone, replaced by the 250
rebuilt gates. The flow stitches the chains with no lockup cells, and none
were found. The 74 clock gates are from synthesis.

The broadcast and flush pipeline registers are counted among the scan flops:
192 in the broadcast stage T1 (69.98 um2), 768 in the four T2 stages
(279.94 um2), 1,160 in the four flush beat registers (422.82 um2) and 6,988 in
the four flush queues (2,547.13 um2). 1,047 buffers lie on paths of buffers
alone between a die port or a partition pin and another port or pin, 722 of
them port buffers.

Hold buffers by the registers they serve
----------------------------------------

Each hold buffer is followed back to its launch points and forward through
buffers to its capture points. The clock figure of a cell is the mean capture
arrival less the mean launch arrival at the fast corner, flat, with a
partition pin taken at the mean of its copy's port registers. The slack is the
worst hold slack through the cell in the top's own timing on the partitions'
views, functional mode. The BIST and shift modes gave the same figures at the
fast corner, in a session by hand.

.. list-table::
   :header-rows: 1

   * - From, to
     - Cells
     - Capture later (ps)
     - Hold slack, fast median (ps)
     - Over 100 ps, fast
   * - Slice outputs to top registers (3,206 into the flush beat registers)
     - 3,310
     - 15.3
     - 140.4
     - 2,868
   * - Top register to top register (D)
     - 2,519
     - 3.1
     - 55.7
     - 20
   * - Top register to top register (scan input)
     - 1,348
     - 1.0
     - 41.8
     - 21
   * - Split descriptor outputs to T1
     - 379
     - 3.9
     - 69.6
     - 33
   * - ``lite_clk`` to ``core_clk`` registers
     - 245
     - 49.2
     - 111.6
     - 216

The largest register pairs are the flush beat register into the flush queue
(1,807 cells), the slices' ``flush_data`` into the beat registers (651 to
1,071 a slice) and the queue entries into each other (1,005).

The routed design's clocks do not call for most of these buffers. The beat
registers capture only 15 ps later than the slices launch, and in the routed top's own timing the
median cell between them has 140 ps of hold slack at the fast corner and
311 ps at the slow one. Over all 8,509 cells the median is 75.1 ps at the fast
corner, and only 329 cells lie on a path with less than 25 ps. The router's
logs of run 35 count 2,220 hold buffers inserted at the clock tree stage, 6,256
at global route, after a setup repair that resized 5,913 cells, and 32 after
detailed routing, 8,508 in all against the 8,509 in the routed netlist. We have not traced why the global route stage saw hold
violations of up to 106 ps that the routed design no longer has, and we have
not tried removing any of these buffers.

What was run, and what was not
------------------------------

- ``make clock-report`` took 35 minutes on two threads, 12 and 11 minutes of
  it in the two flat sessions. A second run on the final scripts took 37
  minutes, ended with exit 0 and gave the same figures. ``make check-m6-tracks`` took 14 seconds and
  ``make top-cells`` 3.5 minutes. Each case target saw its check fail on its bad
  input. The clock report's case only covers a flat session without the
  levels' port register lists.
- Flat timing on the common loading script, run by hand in the router on two
  threads instead of ``make flat-timing``'s eight, gave its 12 scene lines, with
  setup +0.0085 ns and hold +0.0019 ns on run 35.
- The clock figures are late arrivals without derates. Setup and hold use the
  derated arrivals, which are 5% longer or shorter.
- A partition pin's clock figure in the hold table is the mean over its copy's
  port registers. The register inside the partition is not traced.
- Resizes of inserted buffers cannot be told from their names, so the resized
  row counts synthesized cells only.
- Nothing was measured on the new outline, which has not been routed yet.
