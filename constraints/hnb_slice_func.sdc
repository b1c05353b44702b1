# CLOCKS
create_clock -name core_clk -period 952 -waveform {0 476} [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# Scan shift is off in the functional and BIST modes, so every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] partition_pins.sdc]

# SCAN INPUTS
# The top feeds the scan inputs from the die's south pins with no register between, 480 ps after
# the clock in the functional modes, and slices 2 and 3 lie across the die from those pins. The
# slice therefore takes only a quarter of the period from a scan input to its first flop.
set scan_share [expr {0.75 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $scan_share [get_ports {scan_in[*]}]
