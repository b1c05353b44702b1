source [file join [file dirname [info script]] setup.tcl]
load_stage 5_stitch
set_routing_layers -signal $signal_layers

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Setup at the slow corner; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
write_placement_report $results/6_place.rpt

save_stage 6_place

# NETLIST
# Taps have no function and no model, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/6_place.v
