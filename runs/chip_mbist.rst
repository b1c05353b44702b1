MBIST on the assembled chip
===========================

Until now the BIST procedure had run on netlists only in the sign-off
command's two-state netlist simulation, one level at a time: the top's
netlist beside the partitions' RTL, or a partition's netlist in every place
of its own (first sign-off runs, section Netlist simulation). No run had
put the routed netlists of all three levels together, and none had started
them from X.

``make check-chip-mbist`` now does that. It links the top's routed netlist
with the split's once and the slice's four times, adds the macros' models and
the kit's cell models, and runs the four-state simulator with no delays. No
RTL takes part. The bench is written by ``checks/chip_mbist.tcl`` from the
top's ports and follows the BIST procedure of the integration notes (section
Modes):

- ``core_clk`` at 0.952 ns and ``lite_clk`` at twice that, rising with the
  odd core edges, ``scan_en`` held low and every other input at rest.
- Both resets low for 16 core edges, then STATUS read as zero.
- ``mbist_mode`` raised, so that a run starts by itself. STATUS is polled
  until MBIST_DONE shows with BUSY low, and MBIST_FAIL0 to MBIST_FAIL2 and
  MBIST_CYCLES are read.
- A second run started by CTRL.MBIST_START (OKAY expected) and read in the
  same way. Its MBIST_CYCLES must equal the first run's.

A run passes only when STATUS and ``stat_mbist_fail`` agree with the expected
fail bits, every fail bit matches, no read is unknown and both runs finish
within 10,000 cycles of ``stat_busy`` rising. The macro models also trace
their accesses during the first run, and all 70 must take five writes and
five reads of every address below their depth, the first element in address
order. A run that still shows known status and lite outputs after the first
edge fails too, since it did not start from X.

The clean run is followed by four fault runs, each one simulation, with a
read data bit stuck through the fault package. Three put one fault in each
macro type, in the split's pool and in two different slices. The fourth puts
the fault in every macro's ``u_mem`` and must see all 70 fail bits, so that
no macro's fail path through the netlists is left untested.

Result
------

We ran the check on the top of run 35 with the partitions of run 33, copied
into a build folder of its own, at commit 984a178. Every run passed. One
simulation took 29 to 35 s on one simulating thread and one build thread,
and the whole check 158 s, with at most 1.8 GB resident.

::

  chip mbist: clean mode: MBIST_CYCLES 2577, stat_mbist_done 2578 cycles after stat_busy, 258 polls, fail bits 000000000000000000, STATUS 08: pass
  chip mbist: clean access: 70 macros traced
  chip mbist: cache: read data bit 41 of u_slice2.g_lane[3].u_lane.u_cache stuck at 0, expected on macro 44
  chip mbist: cache MBIST_START: MBIST_CYCLES 2577, stat_mbist_done 2578 cycles after stat_busy, 257 polls, fail bits 000000100000000000, STATUS 18: pass
  chip mbist: every: read data bit 31 of u_mem stuck at 0, expected on every macro
  chip mbist: clean run and 4 fault runs passed

.. list-table:: Runs of the check (top of run 35, partitions of run 33)
   :header-rows: 1

   * - Run
     - Fault
     - Fail bits read (both BIST runs)
     - MBIST_CYCLES
     - Time
   * - clean
     - none
     - none
     - 2,577
     - 31 s
   * - pool
     - ``u_split.u_pool1``, bit 130 stuck at 1
     - macro 1 alone
     - 2,577
     - 31 s
   * - cache
     - ``u_slice2.g_lane[3].u_lane.u_cache``, bit 41 stuck at 0
     - macro 44 alone
     - 2,577
     - 35 s
   * - tail
     - ``u_slice3.g_lane[7].u_lane.u_tail``, bit 17 stuck at 1
     - macro 69 alone
     - 2,577
     - 29 s
   * - every
     - every macro, bit 31 stuck at 0
     - all 70
     - 2,577
     - 29 s

.. list-table:: The BIST procedure on netlists, before and after
   :header-rows: 1

   * -
     - Before
     - After
   * - Netlists
     - one level's, the others as RTL (runs 26, 29 and 30)
     - all three levels' routed netlists (runs 33 and 35)
   * - States
     - two, from random values and from all ones
     - four, from X
   * - Faults
     - the bench's three, one of each macro type
     - one of each macro type, and all 70 at once
   * - Simulator
     - the sign-off command's, on the bench
     - the project's four-state check, on a bench of its own

The README's table of targets and results gives 2,580 cycles from the bench's mbist run
on the RTL, counted from the first edge that sees the mode high. Here the
count starts at ``stat_busy``, which by the register code rises a few cycles
after that edge.

Runs that must fail
-------------------

We gave the check bad inputs by hand, through the make target where a make
variable carries the input and with the simulator on an edited file list
otherwise. Each run failed with its reason printed:

- a fault in ``u_split.u_pool1`` expected on macro 2 (bit 1 was read);
- a fault in ``u_split.u_pool9``, which matches no macro (all fail bits zero);
- a top netlist with slices 2 and 3's fail pins swapped (the cache fault
  showed on macro 60, not 44);
- a slice netlist with one tail macro's chip enable tied low (fail bits and
  STATUS read unknown, and 66 macros traced);
- registers started at 0 (the start from X check);
- a time-out of 10 s (exit 124), and a build folder with no netlist;
- a macro number of 70 or ``4x`` (refused before the run).

Not checked
-----------

- The runs have no delays. They show the BIST logic of the netlists and its
  wiring between the levels, not timing. The two clocks' coinciding edges
  are ordered only by the clock trees' cells within one time step, so hold
  and the lite to core crossing are left to the timing checks.
- The fault package models only a read data bit stuck at one value at every
  address. Address decoder, coupling, transition and write faults are not
  injected, and neither are two faults in different macros at once.
- The check ran on the layouts of runs 33 and 35. The layouts with the new
  outline have not been through it yet.
