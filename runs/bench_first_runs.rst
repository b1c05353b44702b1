First testbench runs
====================

The first runs of the whole-chip testbench against the complete RTL failed
every one of the twelve runs on the same check:

::

  BENCH FAIL: core reset sampled at edge 1: at edge 25 patch_ready 0 awvalid 0 wvalid 0 bready 1

Cause
-----

The testbench read the design's outputs in ``always @(posedge core_clk)``
blocks. In Verilator such a block can run after the design's nonblocking
updates of the same edge, so the testbench saw a flop's new value at the very
edge where it changed. A four-stage reset pipeline with one flop behind it,
displayed from such a block, showed the flop's new value at its own edge, so
``axi_bready`` seemed to change one cycle early around every core reset. The
design followed the interface description.

Fix
---

The testbench now samples every output at three quarters of the period and
drives every input an eighth of a period after the edge. A small self-test of
this clocking (a flop behind a four-stage reset pipeline) passes, and a
variant that samples just after the edge fails with 31 errors. After the fix
the reset window checks (outputs quiet from edge n + 5 to m + 4) pass.

Figures of the same runs
------------------------

The other failures of those runs were throughput misses, which the workload
rate and split budget records follow up.

.. list-table::
   :header-rows: 1

   * - Run
     - First runs
     - After the sampling fix (commit a8b2acb)
   * - workload, entries per 1,000 cycles
     - 2,643
     - 2,643
   * - small, descriptors per 1,000 cycles
     - 480 (write-port bound case)
     - 1,001 (one-tile patches)
   * - deep, split passes per 1,000 cycles
     - 513 (write-port bound case)
     - 877
   * - runs passing
     - 0 of 12
     - 10 of 12

The small and deep cases were also redesigned, since the first ones were
limited by write beats and did not measure the split.
