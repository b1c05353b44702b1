Hanover-BIN implementation plan
===============================

Hanover-BIN is the tessellation tile binner of the GPU. Bicubic patches enter
on the west edge. The split partition bounds each patch by an octagon and
halves it by de Casteljau subdivision until the bound covers few enough tiles.
The top broadcasts the resulting 192-bit descriptors to four bin slices, and
each slice appends a 64-bit entry to the list of every 32 x 32 pixel tile that
the bound covers. The lists leave through a 256-bit AXI4 write master on the
east edge. We build it in ASAP7 at 1.05 GHz as one top level with two hardened
partitions.

Figures derived by hand from the kit LEFs and the specification, and
estimates, are marked as such. Where the flow has measured a figure, the run
is named (``runs/runs.rst``). Figures that rest on the SRAM macros'
typical-only views are estimates as well.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (first estimate)
     - Cells synthesized
     - Cells routed (runs 36, 38)
     - Macros
   * - Top
     - ``hanover_bin``
     - 1
     - 20,000
     - 20,860
     - 38,828
     - none of its own
   * - Split partition
     - ``hnb_split``
     - ``u_split``
     - 40,000
     - 62,897
     - 79,223
     - 3 ``fakeram7_64x256``, 3 ``fakeregfile_128x64``
   * - Bin slice
     - ``hnb_slice``
     - ``u_slice0`` to ``u_slice3``
     - 60,000 each
     - 51,549 each
     - 63,940 each
     - 8 ``fakeregfile_128x64``, 8 ``fakeram7_256x32``

The first estimate made 300,000 cells and 70 macros. The slice's sizing
parameter is ``LANES`` (default 8, accepted 4 or 8). At 4 lanes each lane owns
512 tiles and needs two tail macros, so the macro count and the BIST numbering
change with it. We kept 8. Synthesis gives 289,953 cells over the six
instances and routing 373,811, since scan, the clock trees, hold and slew
repair and the port buffers add 29% (runs table, runs 36 and 38). The split's
loop came out 57% over its estimate and the slice 14% under. At the top, slew
and load repair buffers (8,830) and setup repair (5,159) still make up more
than half of the synthesized logic, and the hold buffers fell from 8,443 to
2,311 once the ECO stage took out the padding that the clock estimate before
routing had left (``make top-cells``, runs 36 and 38).

Data flow
---------

Split partition
~~~~~~~~~~~~~~~

- Patches enter an input register and a one-entry skid, so that
  ``patch_ready`` comes from a register.
- There is no separate input evaluator. A new patch takes a context of the
  split loop, and its first pass treats the whole control net as its low half,
  so the loop's own bound logic gives the patch's octagon and tile count. A
  patch whose count is at most ``SPLIT_TILES`` writes its one descriptor in that
  pass. Any other patch runs again as the depth-0 split. We chose this because
  a separate evaluator cost 1,836 flops and the longest path of the partition,
  and the split must fit its eight scan chains of 1,600 flops.
- A new patch takes any free slot of eight. The slots' age is kept in a small
  order matrix, so a patch that stays long in the loop does not hold up
  younger ones. A slot is freed on its patch's last descriptor, before the
  descriptors drain.
- The split loop is an eight-stage pipeline with eight contexts. A context
  carries one sub-patch, and every pass splits it. The pass decides both halves,
  then keeps one half that needs splitting and pushes the other, or takes new
  work. New work is the pending half of the oldest patch that has one, else a
  new patch. When two or fewer entries of the second-descriptor queue are free,
  a free context starts a new patch ahead of a pending half, since a new patch
  makes no second descriptor in its first passes.
- Pending halves go to a pool of 64 entries of 768 bits in the three
  ``fakeram7_64x256``, one last-in first-out list per patch. Coordinates are
  kept in signed 16.8. Beside each entry, flops keep only its path and list
  link: the depth follows from the path, and a patch's first pending half links
  to itself.
- Descriptors go to a 128-entry buffer in the three ``fakeregfile_128x64``,
  shared as chained segments of four entries. A patch takes its first segment
  when it starts, in accept order, and a 24-entry order queue keeps these first
  segments. The output follows each patch's chain and then the next entry of
  the order queue, so patch order holds after a slot has been freed and reused.
  A start waits while the order queue is full. While fewer than 16 of the 32
  segments are free, only the patch that the output is reading may take a new
  one, so that after a stall of the slices (their tail initialisation at frame
  start) the loop works on the patch being read and the output bypass can act.
  The reader frees the segments of patches that have left the loop without the
  loop's help, so it always reaches the oldest patch in the loop, which may
  then take segments again. A new patch still starts while two segments are
  free, since its first passes make no descriptor.
- A pass reserves room for all its descriptors before it writes any (R17). A
  pass that makes two descriptors puts the second into a queue of seven entries
  (R18). A pass that finds room for only one writes the low half and keeps the
  high half as a whole net, which writes its descriptor on a later pass.
- A split pass of the patch that the output is reading sends its first
  descriptor straight to the output register, in a cycle where no buffer read
  lands there, and only its other descriptor goes to the buffer. The reader
  skips one buffer read when such a patch's depth-5 pass is due, since that pass
  always makes two descriptors. This gives the oldest patch two descriptor paths
  a cycle, which the seven-entry queue alone cannot (R31). The first
  descriptor of a pass never ends its patch, so the last descriptor always
  leaves through the buffer.
- The output sends one descriptor a cycle from the oldest patch.

Bin slice
~~~~~~~~~

- The input queue (12 entries) converts each bound to slice-local tile ranges
  and hands it to the lanes through a 2-entry queue per lane. A lane takes only
  the descriptors whose box holds one of its tiles, and the end-of-frame
  descriptor. The input queue pops once every lane that takes the head has
  room, so a lane that waits on a miss holds up only descriptors that it needs
  (the first design queued every descriptor in every lane, and one miss held
  the slice to 0.5 descriptors a cycle).
- Lanes are interleaved over the slice's 64 x 32 tiles, one tile of each 4 x 2
  group to each lane. Each lane tests one tile a cycle and appends on a hit.
- A lane caches 16 blocks, with tags in flops (tile, block address, install
  position, count, state). Read-out writes only the positions from install to
  count. A slot is free again only after its last read, and a lane keeps two
  spare block addresses.
- A lane reads the tail of a descriptor's first tile as the descriptor enters
  the lookup, when that tile differs from the last one looked up. A lookup
  that misses installs the tile from that word at once, so a new tile costs
  the lane no cycle (R31).
- A block that fills when no slot is free evicts another filling block, as a
  miss does, so a lane never waits for a slot that only its own appends could
  free (R29). Read-out of a block starts only after its last write has landed
  (R30).
- A lane leaves reset between frames and holds no spare. The allocator grants
  nothing before the first frame start (R35).
- The flush arbiter merges the lanes' beats into one stream to the top.

Top
~~~

- The allocator hands out 64-byte blocks from a bump pointer, one a cycle,
  each grant carrying the frame epoch.
- The AXI4 arbiter takes the slices' beat streams round-robin by block and
  keeps up to 32 writes outstanding. It is placed among the flush queues, so a
  committed burst's address passes one register stage on its way to the
  address output register in the east strip.
- The register file is on ``core_clk`` behind the AXI4-Lite slave, beside the
  BIST controller.

Sizes
-----

Macros
~~~~~~

The sizes below are read from the kit LEFs. Macro power is the specification's
estimate for static IR drop.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Area (um2)
     - Power (mW, estimate)
   * - ``fakeram7_64x256``
     - pending-half pool
     - 33.25 x 46.80
     - 1,556.1
     - 1.8
   * - ``fakeregfile_128x64``
     - descriptor buffer, block cache
     - 8.36 x 33.60
     - 280.9
     - 2.6
   * - ``fakeram7_256x32``
     - tile tails
     - 8.36 x 42.00
     - 351.1
     - 1.8

Macro area per level:

- Slice: 8 x (280.9 + 351.1) = 5,056.1 um2.
- Split: 3 x 1,556.1 + 3 x 280.9 = 5,511.0 um2.

Cell area
~~~~~~~~~

We take an average of 0.16 um2 a cell (estimate). About a quarter of the cells
are scan flops at 0.36 um2 (``SDFHx1``, 1.35 x 0.27 um), and the rest average
near 0.09 um2. This gives 9,600 um2 per slice, 6,400 um2 for the split and
3,200 um2 for the top's own logic. Taps add under one point of utilization
(estimate, ``TAPCELL`` is 0.108 x 0.27 um) and are counted at the placed
design.

Core areas and outlines
~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells and taps plus macros over the core, without
fill or decap, on the routed partition. It must lie within 2 points of its
target.

Partition heights are multiples of 8.64 um. That is 32 placement rows of
0.27 um, and 135 M6 tracks of 0.064 um, a multiple of three. A partition whose
origin is also on this grid in y sees the top's reserved M6 tracks (every third
track) at the same offsets in every copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros (um2)
     - Target
     - Core needed (um2)
     - Outline (um)
     - Core (um2)
     - Utilization
   * - Slice
     - 9,600 + 5,056 = 14,656
     - 60%
     - 14,656 / 0.60 = 24,427
     - 166.00 x 146.88 (17 x 8.64)
     - 24,382
     - 60.1%
   * - Split
     - 6,400 + 5,511 = 11,911
     - 64%
     - 11,911 / 0.64 = 18,611
     - 61.60 x 302.40 (35 x 8.64)
     - 18,628
     - 63.9%

The table above is the plan's first estimate. The first synthesis gave the
split about 40% more cell area than planned, and scan and repair add 15 to 19%
before placement, so the flow sizes the outlines from the placed cell area
with 5% left for the clock tree and hold repair (floorplan sizes record in
``runs/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells and taps (um2)
     - Macros (um2)
     - Outline (um)
     - Core (um2)
     - Placed utilization
   * - Slice
     - 10,478 (run 17)
     - 5,056
     - 171.072 x 155.52 (18 x 8.64)
     - 26,254
     - 59.2%
   * - Split
     - 10,343 (run 16)
     - 5,511
     - 82.08 x 319.68 (37 x 8.64)
     - 25,807
     - 61.4%

Routed, the split holds 64.14% (runs 23 and 28) and the slice 61.81% (run 24)
and 62.25% (run 29, after the lane's early install). Run 33 took the slice to
16,655 um2 of cells, taps and macros, 62.60% of its core and 0.6 points over
its band. Those outlines were frozen with the RTL.

The outline is then set from the routed area. At 60% the slice would need a
core of 27,760 um2, 9.7 um wider than the frozen slice at its height. The die
cannot give that much:

- Two slice rows on the 8.64 um grid, the channel between them and the south
  channel fix the height at 328.32 um plus the north channel, so with channels
  of at most 10 um the die is at most 338.32 um tall.
- At 1.41:1 that caps the width at 477.0 um, 7.1 um more than the frozen die.
  Two slices share it, which leaves 3.456 um for each on the 0.432 um grid.
- One more 8.64 um step in the slices' height makes the die at least 345.6 um
  tall and, at 1.39:1, 480.4 um wide. That is 166,000 um2 even with no north
  channel, over the 164,000 um2 limit.

So the slice grows to 174.528 x 155.52 um (27,143 um2 of die, core 26,787 um2).
The extra width goes between the lane columns, whose pitch grows from 18.576
to 19.008 um, since each lane's tag and flush logic sits in the gap west of its
own macros' pins. The split keeps its outline. Routed in run 36 with the frozen
RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die (um2)
     - Cells and taps (um2)
     - Macros (um2)
     - Utilization
   * - Slice
     - 174.528 x 155.52
     - 27,143
     - 11,358
     - 5,056
     - 61.28%
   * - Split
     - 82.08 x 319.68
     - 26,239
     - 11,109
     - 5,511
     - 64.40%

Floorplan
---------

Die
~~~

The die follows the data flow from west to east. Two slice rows and three
channels set its height, and the split spans both slice rows and the channel
between them. The width is then 1.4 times the height. The first plan figure
was 440 x 314 um. The routed outlines give:

- Die: 476.82 x 338.31 um (1.4094:1, 161,313 um2).
- West to east: channel 7.344, split 82.08, channel 7.776, west slices
  174.528, channel 7.776, east slices 174.528, channel 7.776, top strip
  15.012 um.
- South to north for the slices: channel 8.64, slice 155.52, channel 8.64,
  slice 155.52, channel 9.99 um. The split runs from y = 8.64 to 328.32 um.
- Partition origins in y are 8.64 and 172.8 um (1 and 20 steps of 8.64 um),
  and in x 97.2 and 279.504 um for the slices.

The frozen die was 469.908 x 335.61 um. The wider slices take 6.912 um of the
width, and the height grows by 2.7 um at the north channel to keep the die
within 1.41:1. The top's own logic gains that strip along the north edge.

Every channel is at most 10 um. The top's own logic (AXI4 master, AXI4-Lite
slave, registers, allocator, BIST controller) takes the 15 um strip on the east
edge, about 5,000 um2. Its own cells and taps took 5,123 um2 in run 18, part of
them placed in the channels. The
broadcast registers T1 and T2 and the flush pin registers stand in the
channels.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

- The split spans the west edge. Its patch pins face the die's west edge, and
  its descriptor pins sit at the middle of its east edge. The three pool macros
  stand along its east side with their pins toward the datapath.
- The slices form a 2 x 2 block, all in R0. Lanes 0 to 3 take the north half
  and lanes 4 to 7 the south half. Each lane's two macros stand in a column
  along the slice's north or south edge, pins toward the lane's logic.
- A lane column is 33.6 + 42.0 = 75.6 um tall. In the first outline that was
  more than half of the 146.88 um slice, so north and south columns must sit at
  different x positions. The columns stay staggered in the 155.52 um slice,
  at a pitch of 19.008 um, so that each lane's logic has a full column pitch
  west of its pins.

Pins
~~~~

Pin counts come from the port lists in the RTL. Partition pins are on M4 and
on the partition's own M6 tracks. With one pin on every second M4 track, an
edge offers one pin site per 0.096 um.

.. list-table::
   :header-rows: 1

   * - Level
     - West
     - East
     - South
     - Total
   * - Top (die)
     - 674 (patch input)
     - 454 (AXI4 write 346, AXI4-Lite 106, ``lite_clk``, ``lite_rst_n``)
     - 137 (``core_clk``, ``core_rst_n``, status 5, ``mbist_mode``, ``scan_en``, scan 128)
     - 1,265
   * - Split
     - 674 (patch input)
     - 249 (descriptor 194, configuration 15, status 2, BIST 19, scan 17, clock and reset 2)
     - none
     - 923
   * - Slice
     - 344 (descriptor 194, configuration 53, allocator 30, phase 2, status 9, BIST 29, scan 25, clock and reset 2)
     - 319 (flush)
     - none
     - 663

The densest edges are the split's west edge (674 pins on 3,150 sites, 21%) and
the slice's west edge (344 pins on 1,530 sites, 22%). The slice's west pins
gather at the middle of the edge and span about 344 x 0.096 = 33 um.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Use
   * - M1 to M3
     - V, H, V
     - 0.036
     - Cells, rails and local routing in every level
   * - M4, M5
     - H, V
     - 0.048
     - Partition and top signals, partition pins, M5 straps
   * - M6
     - H
     - 0.064
     - Partition signals and straps. Over the slices every third track is kept for the top.
   * - M7
     - V
     - 0.064
     - Top signals, and vias from the top's mesh down to the partitions' M6 straps
   * - M8, M9
     - H, V
     - 0.080
     - Top power mesh

A slice is 155.52 / 0.064 = 2,430 M6 tracks tall. The top keeps 810 of them and
the slice routes on the other 1,620. The top's buses over each east slice
(the west slice's flush bus and the configuration, allocator, status and BIST
buses of the slices) need about 620 tracks (estimate), 77% of those kept. The
first top-level global route checks this.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Drives
   * - ``core_clk``
     - south edge
     - 0.952 (1.05 GHz)
     - everything except the AXI4-Lite slave
   * - ``lite_clk``
     - east edge
     - 1.904
     - the AXI4-Lite slave
   * - both, in scan shift
     - as above
     - 10.0
     - every scan flop

``lite_clk`` is the core clock divided by two outside the block, with its
rising edges on every other core edge. Both clocks are created on their pins in
one SDC and timed together, so no crossing needs a synchronizer. A path between
them has 0.952 ns, the closest pair of edges, and the two trees are balanced at
the crossing registers.

- Setup at SS, 0.63 V, 100 C, with a 5% derate. Hold at FF, and at SS as well.
  Power and IR drop at typical (0.70 V).
- Uncertainty is 30 ps for setup and 8 ps for hold.
- The macros' timing views are typical only, so they carry a further 10%
  derate, and every macro path figure is an estimate.
- Long paths are fixed in the RTL until placed timing at SS is within 5% of the
  period, with scan flops, clock gates and derates in place.
- Flat timing across both levels, with each level's extracted parasitics, is
  run by the project's own script.

Port budgets
~~~~~~~~~~~~

Budgets are the specification's limits. The time left inside is the period
less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock period (ns)
     - Outside (ns)
     - Left inside (ns)
   * - ``patch_*``, in and out
     - 0.952
     - 0.480
     - 0.442
   * - ``axi_*``, in and out
     - 0.952
     - 0.380
     - 0.542
   * - ``lite_*``, in and out
     - 1.904
     - 0.860
     - 1.014
   * - ``stat_*``, out
     - 0.952
     - 0.335
     - 0.587
   * - ``scan_*`` in scan shift
     - 10.0
     - 4.000
     - 5.970
   * - Resets, mode pins, and any port outside its own mode
     - 0.952
     - 0.480 in, 0.335 out
     - 0.442 in, 0.587 out

Partition pins are registered on both sides. The top side gets 60% of the
period (0.571 ns) and the partition 40% (0.381 ns), each with its own
uncertainty and derate. For the patch pins the top side holds the 0.480 ns
outside budget as well, which leaves 0.091 ns for the wire across the west
channel.

Resets
~~~~~~

Both resets are active low and synchronous, because the kit's scan flops have
no asynchronous reset.

- ``core_rst_n`` passes four register stages. The top registers it by the south
  edge and twice more towards the partitions, and each partition registers it
  once more. The top's own logic resets from its own fourth stage, so every
  core register is reset four cycles after the pin.
- The pin must stay low for at least 16 core cycles. L2 shares the pin and
  must not leave reset while the block still drives a burst, which needs at
  least the four cycles of the pipeline. The 16 cycles keep a margin of 12.
- ``lite_rst_n`` resets only the AXI4-Lite slave, with no pipeline.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC name
     - ``mbist_mode``
     - ``scan_en``
     - Clocks (ns)
   * - Functional
     - ``func``
     - 0
     - 0
     - 0.952 and 1.904
   * - Memory BIST
     - ``mbist``
     - 1
     - 0
     - 0.952 and 1.904
   * - Scan shift
     - ``shift``
     - 0
     - 1
     - 10.0

Partition links
---------------

Apart from the patch port, which runs from the die pins straight to the
split's registers, no ready signal crosses a partition pin, because a
registered ready acts one cycle late. Streams between levels are credit links,
and each receiving queue covers its loop.

.. list-table::
   :header-rows: 1

   * - Link
     - Loop (cycles)
     - Receiving queue
     - Rate
   * - Descriptor, split to four slices
     - 10
     - 12 in each slice, 12 credits in the split
     - one descriptor a cycle
   * - Block grant, allocator to slice
     - about 7 (plan figure)
     - 8 in each slice, 8 credits a slice at the top
     - one grant a cycle, shared by the slices
   * - Flush, slice to top
     - 7 for a two-beat burst
     - 6 a slice at the top, 6 credits in each slice
     - 6 beats in 7 cycles a slice

The descriptor loop counts the split's credit counter, its output register, T1,
T2, the slice input register, the pop, the slice's credit register, the top's
credit register, the top's join and the split's credit input. That is 10
cycles, and the queue holds the loop plus two.

The flush loop of a two-beat burst runs from the flush arbiter's pick to the
pick that reuses its second credit. It counts the slice's output register, the
top's pin register, the queue, which commits the burst when its second beat is
at the input, and the AXI4 arbiter's burst order, from which the first beat
pops in the next cycle and the second a cycle later (with ``axi_wready`` high
and no other slice's beats ahead). A beat pops as it moves into the W output
stage, and waits for neither ``axi_awready`` nor its burst's address
handshake. The top's credit register and the slice's credit input register
follow, and the arbiter counts a credit in the cycle it leaves that register.
Each beat's credit is back 6 cycles after the beat was sent, and the loop of a
two-beat burst is 7 cycles. A two-beat pick needs both its credits at once, so
with 6 credits a slice keeps three bursts in flight and sends 6 beats in 7
cycles, and one-beat bursts at one a cycle.

At four appends a cycle the lanes need at most half a block a cycle in all, so
one grant a cycle leaves a factor of two. Sustained appends of four entries a
cycle make one write beat a cycle, which is the AXI4 port's rate. Two slices
with beats keep the port busy. Appends of four entries a cycle from two slices
alone need half a beat a cycle from each (R32), within the loop's 6 beats in 7
cycles.

The top's flush queues do not fit the top's scan chains at 8 entries. The
design review's finding R20 gives the count, and R32 and R36 the 6 entries a
slice that the design has.

Broadcast
~~~~~~~~~

The split's output register is cycle 0. The top registers the descriptor in T1
beside the split's east edge (cycle 1) and in one T2 copy beside each slice's
west pins (cycle 2), and the slice registers it on entry (cycle 3). Every slice
therefore sees it exactly 3 cycles after the split's output register, against
the specification's limit of 4. The longest single hop is T1 to the T2 of a
north-east slice, about 180 um east and 80 um north (plan figure).

Test
----

MBIST
~~~~~

One controller at the top runs March C- on all 70 macros at once. March C- has
six elements with 1 + 2 + 2 + 2 + 2 + 1 = 10 operations per address. A shared
counter runs over 256 addresses, and a macro takes part while the address is
below its depth.

- Operations: 10 x 256 = 2,560 cycles.
- Pipeline: 2 register stages to each partition, the read and compare, 2 stages
  back, and the controller's 16-cycle wait after the last read.
- Total about 2,600 cycles (plan figure) against the limit of 10,000.

Scan
~~~~

Every flop is a scan flop. Chains hold at most 1,600 flops. The flop counts
below are estimates from the architecture, and the first synthesis replaces
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity
     - Flops (estimate)
     - Per chain (estimate)
   * - Slice
     - 12 (16 + 12 s to 27 + 12 s)
     - 19,200
     - 15,000
     - 1,250
   * - Split
     - 8 (8 to 15)
     - 12,800
     - 12,500
     - 1,560
   * - Top
     - 7 on ``core_clk`` (0 to 6), 1 on ``lite_clk`` (7)
     - 11,200 and 1,600
     - see below
     - see below

- The split's figure is close to its limit. Its loop carries about 800 bits in
  each of eight stages (6,400 flops), and the queue of second descriptors of
  R18 adds about 8 x 192 = 1,536. The first synthesis of the split must confirm
  the margin before its chains are fixed.
- The top's flush queues alone would hold 4 x 8 x 317 = 10,144 flops at 8
  entries. The design has 6 entries a slice, with one strobe bit for each
  64-bit entry (R32, R36), and the routed top of run 34 holds 11,169 scan flops
  in its 8 chains, the longest 1,583.
- A chain of 1,600 flops shifts in 16 us at 100 MHz.

Power and IR drop
-----------------

Each partition has M1/M2 rails and M5/M6 straps, with its M6 straps as pins on
the tracks that it keeps. The top runs an M8/M9 mesh fed from bumps on a regular
grid, which sign-off takes as ideal sources, and drops to the partitions' M6
pins through M7 vias.

The static drop limit is 3% per rail, shared because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Macro power (estimate)
   * - Each slice
     - 1%
     - 7 mV
     - 8 x 1.8 + 8 x 2.6 = 35.2 mW (50 mA)
   * - Split
     - 1%
     - 7 mV
     - 3 x 1.8 + 3 x 2.6 = 13.2 mW (19 mA)
   * - Top
     - 2%
     - 14 mV
     - carries 4 x 35.2 + 13.2 = 154.0 mW of macros (220 mA)

Cell power comes from the activity of the workload run and is not yet known.

Cell mix
--------

Flops and clock buffers are LVT. SLVT is allowed on at most 25% of the cells of
each level, which is 15,000 in a slice, 10,000 in the split and 5,000 at the
top on the estimates. It is meant for the split loop, which must close one
split a cycle across eight contexts.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Limit
     - Basis
   * - Slice utilization
     - 60.1%
     - 60% within 2 points
     - estimate
   * - Split utilization
     - 63.9%
     - 64% within 2 points
     - estimate
   * - Widest channel
     - 8.64 um
     - 10 um
     - plan figure
   * - Broadcast latency
     - 3 cycles, equal
     - 4 cycles, equal
     - plan figure
   * - MBIST run
     - about 2,600 cycles
     - 10,000
     - plan figure
   * - Longest scan chain
     - about 1,560 flops (split)
     - 1,600
     - estimate
   * - Reserved M6 use over an east slice
     - about 620 of 765 tracks
     - 765
     - estimate
   * - Static IR drop
     - not yet run
     - 1% a partition, 2% top
     - none
