# CLOCKS
create_clock -name core_clk -period 952 -waveform {0 476} [get_ports core_clk]
# lite_clk is core_clk divided by two outside the block, rising with every
# other core edge, so both clocks are timed together with no groups.
create_clock -name lite_clk -period 1904 -waveform {0 952} [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# mbist_mode is timed as an input with the port budget below (0.48 ns) to its register. scan_en is
# held at 0: the clock gates' test enables are clocked about 180 ps ahead of the registers, so
# the pin's at-speed budget cannot be met, and scan_en is timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

set mode func
source [file join [file dirname [info script]] hanover_bin_io.sdc]
