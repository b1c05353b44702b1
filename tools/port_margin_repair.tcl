# PORT MARGIN REPAIR
# The router's own repair on extracted wires, sourced by the top's ECO once every cell off the
# output paths that lack the port margin is set dont_touch. Hold and limits are left to the repair
# that follows in the ECO; late nets are not moved to other layers, which would reroute nets off
# those paths. Any gain counts, since the endpoints off those paths that lie under the margin
# cannot move.
repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $port_margin \
  -skip_hold -skip_design -skip_layers -all_gains
