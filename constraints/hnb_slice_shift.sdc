# CLOCKS
# The scan shift runs at 100 MHz.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# scan_en is timed as an input with the partition pins' budget, to every scan flop's select and
# every clock gate's test enable, so no case analysis holds it here.

source [file join [file dirname [info script]] partition_pins.sdc]
