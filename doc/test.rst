Hanover-BIN test procedures
===========================

These notes are for the test team. They give the memory BIST procedure over
AXI4-Lite with the register map of the 70 macros, and point to the scan chain
page for the shift protocol. We wrote the procedure from the RTL, the
Hanover-BIN interface description and the testbench. Where a behaviour below is
exercised by a testbench run, the run is named. Where it is not, we say so.

Memory BIST
-----------

One controller at the top runs March C- on all 70 macros at once, with every
data bit of a word alike. Its address runs from 0 to 255 in every element, and
a macro takes part while the address is below its depth. Each macro's wrapper
compares every read and holds a sticky fail flop, which each run clears before
its first read.

Starting a run
~~~~~~~~~~~~~~

``mbist_mode`` is a pin, not a register. A run starts in one of two ways.

- By the pin. The first core cycle that samples ``mbist_mode`` high, after it
  was low or after a core reset, starts a run by itself, provided BUSY is low.
  No register write is needed.
- By CTRL.MBIST_START. Writing 0x4 to CTRL (offset 0x000) starts a run when
  ``mbist_mode`` is high and BUSY is low, and the write gets OKAY. Otherwise the
  bit is ignored and the write gets SLVERR. This is how a second run is started
  with the pin still high.

The procedure we expect on the tester is below, and the register accesses
that it makes are in the table after it.

#. Wait for BUSY low, on ``stat_busy`` or STATUS bit 0.
#. Drive ``mbist_mode`` high. ``scan_en`` stays low. Both clocks run at their
   functional rates (0.952 ns and 1.904 ns).
#. Poll STATUS (offset 0x004) until bit 3, MBIST_DONE, is set, or watch
   ``stat_mbist_done``. STATUS reads 0x01 while the run goes on.
#. Read STATUS bit 4 (MBIST_FAIL), MBIST_FAIL0 to MBIST_FAIL2 and
   MBIST_CYCLES, as described below.
#. For a further run, write CTRL.MBIST_START and poll again.
#. Drive ``mbist_mode`` low and apply a core reset of at least 16 core cycles
   before functional use, because the macros hold test patterns.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Offset
     - Value
     - Response
   * - Start a further run
     - write CTRL
     - 0x000
     - 0x0000_0004 (MBIST_START)
     - OKAY with ``mbist_mode`` high and BUSY low, else SLVERR and no run
   * - Poll
     - read STATUS
     - 0x004
     - 0x01 during the run, 0x08 after a passing run, 0x18 after a failing one
     - OKAY
   * - Fail bits
     - read MBIST_FAIL0, MBIST_FAIL1, MBIST_FAIL2
     - 0x040, 0x044, 0x048
     - one bit for each failing macro (register map below)
     - OKAY
   * - Cycle count
     - read MBIST_CYCLES
     - 0x04C
     - cycles of the last run
     - OKAY

The STATUS values assume that FRAME_DONE, POOL_EXHAUSTED and AXI_ERROR are
clear, as they are after a core reset.

While ``mbist_mode`` is high, ``patch_ready`` stays low and FRAME_START is
refused with SLVERR. The mbist run offers a patch throughout its BIST runs and
fails if ``patch_ready`` rises.

Run length
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interval
     - Core cycles
     - Source
   * - First edge that samples ``mbist_mode`` high to ``stat_mbist_done`` high
     - 2,580 (2.46 us at 0.952 ns)
     - bench figure, mbist run (``make bench-one RUN=mbist``, ``FIGURE mbist_cycles 2580``)
   * - The same, with a stuck-at fault in one macro
     - 2,580 in each of three runs
     - bench, mbist_fault run (``make bench-one RUN=mbist_fault``)
   * - Limit
     - 10,000
     - specification

Counted from the edge that samples the pin high, the start pulse follows one
cycle later. The controller then takes one cycle to leave idle and one clear
cycle, runs the 2,560 operations (10 for each of 256 addresses) and waits 16
cycles after its last read, and STATUS.MBIST_DONE is set one cycle after the
wait, which makes 1 + 1 + 1 + 2,560 + 16 + 1 = 2,580. The wait covers the fail
bits' path back from the partitions, which the mbist run measures at 7 cycles
at most from a read to its fail bit at the controller.

MBIST_CYCLES counts the cycles in which the controller is out of idle: the
clear cycle, the 2,560 operations and the 16-cycle wait, 2,577 by the RTL's
sequence. The mbist run checks that it lies within 32 cycles of the bench's own
count of 2,580, and does not print the value. We suggest that the tester
polls with a time-out of 10,000 core cycles.

Reading and clearing the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - After a run
   * - 0x004
     - STATUS
     - Bit 0 BUSY low, bit 3 MBIST_DONE high, bit 4 MBIST_FAIL high when any fail bit is set
   * - 0x040
     - MBIST_FAIL0
     - Fail bits of macros 0 to 31
   * - 0x044
     - MBIST_FAIL1
     - Fail bits of macros 32 to 63
   * - 0x048
     - MBIST_FAIL2
     - Bits 5:0, fail bits of macros 64 to 69; bits 31:6 read zero
   * - 0x04C
     - MBIST_CYCLES
     - Cycles of the last run

A macro's fail bit is set when any read of that macro in the run returned a
word other than the one expected. MBIST_DONE, MBIST_FAIL and the three fail
registers take their values in the same cycle, and BUSY falls in that cycle
too, so a read after MBIST_DONE is seen gives the run's whole result. A
passing run reads STATUS 0x08 and zero in all three fail registers, and a run
with a fault reads STATUS 0x18 with one bit set (mbist and mbist_fault runs).

The result registers are read-only. A write to them changes nothing and gets
SLVERR. They are cleared as follows.

- A core reset clears all of them. A lite reset clears none.
- A new run clears STATUS.MBIST_DONE and STATUS.MBIST_FAIL and restarts
  MBIST_CYCLES from zero in the cycle in which BUSY rises, and clears the
  wrappers' fail flops before its first read. MBIST_FAIL0 to MBIST_FAIL2 keep the previous run's bits
  until the new run ends, and then take the new run's bits.
- CLEAR_ERROR does not touch them. It clears only POOL_EXHAUSTED and
  AXI_ERROR.

The results must therefore be read before the next run ends or the next core
reset.

Runs outside BIST mode and under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What the RTL does
     - Testbench
   * - MBIST_START with ``mbist_mode`` low
     - The bit is refused with SLVERR and no run starts. The other bits of the write still act.
     - mbist run, first write; twoframe run, beside FRAME_START at the first frame's start and beside CLEAR_ERROR between frames, where it also checks that BUSY and MBIST_DONE stay low
   * - MBIST_START while BUSY is high
     - Refused with SLVERR, during a frame and during a run. A run in progress is not restarted.
     - twoframe run, in mid-frame beside FRAME_START and beside CLEAR_ERROR; mbist run, alone and in pairs during a run, where MBIST_CYCLES shows no restart
   * - FRAME_START in BIST mode
     - Refused with SLVERR, during a run and after it.
     - mbist run
   * - ``mbist_mode`` falls during a run
     - The controller does not look at the pin once the run has started, so the run goes on to its end and sets its result as usual. The interface description does not allow this change while BUSY is high.
     - not tested
   * - ``mbist_mode`` rises while BUSY is high
     - No run starts, and none starts by itself later, because the rise has passed. MBIST_START is needed once BUSY is low. The interface description does not allow this change either.
     - not tested
   * - Core reset during a run
     - Four core cycles after the pin is sampled low, the controller returns to idle and drops the BIST enables, and the wrappers' fail flops, the fail registers, MBIST_CYCLES and STATUS are cleared. The run is abandoned and MBIST_DONE stays low. As for any core reset, the slave then accepts no new transfer and answers those that it has accepted with SLVERR until the core leaves reset.
     - mbist run, third run, ended by a core reset with ``mbist_mode`` falling as the reset ends. It checks that the status outputs are low and that STATUS and MBIST_FAIL0 read zero. MBIST_FAIL1, MBIST_FAIL2 and MBIST_CYCLES are not read after that reset.
   * - ``mbist_mode`` held high through a core reset
     - The record of the pin's last value is reset too, so a new run starts by itself once the core has left reset.
     - not tested
   * - Lite reset during a run
     - The controller and the registers are on ``core_clk`` and are not reset, so the run goes on. Only a transfer in progress on the slave is dropped.
     - not tested

Macro register map
~~~~~~~~~~~~~~~~~~

Macro n has fail bit n, which is bit n mod 32 of MBIST_FAIL0, MBIST_FAIL1 or
MBIST_FAIL2 for n below 32, below 64 and from 64 on. The instance paths are
those of the routed netlists. The numbering is that of the interface
description, section Memory BIST. The mbist_fault run injects a stuck-at fault
into macros 1, 44 and 69 in turn and finds each one's bit set alone.

.. include:: mbist_macros.inc

Scan
----

The scan chains and the shift protocol are on the page Scan chains, which
``make chain-table`` generates from the routed netlists and chain lists.

In shift the constraints take ``scan_in`` and ``scan_en`` as arriving up to
4.0 ns after a rising edge of their chain's clock, and ``scan_out`` as needed
4.0 ns before the next rising edge, each counted from the mean clock arrival
at the registers (implementation plan, section Port budgets). A tester that
changes its scan inputs early in the 10 ns period and strobes the scan outputs
late in it stays inside those budgets.

The scan shift simulation (``make check-scan-shift``) shifts a pattern through
every chain of the netlists. We did not run it for these notes. The project
has no capture procedure or pattern set yet, so these notes cover the shift
alone.

Checks of these pages
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make macro-table``, ``make chain-table``
     - Write the macro table and the scan chain page into ``doc/`` from the build.
   * - ``make check-macro-table``, ``make check-chain-table``
     - Write them into the build folder and fail, printing the diff, when they differ from the committed pages.
   * - ``make check-macro-table-case``, ``make check-chain-table-case``
     - Pass only when the checks fail on their bad inputs (``tests/cases/macro_table`` and ``tests/cases/chain_table``).
