# CLOCKS
# Both clock ports run the scan shift at 100 MHz, in phase.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_mode]
# scan_en is timed as an input with the scan ports' budget, to every scan flop's select and every
# clock gate's test enable, so no case analysis holds it here.

set mode shift
source [file join [file dirname [info script]] hanover_bin_io.sdc]
