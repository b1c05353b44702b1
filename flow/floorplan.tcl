source [file join [file dirname [info script]] setup.tcl]

# NETLIST
foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_dont_use $dont_use

# LEVEL FLOORPLAN
source $flow_dir/floorplan_$level.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# SETTINGS RECORD
set record [open $results/settings.txt w]
puts $record "signal_layers $signal_layers"
puts $record "threads [dict get {hnb_split 4 hnb_slice 4 hanover_bin 8} $level]"
close $record

save_stage 1_floorplan
