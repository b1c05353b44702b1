source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
set density [dict get {hnb_split 0.72 hnb_slice 0.70 hanover_bin 0.65} $level]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

save_stage 4_gpl
