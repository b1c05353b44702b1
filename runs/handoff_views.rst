Hand-off views of run 35
========================

We ran ``make handoff`` on a copy of the run 35 layout of every level, in a
build folder of its own, with the top's electrical sign-off run on the same
DEF copied under its ``signoff/`` folder. The sessions ran one at a time. The
whole target took 17 to 18 minutes a run.

The first run
-------------

The first run, at commit f02625c, passed 28 sessions and failed the three that read the top's
sign-off parasitics. Each stopped on its annotation step before printing a
result:

::

  Error 100: handoff_spef.tcl line 1, unsupported object type Port.
  FAIL hanover_bin signoff-FF: the session ended with 1 before its result (124 is the time-out)

The sign-off SPEF leaves 138 drivers unannotated where the flow's leaves 128,
and at least one of them is a top port, whose net the timer will not look up
from the port itself. The check now finds a port's net by the port's name. The same
run also showed that the summary line counted only the sessions that had
printed a result, so it read 28 loaded and none failed beside three failed
sessions. It now counts a log without a result line as failed, and the target
still failed that run through the sessions' own status.

During development the shift mode's setup check found 20,522 unconstrained
endpoints in the split, although every register clock pin had a clock. With
``scan_en`` held at 1, OpenSTA turns off the CLK to GCLK arc of every clock
gate (``report_disabled_edges`` lists it as ``CLK GCLK constant SE=1``). With
the constant on the scan flops' enables alone, none was left. The check keeps
the first count as a note and judges the second.

The last run
------------

At commit 254d4b4 all 31 sessions passed. The netlist's ports were then matched
against the abstract in each level's functional session, and the top's
collection made to refuse partition views that are no longer copies of the
build's. At commit c18b68f all 31 sessions passed again with the same figures,
three of them the collection itself (``build/handoff/handoff.txt``):

::

  loaded hnb_slice layout: pass; 144631 components, 665 pins, 65298 nets, die 171.072 x 155.520 um, 665 abstract pins, M6 tracks open 810 of 2430
  note hanover_bin gds: hnb_split matches its own stream
  loaded hanover_bin gds: pass; 130022 placements of 205 masters, 70 memories, outline 469.908 x 335.610 um
  note hanover_bin mode-shift: 20584 endpoints unconstrained with scan_en held at 1 on the clock gates
  loaded hanover_bin mode-func: pass; 44093 cells, 1265 ports, mode func, clocks core_clk 952 ps, lite_clk 1904 ps
  loaded hanover_bin parasitics: pass; 44093 cells, 0 unmatched, 128 unannotated drivers all on unloaded nets, func setup slack 7.94 ps
  loaded hanover_bin signoff-SS: pass; 44093 cells, 0 unmatched, 138 unannotated drivers all on unloaded nets, func setup slack 42.53 ps
  handoff: 31 sessions, 31 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Sessions
     - First run
     - Last run
   * - Collection, database, layout, GDS, Liberty
     - 15 of 15 passed
     - 15 of 15 passed
   * - Constraints, one a mode
     - 7 of 7 passed
     - 7 of 7 passed
   * - Scan chains
     - 3 of 3 passed
     - 3 of 3 passed
   * - Flow parasitics
     - 3 of 3 passed
     - 3 of 3 passed
   * - Top's sign-off parasitics, SS, TT and FF
     - 0 of 3, stopped on a port
     - 3 of 3 passed
   * - Summary line
     - 28 loaded, 0 failed
     - 31 sessions, 31 passed

``make handoff-case`` then passed all fourteen of its faults on the same
hand-off, each failing its load with the expected line, for example:

::

  failed as expected: abstract_track on hnb_slice
  FAIL hnb_slice layout: 809 M6 tracks open of 2430, 810 expected (every third over a slice, none elsewhere)
  failed as expected: parasitics_drop on hnb_split
  FAIL hnb_split parasitics: 1 drivers of loaded nets have no parasitics, such as {bist_fail\[0\]$_DFF_P_/QN}

What went unchecked
-------------------

- The partitions had no sign-off run on run 35, so only the top's sign-off
  parasitics were read. Those three files are the same file.
- The functional setup slack that the parasitics sessions print is not judged.
  With the sign-off SPEF the top reads +42.53 ps against +7.94 ps with the
  flow's. Summed over all nets, the sign-off SPEF holds 159.9 pF and 46,478
  nets, the flow's 181.8 pF and 46,488 nets. We have not traced the slack
  difference further.
- The constraints were read against the slow libraries only.
- The GDS check counts placements by master and compares each partition's
  cell with its own stream by outline and placements. It does not compare
  shapes, and the memories' cells are empty because the kit has no layout
  for them.
- The netlist is not compared with the DEF cell for cell. It is read against
  the Liberty views, the constraints, the chain list and the SPEF.
- The runs were on a copy of the run 35 layout. The scripts take every path
  from the build folder, but they have not yet run on the layout that the main
  build is making with the new outline.
