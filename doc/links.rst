Partition links
===============

The top and its two hardened partitions meet only at registered pins. Every
partition input is registered within a few microns of its pin, and every
partition output comes straight from a register, so no path runs through a
partition from pin to pin and no ready signal crosses a partition edge except
``patch_ready`` (see Patch input). Each stream between levels is a credit link: valid and data go one way, and one
credit pulse per freed receiving entry comes back.

Reset
-----

The top samples ``core_rst_n`` in three register stages (the pin register by
the south edge, then two stages towards the partitions) and drives the third
stage to the ``core_rst_n`` pin of every partition. A partition registers it
once more and resets its logic from that register (it may duplicate that
register for fan-out, at the same depth). The top's own logic resets from a
fourth stage, so every register on ``core_clk`` is reset four cycles after the
pin.

Patch input
-----------

The patch port is the one valid/ready stream that crosses a partition edge.
``patch_valid`` and ``patch_data`` run from the die's west pins to the split's
input register, and ``patch_ready`` runs from a split register to the die pin,
with no top register on either. The split raises ``patch_ready`` only when its
input register can take a patch at the next edge, so a patch sampled with
``patch_ready`` high is always kept.

Descriptor broadcast
--------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Split output register (``desc_valid``, ``desc_data``)
   * - 1
     - T1, beside the split's east edge
   * - 2
     - T2, one copy beside each slice's west pins
   * - 3
     - Slice input register

Every slice sees a descriptor exactly three cycles after the split's output
register. A slice pulses ``desc_credit`` from a register when it pops an entry
of its 12-entry input queue. The top counts the credits of each slice and,
once all four have returned one, pulses the split's ``desc_credit`` from a
register, taking one from each count. The split starts with 12 credits and
sends a descriptor only while it holds one. The loop (counter, split output,
T1, T2, slice input, pop, slice credit, top credit, top join, split credit
input) is 10 cycles, and the queue holds the loop plus two. In the testbench's
deep run most credits reach the split's pin eight cycles after their
descriptor leaves, since a slice pops a descriptor as soon as it arrives when
its lanes have room, and the split spends a credit in the cycle it arrives.

Descriptor word
---------------

The bounds are signed whole pixels, 18 bits each, as the split's octagon gives
them (see the interface description, Tile test and lists).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0, 35:18
     - xmin, xmax
   * - 53:36, 71:54
     - ymin, ymax
   * - 89:72, 107:90
     - smin, smax (x + y)
   * - 125:108, 143:126
     - dmin, dmax (x - y)
   * - 167:144
     - Patch ID
   * - 170:168
     - Depth
   * - 176:171
     - Path, with the bits at and above the depth zero
   * - 177
     - Last descriptor of its patch, read by the top's PATCHES count
   * - 178
     - End of frame
   * - 191:179
     - Reserved, zero

A slice reads neither bit 177 nor the reserved bits. It rounds smax and dmin
down to whole tiles, since a tile meets the s range exactly when
tx + ty <= smax >> 5 and the d range when tx - ty >= dmin >> 5, so their five
low bits go unread as well. Its sign-off configuration allows these 24 unread
inputs by name.

Configuration
-------------

``cfg_split_tiles``, ``cfg_list_base``, ``cfg_tail_base`` and ``cfg_epoch``
come from the register file through one top register beside the partition and
the partition's input register. They are static during a frame, except
``cfg_epoch``, which toggles at every frame start. A partition treats a change
of its registered ``cfg_epoch`` as the frame start.

- The split comes out of reset between frames. It accepts patches from the
  frame start until it has accepted a patch with the end-of-frame bit, and
  after that patch's descriptors it sends the end-of-frame descriptor (bit
  178 set, every minimum field 131071, every maximum field -131072, other
  fields zero).
- A slice starts its 256-cycle tail initialisation at the frame start, and
  holds its input queue until it has finished.

Block allocator
---------------

The allocator grants one block a cycle, round-robin over the slices that hold
a credit. Each slice has an 8-entry grant queue, and the top starts with 8
credits for each. A grant (``alloc_valid``, ``alloc_addr``, ``alloc_empty``,
``alloc_epoch``) carries the frame epoch in force when it was made, and
``alloc_empty`` when the pool is exhausted (no block). A grant passes one top
register beside the slice and the slice's input register, the same depth as
``cfg_epoch``. The slice pulses ``alloc_credit`` from a register when an entry
leaves its grant queue, whether it goes to a lane or is dropped. A grant whose
epoch differs from the slice's current epoch is dropped as soon as it reaches
the head of the grant queue, whether or not a lane needs a spare. Lanes drop
their spare addresses when they process the end-of-frame descriptor, and take
no new spare until the slice sees the next frame start.

Flush stream
------------

Each slice sends 256-bit beats (``flush_addr`` holds address bits 31:5,
``flush_strb`` whole 8-byte entries) through one top register beside its east
pins into a 6-entry queue per slice at the top. The slice starts with 6
credits, so with no credit returned it sends exactly six beats, and the top
pulses ``flush_credit`` from a register when it pops an entry. An entry is
popped when its beat moves into the W channel's output stage, at the earliest
in the cycle after its burst commits, and the pop waits for neither
``axi_awready`` nor the address handshake. The loop (slice counter, slice
output, top pin register, queue, pop, top credit, slice credit input) is 6
cycles from a beat to its credit and 7 for a two-beat burst. One slice alone
can therefore send 6 beats in 7 cycles, and two slices with beats keep the
AXI4 write port busy. A burst is one beat, or two beats of one 64-byte block sent one after
the other, starting at the block's first byte; ``flush_last`` marks its last
beat. After its lanes have written every cached block and every tail table of
the frame, the slice sends one marker with ``flush_eof`` set and no strobes,
which also takes a credit. The top writes nothing for it, and counts the frame
as drained on a slice once its marker leaves the queue.

Status
------

The slices report ``stat_appends`` and ``stat_drops`` (entries this cycle) and
the split ``stat_split`` (one split pass) from registers. The top adds them
into the counters. ``stat_idle`` comes from a register and is high one cycle
after the partition's input, pipeline and output stages are all empty (in a
slice, its input register and queue, every lane and the flush path). The top
does not read it.

MBIST
-----

The controller drives ``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr`` and
``bist_wdata`` (data written, or data expected on a read) through one top
register beside each partition and the partition's input register. A
partition may add at most 8 register stages inside, from its input register to
the wrappers, since each wrapper compares its own read data one cycle after its
read. ``bist_clear`` clears the sticky fail bits,
which return to the top from registers. The controller waits 16 cycles after
the last read before it takes the fail bits.

Scan
----

Partitions have their scan ports in the RTL, with ``scan_out`` tied low there.
The flow stitches the chains after placement. ``scan_en`` also drives the test
enable of every clock gate.
