Workload append rate
====================

The sustained workload (a mesh-ordered stream in which every patch gives one
descriptor over four tiles, one in each slice) must write 3,900 entries per
1,000 cycles, which is a full 256-bit beat in nearly every cycle. The first
whole-chip testbench runs gave 2,643, and the figure stayed near 2,580 after
the testbench's sampling was corrected.

Cause
-----

We counted the W channel, the flush queues and the slices' input pops over the
steady window (edges 1841 to 5615) of the workload run:

- W moved 0.646 beats a cycle, every beat with all four entries, so no beat
  was part-filled. W was idle 35% of the time, in stretches of 184 to 294
  cycles, and moved exactly one beat a cycle in between.
- In slice 0 each lane met four descriptors in a row for a new tile. The first
  missed and held its append stage four cycles, and the lane's two-entry queue
  filled. The slice popped its input queue only when all eight lanes had
  room, and every lane queued every descriptor, even one with no tile of its
  own, so one miss held the whole slice to 4 pops in 8 cycles.
- The split's descriptor credits sat at zero in 35% of cycles, and descriptors
  left the split at 0.648 a cycle.

Fixes
-----

- A lane takes only the descriptors whose box holds one of its tiles (and the
  end-of-frame descriptor), and the input queue pops once every lane that takes
  the head has room. The lane queue entry also shrank from 91 to 75 bits, so
  the slice went from 17,717 to 17,529 flops.
- Once the lanes kept up, the top's four-entry burst order queue was full in
  32% of cycles and held W to 0.957 beats a cycle. It now holds eight bursts
  (about 20 flops).
- The split's output bypass (a first descriptor of the patch being read goes
  straight to the output register) was made for the deep-patch run. Built
  alone on the split, without the lane fix, it also gave 3,966 on the
  workload. We have not traced why it relieves the lanes' stalls as well.

Figures
-------

Each figure is the testbench's workload run, built from an export of the
named commit.

.. list-table::
   :header-rows: 1

   * - RTL
     - Entries per 1,000 cycles
   * - before the fixes (commit a8b2acb)
     - 2,584
   * - lane skip and depth 4, tried in a build copy
     - 3,829
   * - with the top's order queue at 8, tried in a build copy
     - 3,991
   * - committed lane fix alone (e3af9d0)
     - 3,966
   * - split bypass alone, on the RTL before the lane fix
     - 3,966
   * - both (a6c67e8)
     - 3,966

The lane queues stay two entries deep: three or four entries gave 3,970 at
600 to 1,200 more flops. Not checked: the rate at other seeds, and a stream
whose appends fall in two slices only (review R32), which no run has yet.
