# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# PARTITIONS
# Data flows west to east: the split on the west edge, the four slices in a 2 x 2 block, the
# top's own logic in the strip on the east edge. Origins sit on the 8.64 um grid in y, so the
# slices' reserved M6 tracks line up with the top's tracks.
place_macro -macro_name u_split -location $split_origin -orientation R0 -exact
foreach {name origin} $slice_origins {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# PINS
# Patch input on the west edge, AXI4 and AXI4-Lite on the east edge, status, test, clock and
# reset on the south edge.
set_io_pin_constraint -region left:* -pin_names [get_ports {patch_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {axi_* lite_*}]
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {stat_* scan_* mbist_mode core_clk core_rst_n}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
