Hanover-BIN integration notes
=============================

Hanover-BIN is delivered as one hard block, ``hanover_bin``, of
476.82 x 338.31 um in ASAP7 (161,313 um2, 1.409:1, the outline derived in the
plan from the routed partitions). It takes patches from the shader pipe on
its west edge, writes tile lists to L2 through a 256-bit AXI4 write master on
its east edge, and is programmed over an AXI4-Lite slave on the same edge.
Ports, registers and behaviour are specified in the Hanover-BIN interface
description. These notes cover what the chip must provide around the block.

Every level is routed to GDS. Both partitions are signed off, and the top is
open on one item of the sign-off command's IR check, as the last section says.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Functional and BIST
     - Scan shift
   * - ``core_clk``
     - south
     - 1.05 GHz (0.952 ns)
     - 100 MHz
   * - ``lite_clk``
     - east
     - 525 MHz (1.904 ns), ``core_clk`` divided by two
     - 100 MHz

The chip divides ``core_clk`` by two to make ``lite_clk``. Every rising edge of
``lite_clk`` must coincide with a rising edge of ``core_clk`` at the block's
pins, because the block times the two clocks together and has no synchronizer
between them. Skew between the two pins is the chip's to hold, and it is not
included in the block's 30 ps setup and 8 ps hold uncertainty. In scan shift
both pins carry the same 100 MHz clock.

Resets
------

Both resets are active low and synchronous to their own clock.

- ``core_rst_n`` acts four ``core_clk`` cycles after it is sampled, on the way
  in and on the way out. If it is first sampled high at edge *m*, the first
  transfer that a core port can accept is sampled at edge *m* + 5.
- ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles.
- ``core_rst_n`` is also ARESETn of the AXI4 write port. The chip must reset the
  L2 port with the same signal, so that both ends of the port leave reset
  together.
- ``lite_rst_n`` resets only the AXI4-Lite slave. It does not clear the
  registers, which are on ``core_clk``.

At power-up we expect both clocks to run and both resets to be held low, and
then released together after at least 16 ``core_clk`` cycles. Software can
access the registers from the first ``lite_clk`` edge after the core logic has
left reset.

Note that for the four cycles between the pin and the reset taking effect the
AXI4 valids keep their last value, so ``axi_awvalid`` and ``axi_wvalid`` can be
high while ARESETn is low. L2 is in reset then and ignores them. An AXI4
protocol checker on this port should apply its reset rules from four cycles
after ARESETn falls. This is listed as R22 in the design review.

A transfer open on the AXI4-Lite slave during a core reset is answered with
SLVERR, so the host never waits for a response that will not come. A write
begun before the core reset and still open then, or begun while the core logic
is held in reset, does not act (interface description, Lite reset). A lite reset
drops an open transfer without a response, so the host's AXI4-Lite port must be
reset with ``lite_rst_n``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``mbist_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 1.05 GHz and 525 MHz
   * - Memory BIST
     - 1
     - 0
     - 1.05 GHz and 525 MHz
   * - Scan shift
     - 0
     - 1
     - 100 MHz on both pins

Both mode pins are static in use. The functional mode times ``mbist_mode``
with the patch input's budget of 0.48 ns, setup and hold, to its register, and
the BIST mode holds it at 1. ``scan_en`` is timed in the shift mode only, with
the scan ports' budget of 4 ns at the 100 MHz shift clock, to the scan enable
of every scan flop and the test enable of every clock gate, setup and hold.
The functional and BIST modes hold it at 0, so it is not timed at speed and
does not meet 0.48 ns there: run 40, a trial layout of the partitions with it
free in the functional mode missed setup by 73 ps in the slice and 46 ps in
the split, at the clock gates' test enables, which are clocked about 180 ps
ahead of the registers. ``scan_en`` must therefore be settled for at least one
shift clock period (10 ns) before the core clock runs at speed, and must not
change while it does. ``mbist_mode`` may change only while ``stat_busy`` is
low.

A BIST run goes as follows:

#. Wait for ``stat_busy`` low, and raise ``mbist_mode``. The run starts by
   itself.
#. Wait for ``stat_mbist_done``. A run takes at most 10,000 cycles.
#. Read STATUS, the three MBIST fail registers and MBIST_CYCLES over
   AXI4-Lite, because the next core reset clears them.
#. Lower ``mbist_mode`` and apply a core reset before functional use, because
   the macros hold test patterns.

``scan_en`` is also the test enable of every clock gate, so every scan flop is
clocked while it is high.

Budgets
-------

The die ports take the specification's budgets, counted from the mean clock
arrival at the block's port registers (sign-off's convention). Inside the
block every partition pin is registered on both sides, and the partitions are
signed off against these budgets, as their SDCs give them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block or partition (ns)
   * - ``patch_*``, in and out
     - ``core_clk``
     - 0.480
   * - ``axi_*``, in and out
     - ``core_clk``
     - 0.380
   * - ``lite_*``, in and out
     - ``lite_clk``
     - 0.860
   * - ``stat_*``, out
     - ``core_clk``
     - 0.335
   * - ``scan_*`` in scan shift
     - both, 10 ns
     - 4.000
   * - Partition pins, in and out
     - ``core_clk``
     - 0.571 (60% of the period, the top's side)
   * - Slice ``scan_in``
     - ``core_clk``
     - 0.714 (75%, fed unregistered from the die's pins)

Every output drives 4 fF in the block's and partitions' constraints, and every
input is driven by a ``BUFx4`` (left out when the timing views are written).

Tie-offs
--------

- In functional use ``mbist_mode`` and ``scan_en`` are driven low. ``scan_in``
  can be tied low, and ``scan_out`` left open.
- ``patch_data[671:665]`` are reserved and ignored. We recommend driving them
  low.
- ``lite_wstrb`` is ignored, because every write writes the whole register.
- The slices' ``slice_phase`` pins are tied inside the block (``u_slice0`` to
  ``u_slice3`` take 0 to 3). The chip has nothing to connect there.

Edges and layers
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interfaces
   * - West
     - 674
     - Patch input
   * - East
     - 454
     - AXI4 write master (346), AXI4-Lite slave (106), ``lite_clk``, ``lite_rst_n``
   * - South
     - 137
     - ``core_clk``, ``core_rst_n``, status (5), ``mbist_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (128)
   * - North
     - none
     -

The block routes signals on M1 to M7 and puts its power mesh on M8 and M9,
which the chip's grid feeds from its bumps. The chip routes no signal over the
block. Pins are on M4 (west and east edges) and M5 (south edge), at least two
tracks apart. The core and its rows sit 0.54 um inside the die edge, and the
block's cells and wires stay inside the die, so the chip's own spacing to
neighbouring blocks is all the keep-out that it needs.

Inside the block the partitions route on M1 to M6. Over each slice every third
M6 track is kept for the top's broadcast and flush buses. The slice's abstract
leaves those tracks open and its flow blocks them. This matters to the chip
only if the slice abstract is reused elsewhere.

Power
-----

The block has one supply pair, VDD and VSS. The top runs an M8/M9 mesh and
drops to the partitions' M6 straps through M7 vias. The chip feeds the mesh
from bumps on a regular grid over the block, and sign-off takes those bump
sites as ideal sources.

- The static drop limit is 3% per rail (21 mV at the typical 0.70 V), shared as
  2% at the top and 1% in each partition.
- The drop in the chip's own grid and bumps above those sites is outside that
  budget.
- The 70 macros are taken at 154 mW in all (1.8 mW for each single-port and
  2.6 mW for each two-port macro, estimates).
- With the workload run's activity at the typical corner, the sign-off runs
  give the split 63.7 mW, each slice 114.2 mW (run 36) and the block 528.6 mW
  in all (run 38). These are estimates, since
  the macros' share rests on the figures above.

MBIST
-----

One controller at the top runs March C- on all 70 macros at once. Results are
read over AXI4-Lite in STATUS, MBIST_FAIL0 to MBIST_FAIL2 and MBIST_CYCLES,
with one fail bit for each macro. The register map is given in the interface
description, section Registers, and the macro numbers with their instance
names in section Memory BIST.

We run the procedure of section Modes on the block's routed netlists in a
four-state simulation, a clean run and runs with a stuck read data bit in one
macro of each type and in all 70 at once. Each fault is reported on its own
fail bits alone (run record MBIST on the assembled chip, on runs 33 and 35).

Scan
----

The block has 64 chains of at most 1,600 flops, each from ``scan_in[k]`` to
``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 6
     - top, ``core_clk`` flops
   * - 7
     - top, ``lite_clk`` flops
   * - 8 to 15
     - split partition
   * - 16 + 12 s to 27 + 12 s
     - slice s (0 to 3)

The scan flops have only an inverted output, so a chain inverts or not
depending on its flop count. The chain list is produced by the flow when it
stitches the chains after placement, one file for each level in
``build/<level>/``, with every chain's flops in shift order and whether the
chain inverts (``build/<level>/scan_chains.txt``). The scan shift simulation
(``make check-scan-shift``) shifts a pattern through all 64 chains of the
placed netlists and checks every chain's length, order and inversion.

Hand-off views
--------------

``make flow`` writes each level's views into ``build/<level>/``. Each Liberty
view is written in a session of its own, with one corner loaded and no driving
cell on the inputs, so that the fast view keeps the fast clock-to-output
delays.

``make handoff`` then copies the views of every level from its final layout
into ``build/handoff/<level>/``, one folder a level, with the memories'
abstracts beside them in ``build/handoff/memories/``. The final stage is named
by ``FINAL_STAGE`` (``11_final``). Every view is then read once in a fresh
session of the open tools, as we expect an integrator's first step to be, and
the target fails when any view does not load cleanly. The top reads the
partitions' views from the hand-off, so ``make handoff`` collects the
partitions first, and the top's collection fails where their copies no longer
match the build's files.

.. list-table::
   :header-rows: 1

   * - File
     - Copied from ``build/<level>/``
     - View
     - What it is for
   * - ``<level>.odb``
     - ``11_final.odb``
     - The final routed database
     - Reopening the layout in the layout tool, which alone reads this format
   * - ``<level>.def``
     - ``11_final.def``
     - The same layout as DEF
     - The routed layout for the open tools and for sign-off
   * - ``<level>.gds``
     - ``final.gds``
     - GDS
     - Tape-out. The top's stream holds both partitions and places the 70
       memories, whose cells are empty because the kit has no layout for them
   * - ``<level>.lef``
     - ``<level>.lef``
     - Abstract with the die, pins and obstructions
     - The chip floorplan (top), or the top's floorplan (partitions). The slice
       leaves every third M6 track open for the top's buses
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - The same names
     - Timing models at SS, TT and FF
     - Chip timing (top), or the top's timing (partitions)
   * - ``<level>.v``
     - ``final.v``
     - The routed netlist, with scan and MBIST in place
     - Gate-level simulation, equivalence and flat timing
   * - ``<level>.spef``
     - ``final.spef``
     - The flow's extracted parasitics
     - Timing at every corner, since the kit has one set of extraction rules
   * - ``<level>_signoff_SS.spef``, ``_TT``, ``_FF``
     - ``build/signoff/<level>/parasitics/``
     - The sign-off run's parasitics
     - Present only where a sign-off run was made on this same DEF
   * - ``<level>_func.sdc``, ``_mbist.sdc`` (top), ``_shift.sdc``
     - ``final_<mode>.sdc``
     - Constraints, one file a mode
     - Timing the netlist. Each file stands alone, with the port budgets
       resolved to reference pins and no file sourced
   * - ``<level>_scan_chains.txt``
     - ``scan_chains_final.txt``
     - The chain list of the final layout
     - Test pattern generation and the chip's chain stitching
   * - ``views.tsv``
     - Written by the collection
     - The list of files, with size, checksum and source
     - Checking that a delivery is complete and unchanged

The sessions and what each must show to pass:

.. list-table::
   :header-rows: 1

   * - Session
     - Tool
     - Passes when
   * - Database
     - The layout tool
     - The database reads without warnings and holds as many components, pins
       and nets as the DEF declares
   * - Layout
     - OpenROAD
     - The kit's LEFs, the memories', the partitions' (top) and the level's own
       abstract read without warnings, then the DEF. Every section of the DEF
       reads in full, the abstract matches the die and every pin in use and
       direction, every routing layer in use is obstructed, and the open M6
       tracks are every third one over a slice and none elsewhere
   * - GDS
     - KLayout
     - The stream has one top cell of the level's name, the die's outline, every
       DEF master placed as often as the DEF places it, no empty cell but the
       memories, 70 memories in the top's tree, and at the top each
       partition's cell with the outline and placements of its own stream
   * - Liberty
     - OpenSTA
     - All three corners read without warnings, in one session, and each has
       the abstract's signal pins with the same directions, and timing arcs
   * - Constraints, one session a mode
     - OpenSTA
     - The netlist links with no cell missing, the SDC reads without a warning,
       the clocks are those of the level, and the setup check is empty. The
       functional session also matches the netlist's ports against the
       abstract's signal pins
   * - Scan chains
     - OpenSTA
     - The list has the level's chains, with their ports and scan flops in the
       netlist and at most 1,600 flops a chain
   * - Parasitics, one session a SPEF
     - OpenSTA
     - The SPEF reads without an unmatched net or pin, and every driver of a
       loaded net is annotated. The top reads the partitions as their
       Liberty views. The session then prints the functional setup slack at
       SS, which it does not judge

On the layout of run 35, ``make handoff`` passed all 31 sessions of the three
levels, three of them the collection itself (``runs/handoff_views.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hnb_split``
     - ``hnb_slice``
     - ``hanover_bin``
   * - Components, pins, nets (DEF and database)
     - 164,308, 925, 82,552
     - 144,631, 665, 65,298
     - 130,022, 1,267, 46,615
   * - Open M6 tracks in the abstract
     - 0 of 4,995
     - 810 of 2,430
     - 0 of 5,244
   * - Memories in the GDS tree
     - 6
     - 16
     - 70
   * - Liberty signal pins and arc sets, each corner
     - 923, 1,832
     - 663, 1,278
     - 1,265, 2,462
   * - Chains, flops, longest chain
     - 8, 12,400, 1,550
     - 12, 17,545, 1,463
     - 8, 11,169, 1,583
   * - Unannotated drivers, all on unloaded nets
     - 89
     - 15
     - 128
   * - Functional setup slack at SS with the flow's SPEF (OpenSTA)
     - +11.73 ps
     - +4.59 ps
     - +7.94 ps

The sign-off parasitics were present for the top only, from its electrical
sign-off run on the same DEF. Its SS, TT and FF files are one file, byte for
byte. They read with 138 unannotated drivers, all on unloaded nets, and the
same session gives +42.53 ps where the flow's SPEF gives +7.94 ps. The sign-off
SPEF holds 12% less capacitance over all its nets (159.9 pF against 181.8 pF,
summed from the two files) and ten nets fewer. We have not traced the slack
difference further than that.

``make handoff-case`` puts one fault at a time into a copy of one view, in
fourteen cases (all on the split but the slice's kept M6 tracks), and passes
only when that view's load fails on the fault put in. It passed all fourteen
on the same layout.

Some limits of the hand-off as it stands:

- In the scan shift mode, OpenSTA 3.1.0 turns off the clock gates' CLK to GCLK
  arc when ``scan_en`` is held at 1, so the flops behind a gate lose their
  rising clock edge. The shift SDC as handed off then leaves 20,522 endpoints
  unconstrained in the split, 19,045 in the slice and 20,584 at the top. The
  check notes that count and checks the mode again with the constant on the
  scan flops' enables alone, where no endpoint is left unconstrained. An
  integrator who times scan shift in OpenSTA needs the same step.
- The SDC files name the slow buffer's library in their driving cells, so we
  read them against the slow libraries. We have not read them against the
  others.
- The memories have no layout in the kit. Their cells in every GDS are empty,
  so the stream is not complete for tape-out.
- The sign-off run's parasitics are taken only when that run's record gives the
  same DEF checksum as the collected DEF. The partitions had no such run on
  run 35, so their folders hold the flow's SPEF alone.

Sign-off state
--------------

Release 1.0 rests on the ``make signoff`` run on run 36 for the partitions and
on the top's whole run on run 38 (``runs/closure.rst``, ``doc/release.rst``).
The ``make signoff`` run on run 39 (commit a91dbc6, the top with one output
net routed again) gives the same verdicts.

- The split and the slice say SIGNOFF PASS: timing in every mode at both
  corners, slew, LVS, DRC, IR drop (0.77% and 0.87% at most against 1%),
  equivalence, the testbench, coverage and mutants among 28 checks each. Their
  release runs say SIGNOFF PASS as well.
- The top passed 28 checks, timing, LVS, DRC on the merged GDS and levels
  among them, and says SIGNOFF OPEN. Its IR check sets each partition's power
  on one node and reads 17.6%. Our own check, with that power spread over
  each partition's supply vias, reads 0.86% on both rails against the top's 2%.
  Its hold slack at the fast corner is +1.0 ps by the sign-off run.
- Flat timing across the levels meets setup and hold in every scene on run 39
  (+0.0032 and +0.0041 ns). On run 38 ``scan_out[62]`` was 1.6 ps short in the
  functional and BIST modes, because flat timing counts the output budgets
  from a clock arrival 21 ps earlier than the block's own registers; from
  run 39 on the top's ECO gives its output paths 25 ps of margin.
- MBIST passes on all 70 macros in the four-state simulation of the assembled
  chip's routed netlists, and injected faults are reported on their own bits.
- The SRAM macros have typical views and empty layouts only, so every macro
  timing and power figure is an estimate, and the GDS is not complete for
  tape-out.
