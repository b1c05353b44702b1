# CLOCKS
create_clock -name core_clk -period 952 -waveform {0 476} [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# Scan shift is off in the functional and BIST modes, so every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] partition_pins.sdc]
