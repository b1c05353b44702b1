Closure on the final outline
============================

The RTL was frozen at runs 28 to 30. This record covers run 36, which lays
every level out again in the outline that the locked limits give, and the
``make signoff`` run on it. Each section gives the cause, the fix, report
lines and the figures before and after.

Outline
-------

The limits now bound each partition's die area and the top's die area and
aspect. The frozen slice (171.072 x 155.52 um, 26,605 um2) was 255 um2 under
its minimum and routed at 62.60% (run 33). The plan's floorplan section derives
the new outline. The slice rows stay on the 8.64 um grid and the north channel
takes the die to 338.31 um, 9.99 um above the slices, so 1.41:1 leaves
3.456 um of width for each slice. That width goes between the lane columns
(pitch 18.576 to 19.008 um).

``make check-floorplan`` on run 36::

  pass hnb_slice: outline 174.528 x 155.520 on grid
  pass hanover_bin: die 476.820 x 338.310, 1.409:1
  pass hanover_bin: widest channel 9.990 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Runs 33/34
     - Run 36
   * - Slice die area (um2)
     - 26,860 to 28,690
     - 26,605
     - 27,143
   * - Slice routed utilization
     - 58 to 62%
     - 62.60%
     - 61.28%
   * - Split die area (um2)
     - 25,610 to 27,240
     - 26,239
     - 26,239
   * - Split routed utilization
     - 62 to 66%
     - 64.40%
     - 64.40%
   * - Top die area (um2)
     - at most 164,000
     - 157,706
     - 161,313
   * - Top aspect
     - 1.39 to 1.41
     - 1.4002
     - 1.4094
   * - Slice setup / hold (ns)
     - 0 / 0
     - +0.004 / +0.005
     - +0.019 / +0.006
   * - Split setup / hold (ns)
     - 0 / 0
     - +0.012 / +0.006
     - +0.012 / +0.006
   * - Top setup / hold (ns)
     - 0 / 0
     - +0.002 / +0.007
     - +0.002 / +0.005
   * - Cells (split, slice, top)
     -
     - 79,223, 64,020, 43,098
     - 79,223, 63,940, 44,960

The split's inputs did not change, so its run 36 layout is the same as run 33
(its DEF and netlist compare equal byte for byte). The wider slice gained
0.015 ns of setup, and its worst ends are now scan inputs. The top was at
-0.053 ns after global route (39 ends, slice 0's flush queue credit from the
reset register and the flush beat register) and met after detailed routing
and repair.

Worst ends after routing
~~~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` reads each level's final database and SPEF over every
scene (slack in ns, each end once)::

  hnb_split setup  0.0116 slow  u_loop.derive_ends[217] -> u_loop.reduce_rows[500]
  hnb_split setup  0.0145 slow  u_loop.derive_points[936] -> u_loop.reduce_rows[718]
  hnb_split hold   0.0059 fast  u_loop.fill_net[424] -> u_loop.wait_net[424]
  hnb_split hold   0.0069 fast  u_commit.g_pool[25].path_q[0] -> u_commit.g_pool[9].path_q[2]/SI
  hnb_slice setup  0.0189 slow  scan_in[9] -> g_lane[7].u_lane.class_empty_q[15]/SI
  hnb_slice setup  0.0192 slow  scan_in[7] -> g_lane[6].u_lane.free_pick_q[7]/SI
  hnb_slice hold   0.0056 fast  scan_in[8] -> g_lane[7].u_lane.g_tag[1].tile_q[4]/SI
  hnb_slice hold   0.0063 fast  scan_in[10] -> g_lane[7].u_lane.class_beats_q[3]/SI
  hanover_bin setup 0.0021 slow u_axi.order_read[0] -> u_axi.u_w.u_skid.q[76]
  hanover_bin setup 0.0025 slow u_axi.order_read[0] -> u_axi.u_w.u_skid.q[204]
  hanover_bin hold 0.0052 fast  g_slice_port[1].u_flush_queue.g_entry[1] -> g_entry[3]/SI
  hanover_bin hold 0.0053 fast  g_slice_port[2].u_flush_port.u_beat -> u_flush_queue.g_entry[5]

The causes by level:

- Split: the loop's reduction of 4,096 derived points to row bounds, one split
  a cycle, which the plan puts on SLVT. This is the design's own critical loop.
- Slice: scan inputs, which the top feeds through unregistered and which get a
  quarter of the period.
- Top: the AXI4 master's write-order register fanning out to the 256-bit write
  data skid across the east strip.
- Hold at every level sits at the 5 ps that repair keeps in hand, on short
  register-to-register and scan paths.

The full lists are in ``build/LEVEL/worst_paths.rpt``.

ECO stage
---------

The flow had no stage after detailed routing. ``flow/eco.tcl`` (stage
``10_eco``) reads the routed database, extracts it and reads the SPEF back,
and counts what is left in every scene of every mode: setup and hold ends
under 0 and slew, capacitance and fanout misses. With nothing left it saves
the database unchanged and says so. Otherwise it removes the fill, repairs
only the kinds of miss that it found, moves only new and resized cells,
destroys the wires of their nets, routes them again incrementally, fills
again and reports every added and resized cell. The final stage reads its
output.

In run 36 every level reported::

  eco     changes      none

A trial on the slice of run 33, with the setup aim raised to 15 ps to make it
act, added 99 cells and resized 13, routed 216 nets again with no router
violation and took 3 min 15 s. Setup at the 8 ends under the aim did not move,
and hold stayed at +0.0054 ns.

The first version read the timer's view after extraction alone, and counted 346
hold misses where the final report had none. The router then says that the
timer sees no wires until the SPEF is written and read back, so the stage
now does that.
