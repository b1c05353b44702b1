# SESSION
source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set out_file $::env(OUT)

read_level_design hanover_bin $corner
set ::clock_tree_built 1
read_sdc $constraints/hanover_bin_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/hanover_bin/final.spef

# The slack at a buffer's output is the worst of every hold path through it.
set cells [get_cells -quiet hold*]
if {![llength $cells]} {
  error "no hold buffers in the top"
}
set out [open $out_file w]
foreach cell $cells {
  set pin [get_pins -of_objects $cell -filter "direction==output"]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack none
  }
  puts $out "[get_full_name $cell] $slack"
}
close $out
puts "checked hanover_bin hold_slack $mode $corner: [llength $cells] hold buffers"
