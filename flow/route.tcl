source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl
load_timed_stage 8_grt
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
# The global route's guides are kept in the database, so the router takes them as they are.
detailed_route -output_drc $results/9_route_drc.rpt -verbose 1

# TIMING REPAIR ON EXTRACTED WIRES
set rules $platform/rcx_patterns.rules
source $flow_dir/../tools/routed_repair.tcl

# FILL
filler_placement $fill_cells
check_placement -verbose
detailed_route -check_only -output_drc $results/9_route_drc.rpt

# REPORTS
extract_parasitics -ext_model_file $rules
source $flow_dir/report.tcl
write_placement_report $results/9_route.rpt

save_stage 9_route
