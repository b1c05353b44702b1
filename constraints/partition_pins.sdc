# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# DRIVERS AND LOADS
# A partition's timing views are written with SDC_NO_DRIVERS set, because a
# driving cell on the clock port would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PARTITION PINS
# Every pin is registered on both sides, and the top side takes 60% of the
# period at each of them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set top_share [expr {0.6 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
