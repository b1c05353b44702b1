Hanover-BIN interface
=====================

Hanover-BIN takes bicubic patches in screen space on one port, subdivides each
patch until its bound is small, and writes for every 32 x 32 pixel tile of a
4096 x 2048 screen a linked list of 64-bit entries into L2 through an AXI4
write master. Software programs it over an AXI4-Lite slave. This document
gives everything that can be seen at the ports and registers, so that a
testbench can be written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.05 GHz (0.952 ns). Every port except the AXI4-Lite slave is sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, synchronous to ``core_clk``. It is also ARESETn of the AXI4 write port.
   * - ``lite_clk``
     - in
     - AXI4-Lite clock, ``core_clk`` divided by two outside the block. Its rising edges coincide with every other rising edge of ``core_clk``.
   * - ``lite_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``lite_clk``.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through four register stages before it acts. If it is
sampled low at rising edge *n*, every register on ``core_clk`` holds its reset
value after edge *n* + 4. From then until the reset ends, ``patch_ready``,
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low. If it is first
sampled high again at edge *m*, the logic leaves reset after edge *m* + 4, and
the first transfer that a port can accept is sampled at edge *m* + 5.

Until edge *n* + 4 the AXI4 write master carries on as before, so
``axi_awvalid`` and ``axi_wvalid`` can be high for up to four cycles while
ARESETn is low. L2 is in reset with the same pin and ignores them. The block's
flops have no asynchronous reset, so the valids cannot fall sooner.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles. The L2 port
is reset by the same pin, and a shorter pulse could let L2 leave reset while
the block still drives the bursts that it had started before its own reset
took effect.

A core reset clears everything on ``core_clk``: the split, the slices, the
allocator, the AXI4 write master and the register file, including the
configuration registers. A patch accepted before the reset takes effect is
discarded. Write bursts in progress are abandoned, which is legal because L2
is reset with them.

Lite reset
~~~~~~~~~~

A lite reset clears only the AXI4-Lite slave. A transfer in progress is
dropped without a response, as AXI4-Lite allows when both ends are reset. A
write whose address and data were both accepted before the lite reset took
effect may or may not have been performed. While ``lite_rst_n`` is low the
slave accepts nothing, and the first transfer after it can be accepted at the
first ``lite_clk`` edge after the one at which ``lite_rst_n`` is first sampled
high.

A core reset that is sampled at edge *n* stops the AXI4-Lite slave as well. A
response that it gives between edges *n* and *n* + 4 is either the normal one
or SLVERR (read data zero), and either is allowed. From edge *n* + 4 until the
core logic leaves reset it accepts no new address and answers every transfer
that it has already accepted with SLVERR (read data zero). A write answered in
either way may or may not have acted before edge *n* + 4, and every register
holds its reset value after that edge. After the core reset ends at edge
*m* + 4, the slave can accept a transfer at the next ``lite_clk`` edge.

A write is open from its first handshake, on AW or W, until both have been
taken. The slave sees the core logic held in reset at every ``lite_clk`` edge
from edge *n* + 2 to edge *m* + 2. A write that is open at any of those edges
is answered with SLVERR and never reaches the register file, even when its
other half is taken after the core reset has ended. A write begun before a
core reset and still open then, or begun while the core logic is held in
reset, therefore does not act.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``mbist_mode``
     - ``scan_en``
     - Use
   * - Functional
     - 0
     - 0
     - Binning.
   * - Memory BIST
     - 1
     - 0
     - March C- on all 70 macros.
   * - Scan shift
     - 0
     - 1
     - Shift of the 64 scan chains at 100 MHz.

``mbist_mode`` may change only while ``stat_busy`` is low. A change while it is
high is not supported, and a core reset is then needed. After a BIST run the
macros hold test patterns, and a core reset must come before functional use.
While ``mbist_mode`` is high, ``patch_ready`` is low and FRAME_START is
refused.

Ports
-----

.. list-table:: Patch input (west edge)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``patch_valid``
     - 1
     - in
     - A patch is offered.
   * - ``patch_ready``
     - 1
     - out
     - The block accepts the patch in this cycle.
   * - ``patch_data``
     - 672
     - in
     - The patch word (see below).

A patch is transferred in every cycle in which ``patch_valid`` and
``patch_ready`` are both high. ``patch_ready`` is low outside a frame, after
the last patch of a frame has been accepted, in reset and in BIST mode. It may
also drop at any time for back-pressure, and does not depend on
``patch_valid`` in the same cycle. ``patch_valid`` may fall, and
``patch_data`` change, in a cycle without a transfer.

.. list-table:: Patch word
   :header-rows: 1

   * - Bits
     - Field
   * - 40k+19 : 40k
     - x of control point k (k = 0 to 15), signed 16.4 fixed point, in pixels
   * - 40k+39 : 40k+20
     - y of control point k, signed 16.4
   * - 663 : 640
     - Patch ID
   * - 664
     - End of frame: this is the last patch of the frame
   * - 671 : 665
     - Reserved, ignored

Control point k = 4 v + u holds row v (0 to 3) and column u (0 to 3) of the
4 x 4 control net.

.. list-table:: AXI4 write master (east edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Value
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - out, in
     -
   * - ``axi_awid``
     - 2
     - out
     - Number of the slice that wrote the data
   * - ``axi_awaddr``
     - 32
     - out
     - 32-byte aligned
   * - ``axi_awlen``
     - 8
     - out
     - 0 or 1 (one or two beats)
   * - ``axi_awsize``
     - 3
     - out
     - 5 (32 bytes)
   * - ``axi_awburst``
     - 2
     - out
     - 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - out, in
     -
   * - ``axi_wdata``
     - 256
     - out
     -
   * - ``axi_wstrb``
     - 32
     - out
     - Whole 8-byte entries only
   * - ``axi_wlast``
     - 1
     - out
     -
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - in, out
     -
   * - ``axi_bid``
     - 2
     - in
     -
   * - ``axi_bresp``
     - 2
     - in
     - OKAY, or an error that sets AXI_ERROR

The master writes only. A burst never crosses a 64-byte block, and a two-beat
burst starts at the block's first byte. At most 32 bursts are outstanding
(address or data issued, response not yet received). Write data follows the
order of the addresses. The data channel waits for neither ``axi_awready`` nor
the address handshake, so a burst's data may lead its address.
``axi_bready`` is high whenever the block is out of reset. An error response
sets STATUS.AXI_ERROR, and the frame still completes. Bursts of one slice
leave in the order in which the slice made them. The order between slices is
free.

.. list-table:: AXI4-Lite slave (east edge, ``lite_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``lite_awvalid``, ``lite_awready``, ``lite_awaddr``
     - 1, 1, 12
     - in, out, in
   * - ``lite_wvalid``, ``lite_wready``, ``lite_wdata``, ``lite_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
   * - ``lite_bvalid``, ``lite_bready``, ``lite_bresp``
     - 1, 1, 2
     - out, in, out
   * - ``lite_arvalid``, ``lite_arready``, ``lite_araddr``
     - 1, 1, 12
     - in, out, in
   * - ``lite_rvalid``, ``lite_rready``, ``lite_rdata``, ``lite_rresp``
     - 1, 1, 32, 2
     - out, in, out, out

The slave serves one transfer at a time. It accepts no address or data of
another transfer until the response of the current one has been taken.
Addresses are word aligned, the low
two address bits are ignored, and ``lite_wstrb`` is ignored (every write
writes the whole register). When a read and a write are both waiting, the
write is served first. An address outside the map reads zero with SLVERR, and
a write to it, or to a read-only register, changes nothing and gets SLVERR.

.. list-table:: Status and test (south edge)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``stat_busy``
     - 1
     - out
     - STATUS.BUSY
   * - ``stat_frame_done``
     - 1
     - out
     - STATUS.FRAME_DONE
   * - ``stat_error``
     - 1
     - out
     - STATUS.ERROR
   * - ``stat_mbist_done``
     - 1
     - out
     - STATUS.MBIST_DONE
   * - ``stat_mbist_fail``
     - 1
     - out
     - STATUS.MBIST_FAIL
   * - ``mbist_mode``
     - 1
     - in
     - Memory BIST mode
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 64, 64
     - in, out
     - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``

Registers
---------

Registers are 32 bits wide, on ``core_clk`` behind the AXI4-Lite slave. Every
register is cleared by a core reset, and none by a lite reset. Bits outside a
register's fields read zero and are ignored when written, and setting them
gets no SLVERR (CTRL bits 31:3, for example).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 FRAME_START, bit 1 CLEAR_ERROR, bit 2 MBIST_START; reads zero
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 FRAME_DONE, bit 2 ERROR, bit 3 MBIST_DONE, bit 4 MBIST_FAIL, bit 5 POOL_EXHAUSTED, bit 6 AXI_ERROR
   * - 0x008
     - SPLIT_TILES
     - RW
     - 4
     - bits 13:0, the tile count at or below which a bound is not split further
   * - 0x00C
     - LIST_BASE
     - RW
     - 0
     - bits 31:6, base of the first blocks; bits 5:0 read zero
   * - 0x010
     - TAIL_BASE
     - RW
     - 0
     - bits 31:6, base of the tail tables
   * - 0x014
     - POOL_BASE
     - RW
     - 0
     - bits 31:6, first block of the pool (a pool at 0 starts at 0x40, see Tile test and lists)
   * - 0x018
     - POOL_LIMIT
     - RW
     - 0
     - bits 31:6, first block beyond the pool
   * - 0x020
     - PATCHES
     - R
     - 0
     - Patches whose last descriptor has left the split in this frame
   * - 0x024
     - DESCRIPTORS
     - R
     - 0
     - Descriptors that have left the split in this frame, the end-of-frame descriptor excluded
   * - 0x028
     - APPENDS
     - R
     - 0
     - Entries appended to tile lists in this frame
   * - 0x02C
     - DROPS
     - R
     - 0
     - Entries dropped because the pool was exhausted
   * - 0x030
     - BLOCKS
     - R
     - 0
     - Blocks granted from the pool in this frame, including blocks granted ahead of need and left unused
   * - 0x034
     - CYCLES
     - R
     - 0
     - Core cycles of the frame in which BUSY is high
   * - 0x038
     - SPLITS
     - R
     - 0
     - Splits of a patch or half into two in this frame. The bound pass of a new patch is not counted, so SPLITS equals DESCRIPTORS less PATCHES once the frame is done.
   * - 0x040
     - MBIST_FAIL0
     - R
     - 0
     - Fail bits of macros 0 to 31
   * - 0x044
     - MBIST_FAIL1
     - R
     - 0
     - Fail bits of macros 32 to 63
   * - 0x048
     - MBIST_FAIL2
     - R
     - 0
     - bits 5:0, fail bits of macros 64 to 69
   * - 0x04C
     - MBIST_CYCLES
     - R
     - 0
     - Core cycles of the last BIST run

Counters wrap at 2^32 and are cleared when a frame starts.

Control and status
~~~~~~~~~~~~~~~~~~

- FRAME_START starts a frame when BUSY is low and ``mbist_mode`` is low. The
  counters and FRAME_DONE are cleared, the block pool restarts at its first
  block, and every lane sets each of its tiles to an empty list at the tile's
  first block (256 cycles). Patches are accepted from then on. Written while BUSY is
  high or in BIST mode, FRAME_START is ignored and the write gets SLVERR.
- BUSY is high from FRAME_START until FRAME_DONE rises, and during a BIST run.
- FRAME_DONE rises once the end-of-frame descriptor has passed every lane,
  every cached block and every tail table has been written, and every write
  response has returned. It stays high until the next FRAME_START or a core
  reset.
- POOL_EXHAUSTED and AXI_ERROR are sticky, and ERROR is their OR. CLEAR_ERROR
  clears them. A write of CLEAR_ERROR in the same cycle as an event that sets a
  bit leaves the bit set.
- The configuration registers (SPLIT_TILES, LIST_BASE, TAIL_BASE, POOL_BASE,
  POOL_LIMIT) can be written only while BUSY is low. A write while BUSY is high
  changes nothing and gets SLVERR, so a frame always runs with the values that
  it started with.
- Each bit of CTRL acts on its own. A write gets SLVERR when any bit that it
  sets is refused, and the bits that are not refused still act.
- MBIST_START starts a BIST run when ``mbist_mode`` is high and BUSY is low,
  and is otherwise ignored with SLVERR. A run also starts by itself in the
  first cycle that ``mbist_mode`` is seen high after being low or after a core
  reset.
- STATUS and the ``stat_`` pins follow an error response on the AXI4 write
  port, ``mbist_mode`` sampled high and a CLEAR_ERROR write within two core
  cycles. FRAME_START and MBIST_START raise BUSY three core cycles after the
  write's handshake, and FRAME_DONE rises three core cycles after the frame's
  last write response. A CTRL write has acted when its response is given.

Binning
-------

Subdivision
~~~~~~~~~~~

Coordinates are carried with 24 bits in signed 16.8 fixed point: an input
coordinate c becomes c x 16. A subdivision at depth d splits in u when d is
even and in v when d is odd. Each row (for u) or column (for v) of four points
p0 to p3 is split by de Casteljau's construction at the midpoint, with every
average taken as (a + b) >> 1 (arithmetic shift, rounding down):

- q0 = avg(p0, p1), q1 = avg(p1, p2), q2 = avg(p2, p3)
- r0 = avg(q0, q1), r1 = avg(q1, q2), s = avg(r0, r1)
- low half p0, q0, r0, s; high half s, r1, q2, p3

The bound of a patch or half is an octagon over its 16 points, in whole pixels,
rounded outward and widened by one pixel. For each of x, y, s = x + y and
d = x - y (d and s computed exactly in 25 bits):

- min = (least value >> 8) - 1
- max = ((greatest value + 255) >> 8) + 1

Its tile count is that of its x and y range clamped to the screen: zero if
xmax < 0, xmin > 4095, ymax < 0 or ymin > 2047; otherwise
(tx1 - tx0 + 1) x (ty1 - ty0 + 1) with tx0 = max(xmin, 0) >> 5,
tx1 = min(xmax, 4095) >> 5, and likewise ty0 and ty1 over 2047.

A patch whose count is at most SPLIT_TILES gives one descriptor at depth 0.
Otherwise it is split, and each half at depth d + 1 whose count is at most
SPLIT_TILES, or whose depth is 6, gives a descriptor. Every other half is split
again. Path bit k tells which half was taken at the split from depth k to
k + 1 (0 for the low half). The patch therefore gives between 1 and 64
descriptors, and their order inside the patch is free. Descriptors of
different patches leave in the order in which the patches were accepted. An
off-screen patch gives one descriptor with no tiles.

Tile test and lists
~~~~~~~~~~~~~~~~~~~

Tile (tx, ty) covers pixels 32 tx to 32 tx + 31 and 32 ty to 32 ty + 31, and a
descriptor hits it when its four ranges meet the tile's:

- x: [32 tx, 32 tx + 31] meets [xmin, xmax]
- y: [32 ty, 32 ty + 31] meets [ymin, ymax]
- s: [32 tx + 32 ty, 32 tx + 32 ty + 62] meets [smin, smax]
- d: [32 tx - 32 ty - 31, 32 tx - 32 ty + 31] meets [dmin, dmax]

Every hit appends one entry to the tile's list. A tile's entries stand in
descriptor order, so entries of an earlier patch come before those of a later
one, and the order inside a patch is free.

.. list-table:: List entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Patch ID
   * - 26:24
     - Depth
   * - 32:27
     - Path, with the bits at and above the depth zero
   * - 37:33
     - Zero
   * - 63:38
     - In the eighth entry of a block: address bits 31:6 of the next block, or zero if there is none. Zero elsewhere.

A list is a chain of 64-byte blocks of eight entries, entry i at byte 8 i.
Tile t = 128 ty + tx starts at its first block, LIST_BASE + 64 t. When a
block's eighth entry is written, the list goes on in a block taken from the
pool, whose address that entry carries. Blocks come from the pool in 64-byte
steps from POOL_BASE up to, but not including, POOL_LIMIT. A link of zero ends
a list, so the block at address 0 is never granted. A pool whose POOL_BASE is
0 starts at the next block (0x40) and holds one block fewer. Only the entries
written are stored: bytes of a block beyond the tile's count are not written.

When the pool is exhausted, a list whose block fills is closed. Its eighth
entry carries zero in bits 63:38, later hits on the tile are dropped and
counted in DROPS. Every answer of the allocator with no block sets
POOL_EXHAUSTED, which can happen before any list is closed because blocks are
granted ahead of need. After a CLEAR_ERROR in a frame whose pool is exhausted,
the next such answer sets it again. Which tiles are closed depends on the order in which the lanes reach the end of
their blocks, which is free.

Blocks are granted ahead of need. Up to 96 granted blocks (8 waiting for each
slice and 2 spares held by each lane) can be left unused at frame end. They
are never written and count in BLOCKS. Lists are therefore certain to stay
open only when the pool holds at least 96 blocks more than the frame links
beyond the first blocks. With a smaller margin, which lists are closed, DROPS
and BLOCKS are free, but a list is closed only after the pool's last block has
been granted.

Tail tables
~~~~~~~~~~~

At the end of the frame every tile's tail is written as a 32-bit word:
bits 31:6 the address of the tile's last block and bits 3:0 its count of
entries there (0 to 7, or 8 for a closed list). Bits 5:4 are zero. The word of
tile (tx, ty) stands at TAIL_BASE + 1024 (8 s + l) + 4 i, where:

- s = (tx mod 2) + 2 (ty mod 2) is the slice
- lx = tx >> 1 and ly = ty >> 1 are the slice-local tile
- l = (lx mod 4) + 4 (ly mod 2) is the lane
- i = (lx >> 2) + 16 (ly >> 1) is the lane-local tile

The tables fill 32 KB, written as 64-byte two-beat bursts. Their layout and
addresses do not depend on ``LANES``. At ``LANES`` = 4 each lane writes the
tables of the two eight-lane lanes whose tiles it holds.

Frames
~~~~~~

A frame runs from FRAME_START to the patch whose end-of-frame bit is set.
After that patch, ``patch_ready`` stays low until the next FRAME_START. The
block then writes every cached block and every tail table, and FRAME_DONE rises
when the writes have been answered. Blocks granted in one frame are never
reused in the next before the pool restarts, and a block granted before a frame
start is never used after it.

Memory BIST
-----------

One controller runs March C- (six elements: write 0; read 0 and write 1 going
up; read 1 and write 0 going up; read 0 and write 1 going down; read 1 and
write 0 going down; read 0) on all 70 macros at once, with every data bit
alike. The address runs 0 to 255, and a macro takes part while the address is
below its depth. MBIST_DONE rises at the end of the run, and MBIST_FAIL is the
OR of the fail bits. Both fall in the cycle in which BUSY rises for a new run.
A run takes at most 10,000 cycles.

.. list-table:: Macro numbers
   :header-rows: 1

   * - Number
     - Instance
     - Macro
   * - 0 to 2
     - ``u_split.u_pool0`` to ``u_pool2`` (pending-half pool bits 255:0, 511:256, 767:512)
     - ``fakeram7_64x256``
   * - 3 to 5
     - ``u_split.u_dbuf0`` to ``u_dbuf2`` (descriptor buffer bits 63:0, 127:64, 191:128)
     - ``fakeregfile_128x64``
   * - 6 + 16 s + 2 l
     - ``u_slice<s>.g_lane[l].u_lane.u_cache``, block cache of lane l of slice s
     - ``fakeregfile_128x64``
   * - 7 + 16 s + 2 l
     - ``u_slice<s>.g_lane[l].u_lane.u_tail``, tile tails of lane l of slice s
     - ``fakeram7_256x32``

The numbers above are those of the design as built, with eight lanes a
slice. With ``LANES`` = 4 a slice has 12 macros: bit 2 l of its fail bits is
the cache of lane l, bit 2 l + 1 its first tail macro, and bit 8 + l its second
tail macro (``g_lane[l].u_lane.g_tail_odd.u_tail``). Bits 12 to 15 are zero.

Each wrapper holds its macro as ``u_mem``, inside a generate block named after
the macro's size in the single-port wrappers (``u_pool0.g_64x256.u_mem``).

Scan
----

Every flop is a scan flop. Chains 0 to 7 are at the top (chain 7 holds the
``lite_clk`` flops), 8 to 15 in the split, and 16 + 12 s + c in slice s. Each
chain has at most 1,600 flops. The scan flops have only an inverted output, so
a chain inverts or not depending on its flop count. The chain list gives both.
