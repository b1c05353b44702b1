# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_margin $core_margin [expr {$slice_width - $core_margin}] [expr {$slice_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# LANE MACROS
# A lane's column (block cache over tile tails) is 75.6 um, about half the slice, so north
# columns (lanes 0-3) and south columns (lanes 4-7) alternate in x. Pins face west, to the lane's logic.
set column_first 21.6
set column_pitch 19.008
set row 0.27
set core_top [expr {$slice_height - $core_margin}]

proc lane_of {inst} {
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  return $lane
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_128x64 fakeram7_256x32}} {
    continue
  }
  set lane [lane_of $inst]
  set north [expr {$lane < 4}]
  set column [expr {$north ? 2 * $lane : 2 * ($lane - 4) + 1}]
  set x [expr {$column_first + $column * $column_pitch}]
  set cache_height 33.6
  set tail_height 42.0
  if {$north} {
    set cache_y [expr {floor(($core_top - $cache_height) / $row) * $row}]
    set tail_y [expr {floor(($cache_y - $tail_height) / $row) * $row}]
  } else {
    set tail_y $core_margin
    set cache_y [expr {ceil(($tail_y + $tail_height) / $row) * $row}]
  }
  set y [expr {$master eq "fakeregfile_128x64" ? $cache_y : $tail_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# PINS
# Descriptor, allocator and configuration pins at the middle of the west edge, flush pins at the
# middle of the east edge, the rest beside them by interface.
set mid [expr {$slice_height / 2}]
set_io_pin_constraint -region left:[expr {$mid - 16}]-[expr {$mid + 16}] \
  -pin_names [get_ports {desc_* cfg_* alloc_*}]
set_io_pin_constraint -region left:[expr {$mid - 30}]-[expr {$mid - 18}] \
  -pin_names [get_ports {core_clk core_rst_n slice_phase*}]
set_io_pin_constraint -region right:[expr {$mid - 20}]-[expr {$mid + 20}] \
  -pin_names [get_ports {flush_*}]
set_io_pin_constraint -region right:[expr {$mid + 22}]-[expr {$mid + 36}] \
  -pin_names [get_ports {bist_* stat_*}]
set_io_pin_constraint -region right:[expr {$mid - 36}]-[expr {$mid - 22}] \
  -pin_names [get_ports {scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# RESERVED M6 TRACKS
# Every third M6 track is blocked here and left open in the abstract, for the top's buses.
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set first [expr {round($m6_offset * $dbu)}]
set step [expr {round($m6_reserve_every * $m6_pitch * $dbu)}]
set right [expr {round($slice_width * $dbu)}]
set top [expr {round($slice_height * $dbu)}]
for {set y $first} {$y + $half_width <= $top} {incr y $step} {
  odb::dbObstruction_create $block $m6 0 [expr {$y - $half_width}] $right [expr {$y + $half_width}]
}
