Partition M6 straps
===================

The partitions keep their M6 supply straps on the tracks that they own, so
that every third M6 track over a slice stays open for the top. A strap that
fits between two reserved tracks is one track wide (0.032 um): the next wider
M6 width, 0.16 um, needs 0.072 um of spacing and would cover a reserved track.

What failed
-----------

The first slice grid (run 1) asked pdngen for 0.032 um M6 straps over 0.12 um
M5 straps. pdngen made the straps, found no via between them, and removed them
as floating:

::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (0.7800, 73.4240) - (0.9000, 73.4560) on VSS
   [WARNING PDN-0200] Removing floating shape: VSS (0.5400, 73.4240) - (165.3480, 73.4560) on M6
   violation type: Build - core - M5 -> M6      (6,222 in the failed-via report)

The kit's generated M5-M6 via wants 0.011 um of M6 enclosure along the M6 wire
and pdngen keeps a via inside the crossing of the two wires, which is only
0.032 um tall. Naming the default via (``-fixed_vias VIA56``) or narrowing M5 to
0.024 um did not change the count.

Fix
---

pdngen now builds the rails, the M5 straps, the M2-M5 stacks and the macro
connections, and ``flow/pdn_partition.tcl`` draws the M6 straps (tracks 1 and
22 of every 45, both kept tracks) and one VIA56 at each crossing with an M5
strap of the same net. Each M6 strap is also a supply pin of the partition.
The top's M7 straps land on these pins through pdngen's block grid.

.. list-table::
   :header-rows: 1

   * - Slice grid
     - M6 straps kept
     - M5-M6 vias
     - Failed vias
     - Reserved tracks free
   * - pdngen only (run 1)
     - 0
     - 0
     - 6,222
     - 765 of 765
   * - Straps by script (run 3)
     - 102
     - 5,843 (both nets)
     - 0
     - 765 of 765

At the top (run 4) pdngen placed 800 VDD and 816 VSS V6 vias between its M7
straps and the pins of ``u_slice0``, and ``make check-floorplan`` finds the 765
reserved tracks blocked in the slice, free of supply wires, and open in its
abstract.

Not checked yet: static IR drop through one-track straps. A strap carries
about 1/51 of a slice's current over at most 5.4 um between M7 drops, but the
partition's 1% share of the drop is only judged by sign-off.
