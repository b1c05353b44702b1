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

Split and top, second pass
==========================

The top's function checks on commit 2a7eb95 (``signoff run
signoff/hanover_bin.toml --only lock,design,bench,coverage,mutants -j 4``)
gave the same count as before the change to the flush port and queue, and
the same survivors in the whole draw. The control draw passed.

::

  OPEN  mutants      1 of 2 items passed, 2152 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level and number
     - Place and change
   * - split 0
     - ``hnb_split_max4``, greatest y of row 2 of the low half, bit 4 stuck at 0
   * - split 2
     - ``hnb_sram_rf``, bit 34 of the write data of ``u_dbuf0`` stuck at 0
   * - split 3
     - ``hnb_split_pick``, bit 4 of the group firsts inverted in the pool pick
   * - split 6
     - ``hnb_split_rows``, ``rlow0[1]`` inverted in the midpoint of row 0, x, of ``u_halves``
   * - split 16
     - ``hnb_split_max4``, s of row 1 of the high half, ``key1[1]`` stuck at 1 in ``key0 <= key1``
   * - split 18
     - ``hnb_split_max4``, x of row 2 of the high half, ``key1[4]`` stuck at 1 in the output of pick 1
   * - split 21
     - ``hnb_split_max4``, d of row 3 of the high half, ``key0[3]`` stuck at 0 in ``key0 <= key2``
   * - top 10
     - ``hnb_split_min4``, d of row 2 of the low half, ``le13`` inverted in pick 1
   * - top 12
     - ``hnb_split_rows``, ``rlow0[0]`` stuck at 1 in the midpoint of row 3, x, of the derivation
   * - top 21
     - ``hnb_slice_pkg``, ``v_low < -32`` read as ``v_low < 0`` in lane 4 of slice 1
   * - top 23
     - ``hnb_split_output``, a segment taken as the low one starts with all entries written
   * - top 24
     - ``hnb_slice``, ``rst_q`` stuck at 1 for ``epoch_seen`` and ``frame_start`` of slice 3

Cause
-----

Every bound mutant of the split changes one row of one half, and only when
that row alone holds the extreme and the changed bit moves the rounded bound
across a tile edge. The cases so far put their patches on a 16-pixel grid or
at random, so a single row rarely decides an extreme, and bounds that end on
a grid line keep bit 3 of the pixel clear. Mutant 0 clears that bit and
changes a bound only when the greatest y lies 30 or 31 pixels into a tile.
Mutant 16 makes the comparison of the first two points of a row ignore a
one-pixel difference, so it shows only when the high half of a row starts
nearly flat in x + y and that row alone reaches the greatest s.

Fix
---

We added a case, ``edges``, to the random run. It has two frames.

- At SPLIT_TILES 2, eight patches put the greatest y of one row at 31.5
  pixels into a tile, two for each row. The other 112 are jittered grids of
  25 to 40 pixels with one row shifted along the diagonal, which split to
  depth 3 or so and give 1,764 descriptors.
- At SPLIT_TILES 4, 48 patches have a row 1 that lies above the other rows
  and whose high half after the first split starts nearly flat.

The patches come from fixed seeds in the generator. We sized the first two
frames with a model of the split's row-wise reductions, written outside the
repository, which found each of the five split mutants changing at least one
list. That model is not part of the bench, and the runs below are the
evidence.

Each line below comes from a scratch copy of the RTL with the mutants
written in behind plus-arguments, built with ``make bench-build
BENCH_RTL_DIR=...``, and names the mutant, the run and its first failure.
The random run failed first in the ``edges`` case in every line, after the
random case's own frames had passed.

::

  mut0 random FAIL :: BENCH FAIL: DESCRIPTORS: register 024 reads 000006e3, expected 000006e4
  mut6 random FAIL :: BENCH FAIL: DESCRIPTORS: register 024 reads 000006e3, expected 000006e4
  mut16 random FAIL :: BENCH FAIL: tile 5866: tail word 1305ba80, the model 1305ba81
  mut18 random FAIL :: BENCH FAIL: DESCRIPTORS: register 024 reads 000006e6, expected 000006e4
  mut21 random FAIL :: BENCH FAIL: tile 1015: tail word 1300fdc4, the model 1300fdc5

Split survivors with no visible change
--------------------------------------

- Split 2 clears bit 16 of the largest x on its way into the descriptor
  buffer. A 16.4 input lies in [-32768, 32767.9375], so the largest x of a
  bound lies in [-32767, 32769]. A positive one has bit 16 clear already. A
  negative one has bits 17 and 16 set, and clearing bit 16 leaves it
  negative. The slice input tests ``xmax < 0`` and takes bits 11:5 only when
  ``xmax`` is above 4095, so the descriptor is off the screen either way. The
  end-of-frame descriptor has the bit clear. With the mutant written in, the
  random run (with ``edges``) and the deep run pass.
- Split 3 inverts, in the netlist that the mutant check reads, bit 1 of the
  first free entry of group 6 of the pending-half pool (entries 48 to 55).
  The select of that multiplexer is the inverted group number, so the second
  slice of its data is group 6 and not group 1. Group 6 is picked only when
  entries 0 to 47 are all taken. The pool holds at most five halves for
  each of the eight slots (one for each depth from 1 to 5, since a pass at
  depth 5 pushes nothing), 40 in all, so that never happens. A scratch copy
  that inverts the same bit for group 1 instead hangs the deep run (10 of 24
  patches accepted, no progress for 5,000 cycles), which agrees with this
  reading, since the sign-off run found the real mutant surviving the deep
  run. The top's control survivor 98 (entry 50 never takes its link and
  path) is out of reach for the same reason.
- Split 90, 91, 92 and 102 of the control draw are as described above.

The split again
---------------

The split's function checks on commit db1493e, the bench with ``edges``,
pass both mutant bars. The check itself fails only because the pending row
is still listed, which the next commit removes.

::

  FAIL  mutants      2 of 3 items passed, 995 s
          fail pending/*: nothing fails under the pending row hnb_split:mutants: remove the row

The report gives 93.333 % (at least 85), 28 of 30 caught in the whole draw,
and 85 % (at least 70), 17 of 20 caught in the control draw. Survivors 2 and
3 remain in the whole draw and 90, 91 and 92 in the control draw. Split 102
is now caught.

Top survivors
-------------

We did not rerun the top's checks after adding ``edges``, and we wrote no
test for its five survivors. What we found is below.

- Top 10 changes the least d of row 2 of the low half. When the second
  point alone is least, no pick is set and the row's least becomes zero,
  which widens dmin for a patch right of the diagonal. A patch whose d bound
  cuts its box, with point 9 alone nearest the diagonal in row 2, should show
  it. We generated such bands but had no time to run them on a scratch copy,
  so they are not in the bench.
- Top 12 adds one unit in the last place to the midpoint of row 3, x, in the
  derivation, and only when the low parts give an odd sum. Input points have
  four zero fraction bits, so this needs a pass at depth 2 or more, and it
  changes a bound only when that midpoint is a whole pixel that decides an
  extreme at a tile edge. We found no case for it. The scratch copy with
  ``edges`` passes the random and lowlocal runs with it.
- Top 21 lets lane 4 of slice 1 take the lowest v as -32 whenever the
  bound's lowest v is negative, so the lane tests tiles that the d bound
  excludes. The same bands left of the diagonal should show it. Not run.
- Top 23 marks a newly taken low segment of the descriptor buffer as fully
  written. It shows only if the reader reaches the segment before its first
  write. Not analysed further.
- Top 24 keeps ``epoch_seen`` of slice 3 through a core reset. After a reset
  that follows an odd number of frames, slice 3 sees a frame start at once
  and sets its tails with the reset LIST_BASE. A frame programmed and started
  within about 256 cycles of the reset might show it. Not tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - split, whole draw
     - 23 of 30 (earlier record)
     - 28 of 30 (db1493e)
   * - split, control draw
     - 16 of 20 (earlier record)
     - 17 of 20 (db1493e)
   * - top, whole draw
     - 25 of 30 (2a7eb95)
     - not rerun
   * - random run, cycles
     - 13,278 (top's check on 2a7eb95)
     - 19,950 (``make bench`` on db1493e)
   * - all twelve runs, cycles
     - 106,917
     - 113,589

All twelve runs pass on the real RTL with ``edges`` (``make bench``, 51 s
in all on our build). The split's bench check on db1493e notes 79 s for its
runs, against 71 s in the top's check before, on a loaded machine.

Not checked
-----------

- The top's function checks with ``edges``. Its pending row stays.
- No proof that split survivors 2 and 3 change no output. The reading of
  the multiplexer order for survivor 3 comes from the mutated netlist and
  the hang of the group 1 variant, not from a tool.
- Top survivors 10, 12, 21, 23 and 24 have no test.
- The scratch copy kept the RTL's assertions. Every failure quoted above is
  a BENCH FAIL of the list, count or register checks, not an assertion.

Survivors 24 and 28, third pass
===============================

The slice's mutant check on commit 0fc4886 (``signoff run
signoff/hnb_slice.toml --only mutants -j 3``) caught 28 of 30 in the whole
draw and 19 of 20 in the control draw, with one more proved equivalent, in
498 s. Survivors 24 and 28 are the two that the whole draw leaves. We read
both again against the RTL and the macro model, looking for a sequence that
the interface description allows and that changes an output. We found none,
so no test was added and both stay survivors.

Survivor 24
-----------

The mutant inverts the state test of lane 1's tail commands only where it
selects ``tcmd_next_write``, so every tail command of the lane becomes a
write. Address, select and data are unchanged, and each read of the table
step writes, at the address that it reads, the initialisation word for
``init_count`` 0. Both the testbench's macro model and the kit's model load
``rd_out`` with the stored word before the write, so the table that leaves
the lane is the same. We went through these cases:

- A word read twice in a frame. The table step reads each of the 256 words
  once, one block of 16 at a time. Misses and fetches read only in the run
  state, which comes before the table step.
- Data used after the overwrite. Every user of the tail data (the install
  after a miss, the early install after a fetch, the block buffer after a
  table read and the BIST compare) takes it only in the cycle after its own
  access.
- A second frame. The initialisation writes all 256 words before the lane
  leaves it, and its last write still holds the port in the first cycle of
  the run state.
- A core reset in the table step. The lane goes idle and leaves idle only
  through a frame start, which begins the initialisation.
- BIST. March C- writes every address before it reads one, and a core reset
  must come between a BIST run and functional use (interface description,
  Modes).

The argument rests on the macro returning the old word on a write. A macro
that returned the new word would show the mutant in the first tail table.

Survivor 28
-----------

The mutated bit is bit 0 of slot 5's install position. The first record and
the ``victim_install`` proof case took it as slot 10. In the sign-off run's
netlist (``mutants/rtl.json``) pin B of the mutated OR in lane 6 is
``g_tag[5].install_q``, because element k of an array declared [16] lies in
the bits of element 15 - k, and bit 30 of the flat ``tag_install`` therefore
belongs to element 5.

The argument does not depend on the slot. The install position enters only
``v_empty``. For an odd install position p the mutant takes an open victim
as empty when its count is p - 1 instead of p. The count starts at p and
only grows, and the slot stays the append stage's match from its install
until its first append or drop. A match is never a victim, so an open victim
has a count above p and both readings agree.

What we tried
-------------

We wrote both mutants into a scratch copy of the RTL under the build folder,
behind plus-arguments, with mutant 28's slot as the argument's value. The
scratch copy of the testbench, built with the probes, folds every output of
the block into a 64-bit hash at every sampling edge and counts how often
each mutant acts. It also has two sequences of its own:

- ``tablereset`` starts the twoframe case, resets the core when lane 1 of
  slice 0 is in block 8 of its table step, and then runs both frames of the
  twoframe case.
- ``bistafter`` runs the deep case, runs BIST with no reset in between,
  resets the core and runs the deep case again.

Every run passed with each of four settings (no mutant, 24, 28 at slot 5
and 28 at slot 10), and each run gave the same hash under all four. The
counts show that both mutants act:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Lane 1 table reads written by 24
     - Slot 5 evictions, open with odd install position
     - Of these, count at or below install position
   * - workload
     - 5,951
     - 256
     - 3, 0
     - 0
   * - small
     - 4,885
     - 512
     - 1, 0
     - 0
   * - deep
     - 10,373
     - 768
     - 4, 0
     - 0
   * - random
     - 19,950
     - 1,536
     - 4, 0
     - 0
   * - reinstall
     - 14,393
     - 768
     - 14, 3
     - 0
   * - pressure
     - 5,575
     - 256
     - 2, 0
     - 0
   * - lowlocal
     - 6,443
     - 512
     - 7, 4
     - 0
   * - twoframe
     - 14,925
     - 1,536
     - 4, 0
     - 0
   * - exhaust
     - 9,906
     - 1,024
     - 4, 0
     - 0
   * - resets
     - 7,617
     - 256
     - 1, 0
     - 0
   * - mbist
     - 5,519
     - 0
     - 0, 0
     - 0
   * - mbist_fault
     - 8,052
     - 0
     - 0, 0
     - 0
   * - tablereset
     - 9,755
     - 901
     - 4, 0
     - 0
   * - bistafter
     - 8,957
     - 512
     - 0, 0
     - 0

The mutated bit of survivor 28 was set at seven evictions of slot 5 (in the
lowlocal and reinstall runs), each with a count above the install position,
so ``v_install`` differed and ``v_empty`` did not. To see that the hash
comparison can fail, the scratch copy also inverts the whole state test
(address, select and data too) behind a further plus-argument. The pressure
run then gave another hash and failed:

::

  BENCH FAIL: AXI write to 00000000 is outside the list, tail and pool regions (core edge 633)

We also tried once more to prove survivor 28, in a different way from the
earlier miters. A wrapper around the original lane 6 (no mutated copy)
states that the mutated ``v_empty`` equals the original at every eviction,
together with facts of the lane that should make the claim inductive: an
open filling slot counts from its install position up to 7, an untouched one
with a nonzero position is the append stage's match, the append stage's copy
of tile, count and closed bit is current, no two filling slots hold one
tile, a missing entry's tile is in no filling slot, the one-hot registers
are one-hot, and the read-out's slots are in the READ state. The induction
found the two read-out facts missing within seconds. With them it was
undecided after 25 minutes (three steps) and 15 minutes (two steps), and
property directed reachability on the conjunction was undecided after 10
minutes. Each of the two tile facts alone gives a counterexample to
induction at once, and the two together keep the solver busy beyond 150 s,
so the step stays open where the uniqueness of tiles meets the append
stage's copy. The wrapper is not kept in the repository, and survivor 28
has no proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice, whole draw
     - 28 of 30 (24 and 28 survive)
     - 28 of 30 (24 and 28 survive)
   * - slice, control draw
     - 19 of 20, one more proved equivalent (100 survives)
     - 19 of 20, one more proved equivalent (100 survives)
   * - mutant check
     - 498 s
     - 512 s
   * - bench check, twelve runs
     - not run
     - 135 s, 5,951 cycles in the workload run
   * - coverage check
     - not run
     - 146 s, lines 629 of 629, branches 321 of 321

Both columns come from commit 0fc4886, before with ``--only mutants -j 3``
and after with ``--only bench,coverage,mutants -j 3``, each with ``--out`` of
its own in our build folder while other jobs loaded the machine. This pass
adds no test, so the bench check's time does not grow. We did not look
into the 14 s between the two mutant checks.

Not checked
-----------

- No test or proof for survivors 24 and 28.
- The ``victim_install`` case and the results recorded for it in the record
  of the survivor proofs concern slot 10. The case now names slot 5 (commit
  a7c5c94). Its miter was read and run only for 120 s (``make
  prove-lane-survivors MITER_CASES=victim_install MITER_BUDGET=120``), which
  ended undecided (exit 2), and its equivalence check was not run again.
- Scan shift with ``scan_en`` high. The RTL has no chains, so a run with the
  clock gates held open tells nothing about the netlist.
- Survivor 24 was read only with macro models that return the old word on a
  write.
- Power-up states other than those that the bench's random start gives.
