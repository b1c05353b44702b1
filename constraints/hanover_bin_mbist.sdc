# CLOCKS
create_clock -name core_clk -period 952 -waveform {0 476} [get_ports core_clk]
# lite_clk is core_clk divided by two outside the block, rising with every
# other core edge, so both clocks are timed together with no groups.
create_clock -name lite_clk -period 1904 -waveform {0 952} [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# The macros are under BIST, which runs at the core clock.
set_case_analysis 1 [get_ports mbist_mode]
# Scan shift is off during BIST.
set_case_analysis 0 [get_ports scan_en]

set mode mbist
source [file join [file dirname [info script]] hanover_bin_io.sdc]
