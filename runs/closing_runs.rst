Closing the first pass
======================

This record covers runs 31 to 34: the slice's first whole sign-off run and what
it found, the scan inputs that the top feeds through to slices 2 and 3, the
flush loop and lane changes that brought the lowlocal run to its goal, the
top's scan chains, and the top's IR drop.

The slice's first whole sign-off run
------------------------------------

We ran the sign-off command whole on the slice of run 29 (commit 875085f, the
frozen RTL with 4 flush credits a slice). It took 57 minutes at 8 cores.
Twenty-one checks passed, LVS, DRC, IR drop, slack and routing among them.
The electrical check failed, and the bench, coverage, mutant and netlist
simulation checks stayed open on the lowlocal run (``runs/signoff/hnb_slice.txt``):

::

  FAIL  electrical   15 of 19 items passed, 1375 s
        fail slew/func/SS: 44 pins over; worst rebuffer13/A 0.4131 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[11]
  figures: power_mw=113.39 setup_slack_ns=0.05816 hold_slack_ns=0.000127

Every one of the 44 pins lies on the scan enable tree. ``rebuffer13`` is fed
from ``scan_en`` through five repair cells, the last a delay cell driving six
loads. Case analysis holds ``scan_en`` in every mode, so the flow's timer gave
that tree no slew at all (42 ps at ``rebuffer13/A``, where sign-off read
413 ps), and no repair saw it. The flow now reads the shift constraints once
more into a mode of its own with ``scan_en`` free and its paths untimed
(``flow/modes.tcl``). On the same database, repair then found 6 slew
violations on 2 nets and mended them with 2 buffers and 6 resized cells.

``scan_out[11]`` came straight from the chain's last flop, whose output also
feeds logic once the chain is reordered after the clock tree. The clock tree
stage now gives every output whose net feeds logic a buffer of its own
(``flow/cts.tcl``). In run 33 that was the slice's 12 scan outputs and
``flush_credit``.

The 24 unread descriptor inputs that the structure check found are the five
low bits of smax and of dmin, which the slice rounds to whole tiles, the
last-descriptor bit and the 13 reserved bits. The descriptor word is now
tabled in the partition links, and the slice's configuration allows those
bits by name. Its structure check then passed on run 31.

Scan inputs fed through the top
-------------------------------

The top of run 30 missed setup by 0.040 ns on 18 scan inputs fed through to
slices 2 and 3. In the functional modes these ports keep the 480 ps budget of
a port outside its own mode, counted from the mean arrival of the top's
registers (650 ps). The top's part of the path was three SLVT buffers
(107 ps), but the slice spent 165 ps from its pin to the first flop of the
chain, through a ``BUFx2`` input buffer with a 153 ps slew:

::

  scan_in[41] (in)                      1146.9
  rebuffer5573/Y                        1232.1
  u_slice2/scan_in[1] (hnb_slice)       1237.4   data arrival
  library setup time (slice view)         56.6   slack -0.0404

The slice's own analysis gave that path 56 ps to spare, since it gave its
scan inputs the same 60% of the period as its registered pins. The top feeds
scan inputs with no register, so the slice now takes only a quarter of the
period for them (``constraints/hnb_slice_func.sdc``). In run 31 the slice met
that with 4 ps to spare and the top's worst path moved into the AXI4 master,
at +0.0066 ns.

Two slices at the full rate
---------------------------

Review R32 had left the lowlocal run's tworow case at 3,205 entries per 1,000
cycles against 3,900. Six flush credits and queue entries a slice gave 3,858
(five gave 3,558, seven and eight no more than six). The rest was in the
lanes: a lane keeps an empty slot for every tile whose block has filled, so at
its sixteenth tile it waited 5 cycles for an eviction. A lane with no free slot
and at least two empty ones now gives one up early. The bench then passed all
twelve runs, tworow at 3,922 and the workload at 3,999, and the sign-off
command's bench, coverage and mutant checks of the slice passed on that RTL
with 6 survivors (``runs/signoff/hnb_slice_function.txt``).

The top's scan chains
---------------------

The six flush entries cost the top 2,548 flops. The ``lite_clk`` flops take a
chain of their own, so in run 33 the other seven chains held 1,695 flops each
and the layout checks failed on every one of them. The slice strobes whole
64-bit entries, so the top's flush port and queue now keep one strobe bit an
entry and widen it again at their outputs, with an assertion on the slice's
strobes (review R36). Run 34 has 11,169 scan flops at the top, the longest
chain 1,583.

The top's IR drop
-----------------

The top's whole sign-off run on run 27 read 2.99% on VDD and 3.80% on VSS
against the top's 2%, at one point: ``u_split,VDD,M1,48.3840,168.5600`` in its
voltage file, the middle of the split. The command sets a hardened block's
power, its own whole run's figure (63.5 mW for the split), on the block as one
instance, and its current file shows where it goes in:

::

  V6 current through the split's pins, by M7 strap (x um)
    15  0.2 mA   25  1.6 mA   36  5.5 mA   47  66.0 mA
    58 15.5 mA   69  1.6 mA   79  0.4 mA

Nearly all of it comes down the M7 strap beside the middle and then runs
sideways along the split's one-track M6 pin straps, about 12 ohm a micron, to
that point. Inside the split it is drawn over the whole block by its own
grid, whose drop the split's run judges (0.77%). The slices had no whole run
then, so the command gave them no power at all.

We wrote a short check of our own (``checks/ir_top.py``, ``make
check-ir-top``) that reads the top's DEF, the kit's layer and via resistances,
and the same power figures, and spreads each partition's power evenly over the
V6 vias on its pins. On the layout of run 27 with the split's 63.5 mW and the
slice's 113.4 mW (run 29) on every slice it reads 0.91% on VDD at slice 1's
pins and 0.85% on VSS. On a copy with the V7 vias over the split removed it
reads 58% and fails, as it should.

Whole runs on the final layouts
-------------------------------

The split's whole run on run 33 (commit 4333c3d, 1 h 40 min at 6 cores) passed
26 checks and failed only the mutant check (``runs/signoff/hnb_split.txt``):

::

  FAIL  mutants      1 of 2 items passed, 3696 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL hnb_split (not signed off): 26 passed; failed: mutants

The top's whole run on run 34 (commit 38093e6, with the partitions of run 33)
passed 25 checks in 2 h 11 min, timing in every mode, LVS and DRC on the
merged GDS among them, and failed the mutant, IR and electrical checks
(``runs/signoff/hanover_bin.txt``). Its electrical check found two outputs
without a buffer of their own, ``patch_ready``, which the split drives straight
to the die's pin, and ``scan_out[18]`` from slice 0. The clock tree stage now
buffers every output that a partition's pin drives (run 35, +0.0077 ns, hold
+0.0050 ns), and the electrical check alone on run 35 passed 19 of 19 items
(``runs/signoff/hanover_bin_run35_electrical.txt``). Its IR check counted no partition power at all (8.3 mW in all),
since the split's run was still going when the top's run started and the
slice's run was on an older GDS, so its 0.40% says nothing of the partitions;
our own check on the same layout reads 0.90%. The top's mutant check caught 24
of 30 with the testbench of that commit. With the testbench's edges case
(``runs/slice_mutants.rst``) the top's function checks at commit c20f1cd catch
26 of 30 in the whole draw (one by a hang) and 17 of 20 in control logic, and
pass both bars (``runs/signoff/hanover_bin_function.txt``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top setup at routing, slow corner
     - -0.040 ns on 18 scan inputs (run 30)
     - +0.0016 ns (run 34)
   * - Flat timing across the levels, setup and hold
     - -0.0061 and +0.0051 ns (run 30)
     - +0.0016 and +0.0059 ns (runs 33 and 34)
   * - lowlocal tworow, entries per 1,000 cycles
     - 3,205
     - 3,922
   * - Top scan flops, longest top chain
     - 9,405 (run 30); 11,953 and 1,695 with 6 flush entries (run 33)
     - 11,169, 1,583 (run 34)
   * - Slice utilization
     - 62.25% (run 29)
     - 62.60% (run 33, listed)
   * - Cells, all levels
     - 374,308
     - 378,401 (runs 33 and 34)

What failed or went unchecked
-----------------------------

- The slice's utilization rose to 62.60% with the scan input and scan enable
  repairs. A trial that recovered area at routing reached 62.30% (run 31) and
  was not kept, since it stays outside the band.
- The slice of run 33 has had no whole sign-off run. Its electrical fixes are
  judged only by the flow's own timer.
- The lane's early eviction threshold of two empty slots is a tuning choice
  that no test pins. The eight-lane unit test's lowlocal case became 26 cycles
  slower with it.
