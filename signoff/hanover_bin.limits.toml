kind = "block"
kit = "asap7"
cells = 40000                    # ceiling: twice the top's own estimate of 20,000 cells

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.952                # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func", "mbist"]
period_ns = 1.904                # core clock divided by two outside the block
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "patch_*"                 # west edge, far shader pipe
modes = ["func", "mbist"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"                   # east edge, L2 adjacent
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lite_*"                  # east edge, on lite_clk
modes = ["func", "mbist"]
input_ns = [0.0, 0.86]
output_ns = [0.0, 0.86]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"                  # south edge
modes = ["func", "mbist"]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"                  # south edge, scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                       # resets, mode pins, and every port outside its own mode
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND TEST TIME
[[goal]]
figure = "bench_appends_per_kcycle"
min = 3900                       # four entries per cycle sustained, one write beat

[[goal]]
figure = "bench_mbist_cycles"
max = 10000

# OUTLINE
# One split and four slices at their utilization, channels of at most 10 um and the east strip.
[[goal]]
figure = "die_area_um2"
max = 164000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39                       # rectangle, 1.4:1 wide
max = 1.41
