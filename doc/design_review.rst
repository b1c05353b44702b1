Hanover-BIN design review
=========================

The Hanover-BIN plan was reviewed twice before design work, each time from the
specification and the plan alone, by working concrete cases through it. Rows
R1 to R15 come from the first review and R16 to R19 from the second. A third
review held the interface description and the partition links against the
specification and the plan, and gave R20 to R28. The protocol models gave R29
and R30. The split was then changed (its first loop pass bounds a new patch, in
place of a separate input evaluator), and a fourth review of the changed parts
gave R31 to R35. Each row was shown with the failing case given. The fixes of
R1 to R30 are in the plan, the interface description and the partition links.

A row is closed when its test or run exists and passes, and its state names
that run. The testbench figures are from the twelve runs of the sign-off
command's bench check on the RTL of the trial netlist (workload, deep and the
rest, as listed in the pending list), and the layout figures from the runs
table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 25 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - R1. Split-or-emit passes give half a split a cycle.
     - Eight patches that split to depth 3 need 7 splits and 8 emits each, 15 passes, so 0.47 splits and 0.53 descriptors a cycle. With 4-tile leaves that is 2 appends a cycle instead of 4.
     - serious
     - Every pass is a split and decides both halves in the same pass. An input evaluator bounds the whole patch first.
     - Throughput run of small and medium patches, printing splits a cycle (at least 0.95 with eight patches in flight) and descriptors a cycle.
     - closed: small gives 1,001 descriptors per 1,000 cycles, and deep gives 961 split passes per 1,000 cycles against 950 once the lanes install a new tile early (R31)
   * - R2. Per-patch slots and fixed 16-entry buffer regions starve the loop on deep patches.
     - Eight patches each split to depth 6 (127 passes, 64 descriptors). The younger regions fill after about 33 passes, the oldest runs once in 8 cycles, and output falls to 0.085 descriptors a cycle.
     - serious
     - Contexts carry sub-patches and take work from the oldest patch first. The pending pool is shared with a list per patch. The descriptor buffer is shared as chained segments in patch order, with a reserve for the oldest.
     - Deep-patch run of depth-6 patches back to back, printing splits a cycle. Assertion that the pending pool never overflows.
     - closed: the deep run's lists are exact, the pool assertion never fired, and its rate is 961 (R31)
   * - R3. A slot reused only after its patch drains costs every small patch a turn.
     - A 2 x 2 tile patch emits at cycle 7 and drains at cycle 9, so its slot misses its turn at cycle 8. Eight slots give 0.5 descriptors a cycle.
     - serious
     - A slot is freed on its patch's last descriptor. Buffer space belongs to the patches.
     - The small-patch throughput run of R1, at one descriptor a cycle.
     - closed: small run, 1,001 descriptors per 1,000 cycles
   * - R4. A re-installed partial block overwrites its own earlier entries in L2.
     - Tile T writes entries 0 to 2 and is evicted (tail A, count 3). Tile U takes the slot and fills 0 to 7. T returns at count 3 and fills 3 to 7, and the full read-out writes U's stale 0 to 2 over T's in A.
     - serious
     - The tag keeps the install position, and read-out writes only the positions from install to count, under WSTRB.
     - Evict a tile, reuse its slot for another tile, re-install the first, and check both lists against the model.
     - closed: reinstall run, lists exact
   * - R5. A slot is rewritten while its full block waits for read-out, and one spare address is too few.
     - Under AXI4 back-pressure a full block waits about 64 cycles, and appends at the spare address overwrite entries 0 to 4 before they are read. Sixteen tiles at count 7 fill in 16 cycles while one grant a cycle serves 32 lanes.
     - serious
     - Slot states free, filling, full and reading out. A slot is freed after its last read, and a filling tile moves to a free slot. Two spares per lane. A lane with no free slot, or with a full block and no spare, stalls.
     - Run with long AXI4 back-pressure and every lane filling blocks at once, checked against the model.
     - closed: pressure run, lists exact
   * - R6. Partial-block evictions cut the sustained append rate.
     - Two depth-6 patches over the same 64 x 32 tiles give each lane 64 live tiles for 16 slots. Every append evicts a one-entry block, and each write beat carries one entry.
     - serious
     - The four appends a cycle are stated for lanes whose tiles take their appends a block at a time (tworow) or that cycle over at most a few live tiles. A full block keeps its slot until it has been read out, so a lane whose live tiles fill close together needs slots for its new blocks and for those on their way out, and with 10 or more live tiles it evicts part-filled blocks. The victim choice prefers whole beats. Part-filled beats and tail tables count in the bandwidth budget.
     - The workload run measures appends a cycle on a mesh-ordered stream. The lowlocal run reports a low-locality stream with 32 live tiles a lane, and its shuffled case one with 12, within the 16 slots.
     - closed: workload run, 3,999 entries per 1,000 cycles; lowlocal reports 1,200. Open as a miss: the lowlocal run's shuffled case gives 1,873 against 3,900 (commit 9725c79; 1,806 to 1,912 over six seeds of the case, each alone in a scratch run, 3,227 to 3,270 with 10 tiles a lane and 3,861 to 3,873 with 4)
   * - R7. A spare block kept across frames is granted twice.
     - A lane holds spare S at the end of frame N. The allocator restarts at POOL_BASE and grants S again in frame N + 1 while the lane links tile T to S.
     - serious
     - Lanes drop their spares at frame end. The allocator restarts only after the end-of-frame descriptor has passed every lane.
     - Two frames back to back with the pool nearly used, with list addresses checked for reuse.
     - closed: twoframe run, no block reused
   * - R8. A core reset alone hangs the AXI4-Lite host and breaks AXI4 bursts.
     - A STATUS read is accepted, the core reset drops it, and the host waits for RVALID forever. An accepted AXI4 burst never gets WLAST, and old B responses count against the next frame. ``patch_ready`` stays high through the reset pipeline.
     - serious
     - The AXI4-Lite slave answers every accepted transfer, with SLVERR under a core reset. ``core_rst_n`` is the AXI4 port's ARESETn. Ports are quiet from the cycle the reset takes effect, and that latency is specified.
     - Each reset alone in mid-traffic, including mid-burst, and an access in the first cycle after each reset ends.
     - closed: resets run
   * - R9. A registered ready across a partition pin loses or repeats descriptors.
     - Slice 2's credits fall from 1 to 0. The split, seeing last cycle's ready, releases a descriptor that the top refuses, and when ready returns the top takes one descriptor twice.
     - serious
     - Every stream between levels is a credit link. The descriptor loop is 10 cycles and the slice input queue holds 12.
     - Random back-pressure on every slice's flush stream, checking that every descriptor reaches every slice exactly once.
     - closed: pressure run, lists exact
   * - R10. Four lanes overflow the tail macro.
     - 2,048 slice tiles over 4 lanes are 512 tiles a lane against a 256-word ``fakeram7_256x32``.
     - serious
     - Two tail macros per lane and a 2 x 2 interleave at ``LANES`` = 4. Macro count and BIST numbering follow ``LANES``.
     - Synthesis of the slice at ``LANES`` = 4 that counts cells and macros.
     - closed: the four-lane synthesis gives 27,085 cells and 12 macros a slice
   * - R11. A lane's macro column is taller than half a slice.
     - 33.6 + 42.0 = 75.6 um against the 73.44 um half of a 146.88 um slice, so north and south columns at one x overlap.
     - serious
     - North and south columns stand at different x positions.
     - The slice floorplan passes the macro legality check.
     - closed: the floorplan check passes at the slice
   * - R12. Partition sizes are off the 8.64 um grid.
     - 148 and 308 um are not multiples of 8.64 um, so the kept M6 tracks do not line up in every copy.
     - minor
     - 146.88 um for the slice and 302.4 um for the split.
     - The floorplan check script.
     - closed: the floorplan check passes at every level
   * - R13. The descriptor credit loop was counted one cycle short.
     - Counted with every register the loop is 10 cycles, not 7, so a queue sized to 7 stalls the split.
     - minor
     - Queues are sized to the loop plus two. Merged with R9.
     - The run of R9.
     - closed: with R9
   * - R14. The reset takes effect only after the reset pipeline.
     - A port accepts transfers for four cycles after ``core_rst_n`` falls, which the first plan did not state.
     - minor
     - The interface states the four-cycle latency. Merged with R8.
     - The runs of R8.
     - closed: with R8
   * - R15. The top's buses use about 81% of the kept M6 tracks over the east slices.
     - Not shown to fail. The buses need about 620 of 765 tracks.
     - minor
     - None yet, because no failure was shown.
     - ``make check-m6-tracks`` on the routed top of run 36: the east slices use 728 and 755 of their 810 kept tracks (89.9% and 93.2%), the west slices 459 and 418, and no top M6 wire or via lies off a kept track. On run 38, after the hold ECO routed 2,996 nets again, 728 and 761 (89.9% and 94.0%), west 465 and 419, none off a kept track. The top routed with no router violation in both.
     - closed: run 38, 82 and 49 kept tracks spare over the east slices
   * - R16. Block addresses left over at frame end are granted again.
     - Addresses waiting in a slice's grant queue or held as a lane's spares at frame end are granted again after the pool restarts, so two tiles share a block.
     - serious
     - Grants carry the frame epoch, and a slice drops grants of another epoch. Lanes drop their spares at frame end (Partition links, Block allocator). R21 extends this.
     - The two-frame run of the testbench.
     - closed: twoframe run
   * - R17. A younger patch can block the oldest patch for good.
     - A younger patch's pass takes the one holding register for its second descriptor. The oldest patch's two-descriptor pass then cannot write, and the younger patch waits for buffer space that only the oldest frees.
     - serious
     - A pass reserves room for all its descriptors before it writes any, and otherwise stays in its context.
     - The deep-patch run of R2, and an assertion in the split.
     - closed: deep run, no stall, lists exact
   * - R18. One holding register cannot keep one split a cycle.
     - Eight deep patches that finish together make many two-descriptor passes, which queue behind one holding register, and the loop runs at about 0.8 splits a cycle.
     - serious
     - A queue of about eight second descriptors.
     - The deep-patch run's splits a cycle, at least 0.95.
     - closed: seven entries fit the split's scan flops, and with the output bypass, the segment rule and the lanes' early install deep gives 961 split passes per 1,000 cycles (R31)
   * - R19. A core reset shorter than the reset pipeline leaves L2 with half a burst.
     - ``core_rst_n`` is low for two cycles. L2 leaves reset at once, while the block drives its old burst for two more cycles.
     - serious
     - ``core_rst_n`` stays low for at least 16 core cycles (interface, Core reset).
     - The reset run with a pulse of exactly 16 cycles.
     - closed: resets run, 16-cycle pulse
   * - R20. The top's flush queues overflow the top's scan chains and its strip.
     - Four queues of 8 entries of 317 bits (data 256, strobes 32, address 27, last, end of frame) are 10,144 flops. With the flush pin registers (4 x 318), T1 (193) and the four T2 (772), the top holds 12,381 core flops before any AXI4, register, allocator or BIST flop. Chains 0 to 6 take at most 7 x 1,600 = 11,200. The 10,144 scan flops also need about 3,700 um2 of the 4,710 um2 strip.
     - serious
     - Each slice gets a 4-entry queue at the top and starts with 4 credits. A slice then sends 4 beats per 6-cycle loop, and two slices with beats keep the AXI4 port busy. The top comes to about 9,500 core flops (estimate).
     - The top's chain list (chains 0 to 6 at most 1,600 flops), and the workload run at 3,900 appends per 1,000 cycles or more.
     - closed: the top's core chains hold at most 1,327 flops (run 15), and the workload run gives 3,966 entries per 1,000 cycles
   * - R21. Grants of an earlier frame can still be used after the fix of R16.
     - The epoch is one bit. If a stale grant leaves the queue only when a lane asks, a frame with one off-screen patch takes no grant, and two frames later the old grants match the epoch again and are used while the restarted pool grants the same blocks. Also, a lane that drops its spares at the end-of-frame descriptor and refills from its queue before the frame start keeps blocks of the ending frame.
     - serious
     - A stale grant is dropped as soon as it reaches the head of the grant queue, whether or not a lane needs a spare. A lane takes no new spare from the end-of-frame descriptor until its slice sees the next frame start.
     - A three-frame run with the pool nearly used in frames 1 and 3 and a single off-screen patch in frame 2, with list addresses checked for reuse.
     - closed: twoframe run with the idleframe case
   * - R22. AXI4 valids stay high while ARESETn is low.
     - ``core_rst_n`` is sampled low at edge n while ``axi_wvalid`` is high. The master keeps ``axi_awvalid`` and ``axi_wvalid`` as they were until edge n + 4, which breaks the AXI4 rule that a master drives them low during reset, and a protocol checker on the chip flags it.
     - minor
     - The interface states the four cycles as an exception. L2 is in reset then and ignores the port. The kit's scan flops have no asynchronous reset, so the valids cannot fall at once.
     - The reset run mid-burst, with the testbench's AXI4 checker applying the reset rule from edge n + 4.
     - closed: resets run mid-burst
   * - R23. The patch port is not covered by the partition links.
     - The partition links say that no ready crosses a partition edge, but ``patch_ready`` crosses the split's west edge. If the top adds its usual register on ``patch_valid`` and ``patch_data``, a patch accepted at edge k as the split's ready falls reaches the split at k + 1, sees ready low, and is lost.
     - minor
     - The partition links describe the patch port. Valid and data run from the die pins to the split's input register with no top register, ``patch_ready`` comes from a split register, and the split raises it only when it can take a patch in the next cycle.
     - The sustained workload run with random ``patch_valid`` gaps, checking every patch ID against the model.
     - closed: random run, 30% valid gaps, lists exact
   * - R24. An AXI4-Lite transfer that meets the start of a core reset has no defined response.
     - A CTRL write with FRAME_START is answered two cycles after ``core_rst_n`` is sampled low, before the reset takes effect. The interface gives SLVERR only while the core side is in reset, so a testbench expects OKAY, while a slave that stops at once answers SLVERR. Both read as correct.
     - minor
     - The interface lets a response given from edge n to edge n + 4 be either, requires SLVERR after edge n + 4 until the core leaves reset, and states when the next transfer can be accepted.
     - The resets run offers a CTRL write of FRAME_START and a SPLIT_TILES read together, or the read alone, at every edge from n - 10 to n + 5 around a core reset, and holds each response, and the first acceptance after the reset, to the rule for its edge.
     - closed: resets run. Responses fell at n - 2 to n + 3 (OKAY), n + 4 to n + 7 (SLVERR) and after the reset (OKAY)
   * - R25. The first AXI4-Lite transfer after a lite reset is placed one edge early.
     - ``lite_rst_n`` is first sampled high at edge e. The interface lets a transfer be accepted at edge e, which needs a valid driven while ARESETn is low. A slave with a ready register reset to zero, which AXI4 allows, refuses it.
     - minor
     - The first transfer can be accepted at the first ``lite_clk`` edge after edge e.
     - The lite reset run with an access offered in the first cycle after reset ends.
     - closed: resets run
   * - R26. A CTRL write that sets several bits, one of them refused, has no defined outcome.
     - CTRL = 0x3 written while BUSY is high. FRAME_START is refused with SLVERR, but whether CLEAR_ERROR still acts is not stated. CTRL = 0x5 with ``mbist_mode`` high is the same case for MBIST_START.
     - minor
     - Each bit of CTRL acts on its own. A write gets SLVERR when any bit that it sets is refused, and the other bits still act.
     - The twoframe run writes CTRL 0x3, 0x5 and 0x6 while a frame is busy and between frames, with AXI_ERROR raised by an error response before each write that holds CLEAR_ERROR. The mbist run writes the three pairs during a BIST run, 0x3 after it, and starts its second and third runs with 0x5 and 0x6.
     - closed: twoframe and mbist runs. In BIST mode no error bit can be set, so there CLEAR_ERROR is written but not seen to act
   * - R27. Blocks held in grant queues and spares make pool exhaustion and BLOCKS unpredictable.
     - The pool holds exactly the blocks that a frame links. Up to 8 grants in each slice's queue and 2 spares in each lane, 96 blocks, stay unused, so some lists are closed and POOL_EXHAUSTED is set although the pool was large enough. A model that grants a block only when a list needs one predicts no drops, and BLOCKS reads a timing-dependent amount more.
     - minor
     - The interface states that up to 96 granted blocks can stay unused and count in BLOCKS, that lists are certain to stay open only with 96 blocks to spare, that closing and DROPS are free below that, and that POOL_EXHAUSTED is set when a list is closed.
     - The exhaust run's exactpool case has a pool of exactly the 252 blocks that its lists link. A closed list or POOL_EXHAUSTED must come with BLOCKS equal to the pool, and dropped entries with a closed list. Frames 0 and 1 of the twoframe case have exactly 96 blocks to spare and must end with every list exact, DROPS zero and POOL_EXHAUSTED clear.
     - closed: exhaust run, exactpool with 32 lists closed, DROPS 60, BLOCKS 252 of 252 and POOL_EXHAUSTED set. twoframe run, BLOCKS 348 of 348 and 602 of 602 with no list closed
   * - R28. The BIST wait does not bound the stages inside a partition.
     - The partition links let a partition add any number of register stages to the BIST command. With 11 stages in a slice, the fail bit of the last read reaches the controller after its 16-cycle wait, and a fault at the last addresses is missed.
     - minor
     - A partition adds at most 8 stages inside, from its input register to the wrappers.
     - In the mbist run a data bit of every macro reads stuck at 1 from the last March element on. Probes on the controller time each wrapper's fail bit from that element's first read below its macro's depth, and the run fails above 16 cycles or on a fail bit that never arrives. The sign-off bench may not reach inside the design, so only make bench builds the probes, and without them the run prints that the latency was not measured.
     - closed: mbist run under make bench, at most 7 cycles (macro 6), with the fail bits taken 16 cycles after the last read
   * - R29. A lane with no free slot stalls for good.
     - A tile is re-installed at the last position of its block while every other slot is filling. Its next append fills the block and needs a free slot for the spare address, and no slot ever frees (found by the lane's protocol model).
     - serious
     - A fill with no free slot evicts another filling block, as a miss does.
     - The lastposition case, run after the reinstall run.
     - closed: reinstall run with lastposition, lists exact
   * - R30. Read-out can start before the last write of a block lands.
     - If read-out starts in the cycle after a block fills, a block re-installed at position 7 is read before its eighth entry is written (found by the lane's protocol model, with its pipeline timing taken from the plan).
     - serious
     - Read-out waits a cycle after the last write, or takes it by bypass.
     - The lastposition case.
     - closed: reinstall run with lastposition, lists exact
   * - R31. With the bound pass in the loop, deep patches cannot keep one split a cycle.
     - Eight depth-6 patches in flight. Runs of eight depth-5 passes make two descriptors each, the seven-entry queue fills, and the high halves that do not fit cost extra passes. All eight slots are held, so the new-patch preference cannot act. A model of the plan gives 0.81 descriptors a cycle for 8 patches and 0.88 for 64, and 63/64 is the best possible, since each patch needs a bound pass and one write a descriptor.
     - serious
     - Sixteen queue entries give 0.95 in the model but cost about 1,700 flops, which the split's eight chains of 1,600 cannot take. Instead a split pass of the patch being read sends its first descriptor straight to the output register (plan, Split partition), which takes the split's own test from 0.87 to 0.97 splits a cycle at 12,400 flops. In the chip the slices then held the split back, since a lane found a new tile's miss only in its append stage and lost two cycles there. A lane now reads the tail of a descriptor's first tile as the descriptor enters the lookup and installs the tile from it at once (plan, Bin slice).
     - The deep run's splits a cycle, at least 0.95. The slice unit test's newtile case, 4,096 one-tile descriptors in groups of 16, each group in a new tile, taken in at most 4,160 cycles.
     - closed: the deep run gives 961 split passes per 1,000 cycles (944 before), in the slice's sign-off bench check and in the make bench. The newtile case takes 4,096 descriptors in 4,096 cycles, where the lane before the change took 4,608
   * - R32. The flush loop caps one slice at a third of a beat a cycle.
     - Flat patches over four tiles of tile rows 40 and 42 hit only slices 0 and 1, two entries a cycle each, so each slice must write half a beat a cycle. A two-beat burst's credits came back 12 cycles after its pick, not 9. The queue committed a burst only once its second beat was stored, and a beat pops only after the AXI4 arbiter's address stage, the address output register, the register of the accepted address and the count of accepted addresses. Two bursts a slice in 12 cycles allow 2,667 entries per 1,000 cycles from two slices.
     - serious
     - The queue commits a two-beat burst when its second beat is at its input, since the slice always sends it in the next cycle, and the flush arbiter counts a returned credit in the cycle it leaves the slice's input register. The loop is then 10 cycles, with no flop added. To carry 3,900 entries per 1,000 cycles from two slices, the loop needs 6 entries a slice (about 2,536 more flops at the top), or 5 (1,268 more) with the commit taken from the top's pin register. Neither was made, because the lanes hold the tworow case below the flush loop's rate, and the commit from the pin register would lengthen the path from the queues through the AXI4 arbiter's choice, which synthesis of the top puts among its four worst (20 ps short of its margin before this fix and 13 ps after). Once the lanes reached that rate, the loop got 6 credits and 6 queue entries a slice (2,548 more scan flops at the top in run 31), with queue pointers that wrap at the depth, and the lane gives up an empty slot early when it has no free one.
     - The lowlocal run's tworow case, measured against the workload's goal of 3,900 entries per 1,000 cycles. The flush loop's unit test (``hnb_flush_loop_unit_tb``, built with the simulator from the flush arbiter, the top's flush port, flush queue, AXI4 master and the small modules they use) runs the real loop with lanes that fill two entries a cycle and checks every burst's address, data, strobes and last beat at the AXI4 pins. Its tworow case has two slices against the same goal, its four case four slices, and its stalls case four slices with half blocks and ready at 70%.
     - closed: tworow gave 2,626 at first (lowlocal run, 454-cycle window, 148 and 150 beats). A trial with 8 credits and 8 queue entries, not kept, gave 2,626 too, so the flush loop no longer sets the rate. A trace of the case shows the lanes missing on every new tile, as in R31. During the two-cycle tail read the lane's two-entry descriptor queue fills, and each slice takes 4 descriptors in 6 cycles. In trials of the lowlocal run, not kept, descriptor queues of 8 entries in the lanes give 3,205, the flush loop's rate, and with 6 flush credits and queue entries as well 3,922. The flush loop's unit test gives 3,200 for tworow (2,665 before), 4,000 for four and passes stalls. With the trial loops it gives 3,556 at 5 entries, 4,000 at 6, and 3,555 and 4,000 at 4 and 5 entries with the commit from the pin register. The workload run went from 3,936 to 4,001 appends per 1,000 cycles. Before the lane change below, ``make bench-one RUN=lowlocal`` gave 3,858 with 6 flush credits and queue entries a slice, and the bench probes on that RTL show the 309-cycle window (edges 4,885 to 5,194) with 11 cycles without a write beat, and in each of them no beat was offered. The flush arbiters then held credits with no lane ready, so neither the AXI4 port nor the flush loop set the rate. The grant queues held 6 to 8 grants and no lane waited for a spare (a signal trace of the same run, not kept). Two causes remain. First, 20 appends were lost. A lane keeps an empty slot for every tile whose block has filled, so lane 0 of slices 0 and 1 found no free slot at its last tile of row 40 and held its miss 5 cycles for an eviction, and lane 1 held its last block move 3 cycles more. The full lane queue held each slice's input 5 cycles and, through the descriptor credits, the split's output 5 cycles. Second, 24 entries appended in the window are written only at the frame end, since tiles 124 to 126 of row 40 end with 6, 4 and 2 entries and tiles 0 to 2 of row 42 with 2, 4 and 6. That costs 6 cycles in any design that writes a block only once it is full or evicted, and bounds the case near 3,920. A lane with no free slot and at least two empty ones now gives one up early, with no flop added. ``make bench`` then passes all twelve runs, tworow gives 3,922 (304 cycles, 6 without a beat, no lane stall) and the workload 3,999 (3,999 before). The slice unit test's newtile case fails if an append waits for a free slot, which it did for 36 cycles a lane before the change. Synthesis of the slice keeps 17,545 flops and meets its layout estimate with 3 ps (2 ps before). The sign-off command's bench, coverage and mutant checks of the slice then pass on this RTL (function checks at commit 2d55bc8, 16 minutes), and it is closed there
   * - R33. Patch order is lost once a slot is freed before its descriptors drain.
     - P0 (deep) holds slot 2, P1 and P2 (one descriptor each) free slots 5 and 0 at once, and P3 and P4 take them. If the output follows only live slots' age, P1's and P2's descriptors are never chosen.
     - serious
     - A patch takes its first segment when it starts, in accept order, and an order queue of first segments gives the output its order (the split as built, now in the plan).
     - The small and random runs, whose lists check patch order in every tile.
     - closed: small and random runs
   * - R34. Patches with no buffer room take contexts and spin.
     - One depth-6 patch with 31 one-descriptor patches behind it, repeated. The young patches hold every segment that the reserve rule allows, and those that find none retry their bound pass every 8 cycles in four of the eight contexts, so the output falls to 0.46 descriptors a cycle (model of the plan).
     - serious
     - A patch waits in the input register until it has a segment (the split takes the first segment at the start), and the trace of the mixdeep case shows no young patch in a context. The case stopped for another cause. After the frame start's credit gap the small patches and the deep patch held all 32 segments, the deep patch's depth-5 passes needed one more, and the reader, which alone could free one, stepped aside for those passes in every cycle so that they could bypass. The reader now steps aside only while a segment is free (the mixdeep hang record).
     - The deep run's mixdeep case, eight groups of one depth-6 patch and 31 one-tile patches at SPLIT_TILES 1, printing descriptors per 1,000 cycles and checking the lists. The split's unit test has a mixdeep case with a 256-cycle credit hold, which stops without the fix.
     - closed: the deep run's mixdeep case ends with exact lists (1,784 entries in 192 blocks) at 648 descriptors per 1,000 cycles. No goal is set for that figure, and the deep run still fails on R31
   * - R35. Lane spares between reset and the first frame start are not defined.
     - If lanes take spares after reset, they hold blocks granted from a pointer of zero, outside the first frame's pool.
     - minor
     - The allocator grants nothing before the first FRAME_START, so lanes hold no spare then.
     - Every run checks that every linked block of its first frame lies in the pool.
     - closed: every run's first frame
   * - R36. Six flush entries a slice overflow the top's scan chains.
     - With 6 flush credits and queue entries a slice (R32), the top held 11,953 scan flops in run 33. The lite_clk flops take a chain of their own, so the seven core chains held 1,695 flops each, over the limit of 1,600, and the layout checks failed.
     - serious
     - The slice strobes whole 64-bit entries, so the top's flush port and queue keep one strobe bit an entry instead of eight and widen it again at their outputs, 784 flops fewer. An assertion in the flush port checks that every strobe the slice sends covers whole entries.
     - The layout checks' chain lengths on the routed top, the flush loop's unit test, which checks every burst's strobes at the AXI4 pins, and the bench's list checks.
     - closed: the routed top of run 34 holds 11,169 scan flops in 8 chains, the longest 1,583 (layout checks)
