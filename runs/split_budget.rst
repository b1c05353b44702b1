Split partition: scan flops against the split rate
==================================================

The specification gives the split eight scan chains of at most 1,600 flops,
12,800 in all. The first complete split had 16,726 flops and missed the clock
in synthesis by 169 ps, so the RTL was cut down before any placement.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Block
     - Flops
   * - split loop (eight stages)
     - 8,209
   * - second-descriptor queue (16 entries of 185 bits)
     - 2,960
   * - input evaluator
     - 1,836
   * - input register and skid
     - 1,337
   * - pending pool's path, depth and link flops
     - 960
   * - output and segments
     - 905
   * - slots and the rest
     - 519

The longest path ran from the skid's select into the evaluator's first stage
(input multiplexer and two levels of comparisons, about 1.17 ns before repair).

Changes
-------

- The evaluator was folded into the loop: a new patch's first pass takes the
  whole net as its low half, so the loop's own bound logic bounds it
  (-1,836 flops, and the longest path went with it).
- The pool keeps only path and link beside each entry (-256).
- The second-descriptor queue went to seven entries of 181 bits, and a pass
  with room for one descriptor keeps its high half as a whole net for a later
  pass (-1,684).
- Loop stage 2 keeps only the low bits that the q0 and q2 averages drop
  (-368), and the buffer's segments keep a fill count instead of a bit per
  entry (-128).
- A split pass of the patch being read sends its first descriptor straight to
  the output register (the output bypass), which costs 6 flops.

Figures
-------

Splits a cycle are from the split's own testbench with credits returned seven
cycles after a descriptor leaves, and the chip figure from the testbench's deep
run. Synthesis figures are from the synthesis tool's own estimate.

.. list-table::
   :header-rows: 1

   * - RTL
     - Flops
     - Cells
     - Timing estimate
     - Deep, splits a cycle
     - Chip deep run
   * - first complete split
     - 16,726
     - 75,716
     - -169 ps
     - 0.923
     - 513 (write port bound case)
   * - queue of 16, evaluator folded
     - 14,642
     - not kept
     - not kept
     - 0.932
     - not run
   * - queue of 7 with deferral
     - 12,394
     - 62,606
     - +4 ps
     - 0.871
     - 843
   * - with the output bypass (a6c67e8)
     - 12,400
     - not kept
     - +1 ps
     - 0.970
     - 875
   * - credits spent as they arrive (f549da7)
     - 12,400
     - not kept
     - +10 ps
     - 0.970
     - 872
   * - segments held for the patch being read (311d317)
     - 12,400
     - not kept
     - +16 ps
     - 0.967
     - 944

The bypass closes the gap in the split's own test but not in the chip. Two
causes were found by tracing:

- The split spent a returned credit two cycles after it reached the pin, so a
  credit went round in the loop's delay plus four cycles, and with a ten-cycle
  delay 12 credits gave at most 0.857 descriptors a cycle. The bypass also
  needed two credits and rarely fired. Commit f549da7 spends a credit in the
  cycle it arrives and lets the bypass take one, which holds 0.970 splits a
  cycle up to a delay of nine cycles in the split's own test (0.909 at ten).
- In the chip a credit comes back eight cycles after its descriptor leaves,
  so the loop is not the limit there. The slices' 256-cycle tail
  initialisation at frame start lets the split fill its buffer while their
  queues are held. The output then reads about two patches behind the loop for
  some 1,000 cycles, so no pass belongs to the patch being read, the bypass
  cannot act, and the buffer's single write port sets the rate (0.80 to 0.92
  splits a cycle while the output runs at 0.96 to 0.98).

Raising the credits from 12 to 16 in a build copy gave 886, so the number of
credits is not the limit either.

Commit 311d317 lets only the patch being read take a new segment while fewer
than 16 of the 32 are free, so the loop returns to that patch after a stall.
The split's own test with credits held for 256 cycles went from 0.841 to
0.960 splits a cycle between 10% and 90% of its splits, and the chip's deep
run from 872 to 944. Other caps tried in build copies gave 929 (12 segments),
940 (20) and 946 (16, with new patches capped too), but capping new patches
cost the small case 0.947 against 0.812 descriptors a cycle. The cap costs
mixed patches in the split's own test about 0.015 splits a cycle (0.925 to
0.910), and 0.05 in one case at SPLIT_TILES 100. A trace shows the rest of
the loss at 0.90 splits a cycle in cycles 500 to 900, still with few
bypasses, and at the drain of the last patches. Taking shallow pending halves
while the reader is behind is the next idea, not yet tried. The deep run stays
a listed miss (review R31).
