Slice mutant survivors
======================

The slice's function checks (``signoff run signoff/hnb_slice.toml --only
lock,design,bench,coverage,mutants -j 4``) passed on commit 15fb0b5 but left
six surviving mutants. We worked out from the interface description what each
one changes and added checks to the testbench, which now catch three of them.
The other three change no output under inputs that the interface description
allows. The design and the mutant draw are unchanged.

Cause
-----

The mbist run checked only the fail bits and the cycle count. March C- finds
the same faults in any address order that the down elements reverse, so a
slice whose BIST address bit 0 is inverted (survivor 3) still passes. A
register file that takes part while bit 7 of the address is set instead of
clear (survivor 102) runs the whole test 128 cycles late and also passes.

No run counted how often a block is written. A lane that gives up a slot for
an append that hits (survivor 92) writes the part-filled block of the victim,
installs it again from its tail later, and writes the rest in a second burst.
The lists come out the same, so only the extra bursts show it.

Survivor 100 enables, while the lane is cleared, the write port of slot 15
that an eviction uses. We first read it as a slot that a reset does not free
and added a reset case for that, but the mutated netlist of the sign-off run
shows otherwise (see below).

Fix
---

- The macro models note each BIST access, and the mbist run checks at every
  one of the 70 macros that the first element's writes go to addresses 0
  upwards and that the second element's first read comes 256 cycles after the
  first write, whatever the macro's depth. It also checks five writes and five
  reads per address below the depth.
- A new case, ``resident``, gives 16 tiles in every lane three entries each,
  so all slots fill on the first pass and the two later passes only hit. It
  runs in the reinstall run. With flag bit 3 set the testbench counts the
  AXI4 bursts to every 64-byte block and fails when one gets more than one.
- The resets run first starts the resident case and resets the core once
  half of its patches are in, with all 16 slots of every lane filling, before
  its earlier resets and its last frame. A slot that a reset leaves filling
  then shows in the frames after it.

Each check was made to fail on a scratch copy of the RTL with the mutant
written in by hand (one build with the mutants behind plus-arguments,
assertions removed as in the mutant runs), built with ``make bench-build
BENCH_RTL_DIR=...``. Each line names the plus-argument that turned the
mutant on, the run and its first failure.

::

  mut3 mbist FAIL :: BENCH FAIL: BIST at hnb_tb.dut.u_slice0.g_lane[0].u_lane.u_cache.u_mem: write 0 of the first element went to address 1
  mut102 mbist FAIL :: BENCH FAIL: BIST at hnb_tb.dut.u_slice0.g_lane[2].u_lane.u_cache.u_mem: the first read came 384.0 cycles after the first write, not 256
  mut92 reinstall FAIL :: BENCH FAIL: block 12000000 was written by 3 bursts, though no slot needs evicting before the flush
  mut100b resets FAIL :: BENCH FAIL: AXI write to 12005f00 is outside the list, tail and pool regions

For the reset case we wrote two readings of survivor 100 into slot 15 of
lane 6. If the reset loads FILL instead of FREE, the old bench already fails
(workload: tail word of tile 260 is zero). If the reset does not free the
slot, the workload and twoframe runs pass and the new resets case fails.
Neither is the survivor, which the sign-off run still reports.

Survivors with no visible change
--------------------------------

- Survivor 24 turns the tail table reads of lane 1 into writes of the
  initialisation word. The macro returns the old word on a write, so the
  table that leaves is the same, and the next frame's initialisation rewrites
  all 256 words before any read, while a BIST run writes before it reads.
- Survivor 28 reads bit 0 of slot 10's install position as zero when lane 6
  evicts it. That position is used only to test whether the slot is empty
  (count equal to install position). A slot is excluded from eviction from
  its install until its first append, so an evicted slot that is not closed
  has a count above its install position, and clearing a bit of that
  position cannot make them equal.
- Survivor 100, in the sign-off run's mutated netlist, enables the eviction
  write of slot 15 in lane 6 whenever the lane is cleared, so the slot takes
  FULL if the eviction in flight has a victim that is not empty, and FREE
  otherwise. A frame start clears the lane only in its idle or done state,
  where no eviction is in flight. A core reset also clears the eviction
  register at its first edge, so from the second edge on the slot takes FREE
  as it should, while the implementation plan (Resets) holds the pin low for
  at least 16 cycles. Only a single-cycle reset during an eviction would show
  it.

With survivors 24 and 28 written into the scratch copy, all twelve runs
pass. None of the three is proved by a tool.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (15fb0b5)
     - After
   * - slice survivors, all draw
     - 3 of 30 (3, 24, 28)
     - 2 of 30 (24, 28)
   * - slice survivors, control draw
     - 3 of 20 (92, 100, 102)
     - 1 of 20 (100), one more proved equivalent
   * - reinstall run, cycles
     - 11,829
     - 14,393
   * - resets run, cycles
     - 6,971
     - 7,617
   * - all twelve runs, cycles
     - 103,707
     - 106,917
   * - sign-off bench note, all runs
     - 77 s (split's check, before)
     - 65 s (slice's check, after)

The cycle counts before are from the split's bench check on 15fb0b5, and
those after from the slice's on the last commit of this change. The two
times come from different sign-off runs on a loaded machine and say little
about the change, which adds 3,210 cycles, or 3%.

Split and top
-------------

The same checks on the split (15fb0b5, ``--out`` of its own) caught 22 of 30
in the all draw against a bar of 85%, with eight survivors there and four in
the control draw:

::

  FAIL  mutants      1 of 2 items passed, 1174 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Of these, survivor 7 (``hnb_split.sv``, ``bist_addr_q[0]`` inverted) is the
split's copy of slice survivor 3. With it written into a scratch copy the
mbist run now fails at both descriptor buffer files (write 0 of the first
element went to address 1). The others are not answered:

- 0, 16, 18 and 21 in ``hnb_split_max4`` and 3 in ``hnb_split_pick``, and 6
  in ``hnb_split_rows``, change a bound or a pick inside the split loop. We
  did not find a case that shows them. Our guess is that rounding a bound out
  to whole tiles absorbs most of them, which no run has checked.
- 2 holds bit 34 of a descriptor (bit 16 of the largest x) at zero on its
  way into the buffer. That bit is set only for a negative x, where the patch
  lies off the screen either way.
- 92 (control) writes the third pending-half pool macro on every read. A pool entry is
  read once after it is written, so this probably shows nowhere, but we did
  not work it through.
- 90 (``any_busy`` held high), 91 and 102 (segment 25 started, segment 22
  linked), all control, need the descriptor buffer nearly full.

The split's checks, run again on the last bench commit, caught survivor 7
in the mbist run and left the other eleven:

::

  FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

For 91 and 102 we ran the deep case under the pressure run's AXI4 stalls on
a scratch copy that reported the fewest free segments. It reached 10 free
segments of 32, never the 22 or more taken that the two mutants need, and
both passed. That case was left out of the bench.

The top (``signoff run signoff/hanover_bin.toml``, on the commit before this
record) draws its own mutants. Bench and coverage passed (the runs took 72 s
in all), and the mutant check failed:

::

  FAIL  mutants      1 of 2 items passed, 2163 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its survivors are 10, 12, 21, 23 and 24 in the all draw and 96, 97 and 98 in
the control draw. Five are in the split (bound reduction, rows, segment fill
counts, pool clock enable), one in a lane's v range test
(``hnb_slice_pkg.sv:101``), and three in the slices: ``rst_q`` held high for
the epoch flag of slice 3, a slot never marked READ in lane 0 of slice 2, and
``buffer_busy`` inverted in the state machine of lane 3 of slice 3. None of
them has a new test yet.

Not checked
-----------

- No proof that survivors 24, 28 and 100 change no output.
- The split's and the top's survivors other than split survivor 7, and
  whether the top's mutant check passes with a further test.
- The bench time on a quiet machine.
