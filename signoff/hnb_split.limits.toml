kind = "block"
kit = "asap7"
cells = 80000                   # ceiling: twice the partition's estimate of 40,000 cells

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# MACRO POWER FOR STATIC IR DROP (ESTIMATES)
[power]
macro_mw.fakeram7_64x256 = 1.8
macro_mw.fakeregfile_128x64 = 2.6

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.952                # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# The frozen split holds about 16,620 um2 of cells, taps and macros (routed); 64% utilization
# within 2 points gives the die area below.
[[goal]]
figure = "die_area_um2"
min = 25610                      # 66%
max = 27240                      # 62%
