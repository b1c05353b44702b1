# PORT HOLD REPAIR
# The router's own repair on extracted wires, sourced by the top's ECO once every cell and net off
# the input paths that lack the port margin of hold is set dont_touch. Setup is met on those paths
# and limits are left to the repair that follows; late nets are not moved to other layers.
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $port_margin \
  -skip_design -skip_layers -all_gains
