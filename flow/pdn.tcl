source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LEVEL GRID
source $flow_dir/pdn_[expr {$level eq "hanover_bin" ? "top" : "partition"}].tcl

save_stage 2_pdn
