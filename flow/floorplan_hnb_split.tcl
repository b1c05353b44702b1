# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $split_width $split_height] \
  -core_area [list $core_margin $core_margin [expr {$split_width - $core_margin}] [expr {$split_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# MEMORIES
# The pending-half pool stands along the east side with its pins facing the datapath to the
# west. The descriptor buffer sits beside the descriptor pins at the middle of the east edge,
# turned (MY) so that its pins face the output register east of it.
set row 0.27
set core_right [expr {$split_width - $core_margin}]
set core_top [expr {$split_height - $core_margin}]
set mid [expr {$split_height / 2}]
set pool_width 33.25
set pool_height 46.8
set buffer_width 8.36
set buffer_height 33.6
set buffer_gap 2.16
set pool_x [expr {floor(($core_right - $pool_width) / 0.054) * 0.054}]
set buffer_x [expr {floor(($core_right - $buffer_width - 14.0) / 0.054) * 0.054}]
set pool_y [list \
  [expr {floor(($core_top - $pool_height) / $row) * $row}] \
  [expr {floor(($core_top - 2 * $pool_height - 2.16) / $row) * $row}] \
  $core_margin]
set buffer_bottom [expr {$mid - (3 * $buffer_height + 2 * $buffer_gap) / 2}]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      regexp {u_pool(\d)} $name -> index
      place_macro -macro_name $name -location [list $pool_x [lindex $pool_y $index]] -orientation R0
    }
    fakeregfile_128x64 {
      regexp {u_dbuf(\d)} $name -> index
      set y [expr {floor(($buffer_bottom + $index * ($buffer_height + $buffer_gap)) / $row) * $row}]
      place_macro -macro_name $name -location [list $buffer_x $y] -orientation MY
    }
  }
}

# PINS
# Patch pins on the west edge, facing the die's west edge; descriptor pins at the middle of the
# east edge; the rest on the east edge beside them.
set_io_pin_constraint -region left:20-[expr {$split_height - 20}] -pin_names [get_ports {patch_*}]
set_io_pin_constraint -region right:[expr {$mid - 12}]-[expr {$mid + 12}] -pin_names [get_ports {desc_*}]
set_io_pin_constraint -region right:[expr {$mid + 14}]-[expr {$mid + 24}] \
  -pin_names [get_ports {cfg_* stat_* core_clk core_rst_n}]
set_io_pin_constraint -region right:[expr {$mid - 28}]-[expr {$mid - 14}] -pin_names [get_ports {bist_* scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
