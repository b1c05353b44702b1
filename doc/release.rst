Hanover-BIN release 1.0
=======================

Release 1.0 is the block with the partitions as laid out in run 36 and the top
as laid out in run 38, from the RTL frozen at runs 28 to 30. Run 38 is run
36's top with the hold buffers taken out that its routed layout does not need
(flow of commit 2f0b929). The partitions rest on the ``make signoff`` run of
run 36, made from a fresh clone of commit 42736d4, and the top on its whole
run on run 38 (``runs/closure.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``--record``)
     - Release run (``--release``)
   * - ``hnb_split``
     - SIGNOFF PASS, 28 checks passed (run 36, 3 h 7 min)
     - SIGNOFF PASS, 29 checks passed (run 36, 51 min on five cores)
   * - ``hnb_slice``
     - SIGNOFF PASS, 28 checks passed (run 36, 2 h 12 min)
     - SIGNOFF PASS, 29 checks passed (run 36, 34 min on five cores)
   * - ``hanover_bin``
     - SIGNOFF OPEN, 28 checks passed, ir open (run 38, 59 min on ten cores)
     - SIGNOFF FAIL, 29 checks passed, ir failed (run 38, 63 min on ten cores)

The release runs of the partitions ran side by side on run 36 rebuilt from
the committed flow on a new machine, and compared every figure with the
record (record check, 22 of 22). The top's release run ran on run 38 after its
whole run, with both partitions' release runs in place for the levels check.

The top's release run fails on ir alone: the release bars let no item stay
open, and ir is the one open item of the top's whole run. Its record check
matched all 23 figures of that run. The top is not signed off. Its IR check sets each partition's power on one
node in the partition's middle and reads 17.6% on VDD and 14.8% on VSS
against 2%, on run 36 and on run 38 alike. ``make check-ir-top`` reads 0.86%
on both rails on run 38 with that power spread over each partition's supply
vias, and stands in.

After the release
-----------------

Run 39 (commit a91dbc6) changes only the top: its ECO stage gives the output
paths 25 ps of setup margin, and on this layout routed one net of
``scan_out[62]``'s path again, with no cell changed. ``make signoff`` from a
fresh clone of that commit with an empty build folder gives the same verdicts
as the release: split and slice SIGNOFF PASS, the top SIGNOFF OPEN with ir
alone open under its ``tool:`` row (``runs/closure.rst``). No release run was
made on run 39.

Open items
----------

- Top IR drop by the sign-off command, 17.6% and 14.8% (``tool:`` row).
- Flat timing, ``scan_out[62]`` 1.6 ps short in the functional and BIST modes
  (the project's own row). Closed after the release by run 39, below.
- Slice mutant survivors 24 and 28, with no proof and no test that catches
  them (both mutant bars pass, 28 of 30). A further search for a sequence that
  shows either one found none (``runs/slice_mutants.rst``).
- The top's sign-off hold slack is +1.0 ps at the fast corner on run 38. The
  flow's own extraction prices some clock nets apart from the sign-off run's
  (18 ps on the paths from ``lite_clk`` to ``core_clk``), and the cause of
  that difference is not found.
- The bench took 41 s in the slice's release run and 46 s in the top's whole
  run, over the command's 40 s guideline (a note only).

What is handed off
------------------

``make handoff`` collects each level's final database and DEF, GDS, abstract,
Liberty views at the slow, typical and fast corners, netlist, SPEF, one SDC a
mode and the scan chain list under ``build/handoff/``, and loads every view
once in a fresh session of the open tools (integration notes, section
Hand-off views). On run 38 it loaded 34 views and all 34 passed. The test
team's procedures and tables are in the test procedures and the generated scan
chain table.
