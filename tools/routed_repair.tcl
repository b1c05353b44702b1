# ROUTED TIMING REPAIR
# The router's own repair on extracted wires, sourced by the route stage after detailed routing.
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin 5
