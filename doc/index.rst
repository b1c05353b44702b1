Hanover-BIN
===========

Hanover-BIN is the tessellation tile binner of the GPU, built in ASAP7 at
1.05 GHz as one top level with a split partition and four bin slices.

- `Interface <interface.html>`_: ports, registers and behaviour.
- `Partition links <links.html>`_: the links between the top and its
  partitions.
- `Implementation plan <plan.html>`_: sizes, floorplan, clocking, test and
  power.
- `Design review <design_review.html>`_: findings, fixes and the tests that
  cover them.
- `Integration notes <integration.html>`_: what the chip provides around the
  block.
- `Test procedures <test.html>`_: the memory BIST procedure over AXI4-Lite with
  the register map of the 70 macros.
- `Scan chains <scan_chains.html>`_: the 64 chains with their ports, clocks and
  lengths, and the shift protocol (generated).
- `Release 1.0 <release.html>`_: the verdicts it rests on and its open items.
