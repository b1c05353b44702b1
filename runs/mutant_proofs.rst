Proofs of the surviving mutants
===============================

Five mutants survived the sign-off command's mutant checks with an argument
that they change no output under the inputs that the design allows (split 2
and 3, slice 24, 28 and 100; see the record of the slice mutant survivors).
We wrote each one as a mutated copy of its module and tried to prove it equal
to the original, on the smallest unit whose inputs the argument constrains,
with exactly the constraints that the argument uses. Split 2 and 3 are
proved by the equivalence check, and slice 28 and 100 by the open model
checker on miters after the equivalence check ended undecided. Slice 24 stays
unproved: its equivalence check and its miter both ended undecided.

Method
------

Every case lives in ``tests/cases/mutants/<name>/`` with the mutated copy,
the unit that encloses it and ``unit.json``, which names the design files, the
file that the copy replaces, the macros kept as boxes, the clock, the reset
and the inputs held constant. ``make prove-survivors`` runs each case through
``tools/mutant_proofs.sh``, and the lane miters below:

- The unit is read twice, once with the original module and once with the
  mutated copy, and the mutated unit is synthesized with registers kept as
  written.
- The equivalence check first proves the netlist equal to the mutated
  source, then the same netlist equal to the original unit. Only exit 0 of
  both counts.

A constraint is written into the unit, never into the tool's job. The unit
maps every input that breaks the constraint to one that keeps it and passes
every other input unchanged, so the proof covers exactly the inputs that the
argument allows. Where the argument rests on a fact of the logic around the
unit, the testbench checks that fact on every cycle of every run (the proof
assumptions in ``tb/hnb_tb.sv``, built with the probes).

In small trials of our own, outside the repository, the equivalence check
proved a design equal to a copy that held a different bit in one register
while that register fed the output directly, and ended undecided once a
second register stood between them. It needs registers that it can pair, so
it ends undecided wherever the mutant would part from the original in a state
that no run reaches. That is the case for all three lane survivors. For each
of them we built a second proof with open tools (``make
prove-lane-survivors``, ``checks/mutant_miter.sh``):

- A miter holds lane 6 (lane 1 for survivor 24) and its mutated copy. Both
  read the macros' words from the miter's inputs, and the miter compares their
  outputs and macro pins. A case may bring macro models of its own.
- Registers behind a clock gate become registers with the gate's enable.
- The copy's registers are replaced by the original's, and any next state of
  the copy that differs from the original's is flagged. A register that the
  case names keeps its own state in the copy.
- A miter may add lemmas, facts of the original lane that the model checker
  proves along with the claim, on an output of their own. A failing lemma
  counts as no answer.

The model checker (property directed reachability) then has to show that no
reachable state raises the flag. The bad case ``lane_append`` holds lane 6's
append status low and has to end with a difference, which ``make
prove-survivors-case`` requires together with ``pool_group1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case
     - Unit and constraints
     - Result
   * - split 2
     - ``dbuf_xmax16``
     - descriptor buffer word 0 and the slice input; largest x in [-32767, 32769], BIST off
     - proved, 22 s (28 s with the synthesis check)
   * - split 3
     - ``pool_group6``
     - pool pick; entries 0 to 47 not all taken
     - proved, 3 s (8 s in all)
   * - slice 24
     - ``table_write``
     - lane 1 with a model of its tail macro; BIST off
     - undecided (exit 2) after 560 s; miter undecided after 3,600 s
   * - slice 28
     - ``victim_install``
     - lane 6; none
     - undecided (exit 2) after 660 s; miter proved, 50 s
   * - slice 100
     - ``clear_slot15``
     - lane 6; resets of 16 cycles or more, frame starts only while idle or done
     - undecided (exit 2) after 483 s; miter proved, 25 s
   * - none
     - ``pool_group1``
     - pool pick, bit 1 of group 1 inverted; as split 3
     - told apart (exit 1), 4 s
   * - none
     - ``lane_append``
     - lane 6 miter, append status held low
     - told apart, a difference at frame 276, 20 s

All times are from our build folder on this machine, with one or two threads
for the equivalence check and one for the model checker, while a layout run
and sign-off runs shared the cores. The status lines of each case, as the
scripts print them, are kept with the tools (``tools/proof_lines.txt``). The
figures come from these runs:

.. list-table::
   :header-rows: 1

   * - Figures
     - Command
     - Commit
   * - split 2 and 3
     - ``make prove-survivors PROOF_CASES="pool_group6 dbuf_xmax16" PROOF_THREADS=1``
     - 8610693
   * - ``pool_group1``
     - ``make prove-survivors-case PROOF_THREADS=1``
     - c52d00c
   * - ``lane_append``
     - ``make prove-lane-survivors-case MITER_BUDGET=300``
     - ed4211d
   * - slice 24 and 100, equivalence check
     - ``tools/mutant_proofs.sh`` on each case, ``PROOF_THREADS=1 PROOF_WALL_S=600``
     - ed6157b
   * - slice 28, equivalence check
     - ``make prove-survivors PROOF_CASES=victim_install``
     - 0da1829
   * - slice 28 and 100, miters
     - ``make prove-lane-survivors MITER_BUDGET=900`` (before slice 24's miter joined the list)
     - bd8ef2a
   * - slice 24, miter
     - ``checks/mutant_miter.sh tests/cases/mutants/table_write`` with a budget of 3,600 s
     - 077ae64
   * - slice 100, miter
     - ``make prove-lane-survivors MITER_CASES=clear_slot15 MITER_BUDGET=1800``
     - 8610693

The earlier attempts named below ran on scratch copies or on earlier states of
the same files, outside these commits.

The whole target, ``make prove-survivors PROOF_THREADS=1 PROOF_WALL_S=600
MITER_BUDGET=600`` on commit e9ffe00, took 21 minutes and failed as it must
while two survivors are unproved. The miter of slice 100 proved in 25 s, split
3 in 2 s and split 2 in 35 s, and the miter of slice 28 (600 s) and the check
of slice 24 (532 s) ended undecided:

::

  prove-lane-survivors: 1 of 2 miters failed
  prove-survivors: 2 of 3 proofs and the lane miters failed

Split 2
-------

The mutant holds bit 34 of the write data of ``u_dbuf0`` at 0 outside BIST.
That bit is bit 16 of the largest x. A 16.4 input lies in [-32768,
32767.9375], so the largest x of a bound lies in [-32767, 32769]. A positive
one has bit 16 clear, and a negative one stays negative with the bit cleared.
The slice input tests ``xmax < 0``, takes ``xmax[11:5]`` unless x is above
4095, and uses x nowhere else.

The unit is ``hnb_sram_rf`` feeding word 0 of ``hnb_slice_input``, with bits
191:64 free. It takes the argument's range on the written largest x and holds
``bist_en`` at 0. The word passes the split's output register and three
registers of the top and the slice that copy it unchanged, which we read in
the RTL and left out, so the slice input may take a word at any cycle.

The macro needed a model of its own. Kept as a box, its write pin differs and
the check fails at once (exit 1, ``u_dbuf0.u_mem.wdata_in[34]``). A model
that stores the word makes the two designs hold registers that differ in bit
34, which the check cannot pair: with the read register loaded on a read it
ended undecided after 785 s, and loaded on every cycle after 274 s. The model
that proves returns the word on its write port at once, so the slice may see
any word that a functional write can leave. This leaves BIST out of the proof.
BIST writes are not mutated, and a BIST run writes every address before it
reads one, which the mbist run checks at every macro, so a BIST read compares
words that are equal in both designs.

With the range constraint taken out of a scratch copy of the unit the claim
ends not equal in 4 s, so the constraint is needed and the check can fail.

Split 3
-------

In the mutated netlist the pick's multiplexer selects on the inverted group
number, so the inverted bit is bit 1 of the first free entry of group 6
(entries 48 to 55). Group 6 is picked only when entries 0 to 47 are all taken.
The pool holds at most five halves for each of the eight slots, 40 in all, so
that never happens. The unit is ``hnb_split_pick`` with N = 64 and at least
one free entry below 48. The claim proves in 2 s, and without the constraint
it ends not equal. The bad case ``pool_group1`` inverts the same bit of group
1 under the same constraint and ends not equal, which ``make
prove-survivors-case`` requires.

Slice 24
--------

The mutant makes every tail command of lane 1 a write, so the table reads of
the table step write the initialisation word at the address they read. The
macro returns the old word on a write, so the table that leaves is the same,
and the next frame's initialisation writes all 256 words before any read.

The unit is lane 1 with a behavioural model of its tail macro (the cache macro
a box) and BIST off. The mutated design then holds other words in its model
until the next initialisation, so no pairing of registers can hold and the
check ends undecided (exit 2 after 560 s). The testbench checks the argument's
fact: in every lane, a tail word that the table step read is written before
any other read of it.

The miter (commit 077ae64) avoids two 256-word models. Each copy keeps only
the word at one address that the model checker picks in the first cycle and
holds, returns the old word on a write as the macro does, and a read of any
other address returns the miter's input word to both copies. If the copies
parted at some cycle, they would first have to read different words at one
address, and the run with that address picked shows it, since up to then
both copies read the same words everywhere else. The copy keeps its own
tracked word, its own read register and its own command write bit; the tail
macro's write pins are left out of the comparison, so what a write changes
shows only where it is read. Nineteen lemmas go with the claim: where the
tracked words differ, the lane is idle, done, initialising up to that address,
past it in its table step, or in its first run cycle with the
initialisation's last write due there; where the read registers differ, no
step takes the word; and facts of the table step, the initialisation, the
read-out and the slots that k-induction at depth 1 asked for, found the same
way as for survivor 28 in a scratch copy.

With a budget of 3,600 s the model checker ended undecided. In a scratch run
on the same miter that solved each output on its own, it had proved 14 of the
19 lemmas after 1,094 s and found none false; the claim, the two lemmas on
differing words and read registers, and three lemmas on tiles and matches were
still open when it stopped. An earlier version of the miter with no lemmas,
whose copy shared the original's command write bit, found the difference at
frame 278 in 21 s, in the table step, so the miter reaches the mutated write.

Slice 28
--------

The mutant reads bit 0 of slot 10's install position as 0 when lane 6 evicts
it. It changes the eviction only when slot 10 is open and its count equals an
odd install position (or one below it). A slot is in the append stage's match,
and so excluded from eviction, from its install until its first append, and
the count only grows after that. A slot that a block move took has install
position 0, where the bit makes no difference.

The unit is lane 6 with no constraint. The equivalence check ended undecided
after 660 s and named ``u_lane.v_install[0]`` as the place that differs. We
then ran the model checker on three miters. With both copies keeping their own
registers it reached frame 281 in 600 s, when we stopped it. With the copy
running from the original's registers it was undecided at frame 7 after 800 s.
With five facts of the lane added as lemmas, which the model checker proves
along on an output of their own (the argument's two facts for slot 10, a miss
in flight has no match, the match is one-hot, and the append stage's count
copy is current), it was undecided at frame 12 after 300 s, and induction
over three frames did not close. This miter is the committed one, and with
1,800 s it stopped at frame 19, undecided. A scratch copy with three more
lemmas (the match is a filling slot holding the append stage's tile, and no
two filling slots hold one tile) was undecided at frame 29 after 1,500 s. The
testbench checks the argument's fact: no open victim has a count at or below
a nonzero install position.

All these runs took the mutated bit as slot 10's. The sign-off run's netlist
puts it in slot 5 (see the third pass in the record of the slice mutant
survivors). The case and its miter now name slot 5. The miter with slot 5
ran once, for 120 s, and was undecided. None of the longer runs above was
repeated with it.

The proof
~~~~~~~~~

With the copy running from the original's registers, the claim says that the
mutated expression gives the original's value in every state that the
original lane reaches. To find the facts that this needs, we ran the same
miter (slot 5) through k-induction at depth 1 in a scratch copy, read each
counterexample to induction, and added the fact that it broke. The committed
miter (commit bd8ef2a) now carries eight lemmas, each on a bit of its own:

- an open filling slot 5 never counts below its install position, and when
  its count equals a nonzero install position it is the append stage's match
  (the argument's two facts);
- a miss in flight has a valid append stage with no match, and the slot that
  it installs into is one free slot;
- the slots that the read-out holds are being read, and they differ;
- the choices made a cycle ahead (free slot, read-out, victim, eviction slot)
  hold one slot at most;
- no early install is taken in the cycle of a miss install;
- while the first reset holds, what the reset clears is clear.

The earlier lemmas on the append stage (one-hot match, current count copy) and
three more on tiles (the match holds the append stage's tile, no two filling
slots hold one tile, a miss has no filling slot of its tile) are left out. In
a scratch run that proved each output on its own, the model checker had not
proved those six after 20 minutes, while the claim and the eight kept lemmas
together proved in 138 s in another. ``make
prove-lane-survivors MITER_BUDGET=900`` then proved the claim and all eight
lemmas of survivor 28 in 50 s, and slice 100 in 24 s (``prove-lane-survivors:
0 of 2 miters failed``).

To see that this miter can still fail, a scratch copy of the case read bit 0
of slot 5's install position as 1 instead of 0, which makes a slot whose count
is one above an even install position look empty. The model checker was
undecided on it after 900 s; bounded model checking of the same miter found
the difference at frame 289 in 419 s, after the 16 reset cycles and the 256
cycles of the table initialisation. A second scratch run in which every register of
the miter but its start counter begins at any value, instead of zero, also
proved survivor 28 (85 s).

Slice 100
---------

In the mutated netlist the eviction write of slot 15 in lane 6 is enabled by
a clear too, after the clear's own write, so slot 15 takes FULL when a clear
meets an eviction whose victim is not empty. A frame start clears the lane only
while it is idle or done, where no slot is filling. A reset clears the
eviction register at its first edge, so the slot takes FREE at the second, and
the reset lasts 16 cycles or more (implementation plan, Resets).

The units encode both constraints: a reset that the input ends early is held
on until it is 16 cycles long, and a frame start is dropped unless the lane is
idle (before its first start since the reset) or done. The equivalence check
ended undecided after 483 s.

On the miter the copy keeps slot 15's state as its own, so that it may part
from the original for the one reset cycle that the argument allows, and four
lemmas go with the claim: a reset edge clears the eviction, nothing is in
flight once the run is over, no slot is filling from the table step until the
next start, and slot 15 of the copy parts from the original only in the first
cycle of a reset, and then holds FREE in the original. The model checker
proved the claim and the lemmas in 25 s. A scratch copy of the miter without
the frame-start constraint and without the lemmas ends with a difference at
frame 281 after 464 s, so that constraint is needed and the miter can fail.

Three earlier runs of this miter did not decide it, because the copy kept the
state of bits 31:30 of the flat ``tag_state`` array. Those hold slot 0, not
slot 15: the array's element k lies in the bits of element 15 - k. Without
lemmas the model checker was undecided after 800 s, and with them undecided
at frame 7 after 1,200 s (a scratch copy) and then, on commit ed4211d, it
flagged slot 15's own step at the first reset edge, a difference at frame 280
after 1,235 s. That step is the one that the argument allows, and the miter
compared it only because it named the wrong bits. It also shows that the
miter reaches the mutated logic. The testbench checks both constraints in
every lane: no lane reset shorter than 16 cycles, and no frame start outside
the idle and done states.

Testbench checks of the assumptions
-----------------------------------

All twelve runs pass with the checks of the proof assumptions built in
(``make bench``, 60 s in all on our build folder). To see each check fail we
built a scratch copy of the bench with every bound made one that the design
breaks (largest x above 100, entry 0 of the pool taken, any reset shorter
than 10,000 cycles, a start outside the idle state, an open victim at or below
any install position, and a tail word read after a write instead of after the
table step), and with no cap on the failures printed. The deep run
(``+test=deep`` on that build) then failed in all six checks, with these
counts of failure lines: 6,493 tail
reads, 2,950 descriptors, 2,126 pool states, 672 victims, 64 frame starts and
32 lane resets. The checks are:

.. list-table::
   :header-rows: 1

   * - Fact
     - Used by
   * - every functional write to ``u_dbuf0`` has the largest x in [-32767, 32769]
     - split 2
   * - entries 0 to 47 of the pending-half pool are never all taken
     - split 3
   * - a tail word that the table step read is written before another read
     - slice 24
   * - no open victim has a count at or below a nonzero install position
     - slice 28
   * - every lane reset lasts at least 16 cycles, and frames start only while idle or done
     - slice 100

Not checked
-----------

- Slice 24 has no proof. Its equivalence check and its miter ended undecided
  (exit 2); an undecided result is no proof. The make targets
  ``prove-survivors`` and ``prove-lane-survivors`` fail for this reason.
- The miter of slice 24 rests on the tracked-address argument above, which is
  reasoned here and not proved by a tool.
- The proof of split 2 covers functional words only. That a BIST read sees
  only BIST words rests on the mbist run's check of the March order, and that
  the registers between the buffer and the slice input copy the word rests on
  our reading of the RTL.
- The miters start both copies and all registers at zero and hold the reset
  for 16 cycles. They cover one power-up state, not every one. The reader's
  optimisation runs before the zero start is set, so a register with a
  constant input and no reset may start at that constant instead (the copy's
  command write bit in lane 1). Survivor 28 was also proved with every
  register but the start counter starting at any value; slice 100's miter then
  shows a difference in its first cycle, where its copy's own slot 15 starts
  apart from the original's, and was not run so further.
- The miters take the kit's clock gate as an enable of the registers behind
  it, with its test enable held low. That reading of the gate is not proved
  here, and a gate whose test enable is not tied low stops the run.
- The miter of slice 100 drops frame starts by the original lane's own state,
  which the lane's assertion and the bench check hold, and its lemmas are
  proved with the claim, not taken as given.
- The bench checks of the assumptions are built only with the probes, so the
  sign-off command's bench does not run them. The pool check is exercised
  by the deep run, where it fired in the scratch copy; in the workload and
  twoframe runs it never fired there, so those runs leave entry 0 free.
- No mutant run of the sign-off command was made with these cases, so the
  mutant counts are those of the earlier records.
