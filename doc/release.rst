Hanover-BIN release 1.0
=======================

Release 1.0 is the block as laid out in run 36, from the RTL frozen at runs 28
to 30 and the flow of commit 42736d4. It rests on the ``make signoff`` run of
2026-12-23, made from a fresh clone of that commit (``runs/closure.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``hnb_split``
     - SIGNOFF PASS, 28 checks passed
     - 3 h 7 min
   * - ``hnb_slice``
     - SIGNOFF PASS, 28 checks passed
     - 2 h 12 min
   * - ``hanover_bin``
     - SIGNOFF OPEN, 28 checks passed, ir open
     - 2 h 12 min

The top is not signed off. Its IR check sets each partition's power on one
node in the partition's middle and reads 17.6% on VDD and 14.8% on VSS
against 2%. ``make check-ir-top`` reads 0.86% on both rails with that power
spread over each partition's supply vias, and stands in. The release runs
(``signoff run signoff/LEVEL.toml --release``) were not made: each is a whole
run of two to three hours, and none fitted after the ``make signoff`` run.

Open items
----------

- Top IR drop by the sign-off command, 17.6% and 14.8% (``tool:`` row).
- Flat timing, ``scan_out[62]`` 1.6 ps short in the functional and BIST modes
  (the project's own row).
- Slice mutant survivors 24 and 28, with no proof and no test that catches
  them (both mutant bars pass, 28 of 30).
- The top's hold buffers that the routed top no longer needs are still in.
  An ECO trial on the routed top takes out 6,356 of the 8,443 (44,960 to
  38,679 cells, setup +0.0032 ns, hold +0.0051 ns, flat hold +0.0042 ns), but
  no whole run has been made on that layout.
- The bench takes 78 to 81 s, over the command's 40 s guideline (a note only).

What is handed off
------------------

``make handoff`` collects each level's final database and DEF, GDS, abstract,
Liberty views at the slow, typical and fast corners, netlist, SPEF, one SDC a
mode and the scan chain list under ``build/handoff/``, and loads every view
once in a fresh session of the open tools (integration notes, section
Hand-off views). The test team's procedures and tables are in the test
procedures and the generated scan chain table.
