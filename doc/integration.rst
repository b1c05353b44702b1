Hanover-BIN integration notes
=============================

Hanover-BIN is delivered as one hard block, ``hanover_bin``, of
476.82 x 338.31 um in ASAP7 (161,313 um2, 1.409:1, the outline derived in the
plan from the routed partitions). It takes patches from the shader pipe on
its west edge, writes tile lists to L2 through a 256-bit AXI4 write master on
its east edge, and is programmed over an AXI4-Lite slave on the same edge.
Ports, registers and behaviour are specified in the Hanover-BIN interface
description. These notes cover what the chip must provide around the block.

Every level is routed to GDS and the RTL is frozen. No level is signed off yet;
the last section says what is open.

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

A core reset while the AXI4-Lite slave has a transfer open is answered with
SLVERR, so the host never waits for a response that will not come. A lite reset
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

Both mode pins are static and are timed with the patch input's budget of
0.48 ns. ``mbist_mode`` may change only while ``stat_busy`` is low.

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
  give the split 63.7 mW (run 33), each slice 113.4 mW (run 29) and the top's
  own cells 8.3 mW (run 34), about 526 mW in all. These are estimates, since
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

``make flow`` builds these views for each level into ``build/<level>/`` from
the routed layout. Each Liberty view is written in a session of its own, with
one corner loaded and no driving cell on the inputs, so that the fast view
keeps the fast clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partitions
   * - GDS
     - ``final.gds``, merged with both partitions and the macros
     - ``final.gds``, each partition alone
   * - LEF abstract
     - ``hanover_bin.lef``, for the chip floorplan
     - ``hnb_split.lef``, ``hnb_slice.lef``, for the top's floorplan
   * - Liberty timing model
     - ``hanover_bin_slow.lib``, ``_typical``, ``_fast``, for chip timing
     - the same per partition, for the top's timing
   * - Verilog netlist
     - ``final.v``, with scan and MBIST in place
     - ``final.v``, with scan and MBIST in place
   * - SPEF
     - ``final.spef``, the routed top with the partitions as blocks
     - ``final.spef``, each routed partition
   * - SDC
     - ``final_func.sdc``, ``final_mbist.sdc``, ``final_shift.sdc``
     - ``final_func.sdc``, ``final_shift.sdc``, with the partition budgets
   * - Scan chains
     - ``scan_chains_final.txt``: chain, ports, length, first and last flop
     - the same per partition

Not signed off
--------------

Nothing is signed off yet. The pending list in ``signoff/pending`` gives every
known miss with its figure, and the run records in ``runs/`` give the state of
the whole sign-off runs (``runs/closing_runs.rst`` for the latest).

- Every level routes clean and meets setup and hold in every mode at both
  corners (split and slice run 33, top run 34), and so does flat timing across
  the levels (setup +0.0016 ns, hold +0.0059 ns).
- The split's whole sign-off run passed 26 checks, LVS, DRC, IR drop, timing,
  slew and the netlist simulations among them, and failed only its mutant
  check, which its function checks pass since the testbench's edges case. The slice's whole run (run 29) passed LVS, DRC, IR drop and timing;
  its slew and port buffer misses are fixed in the flow since. The top's whole
  run on run 34 passed timing, LVS and DRC; two ports without a buffer are fixed in
  the flow since (run 35).
- The sign-off command's IR check sets each partition's power on one node in
  its middle. Our own check, with that power spread over each partition's
  supply vias, reads 0.90% at the top against its 2% share.
- The testbench passes all twelve runs on the RTL, and MBIST passes on all 70
  macros in the netlist simulation of every level, with injected faults
  reported on the right macros.
- The scan shift simulation and the four-state reset check pass on the routed
  netlists of every level.
- Sizes in these notes are plan figures unless a run is named. The design
  review table gives the state of every finding.
