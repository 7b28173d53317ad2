kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0             # Gray pointers and reset inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666              # 150 MHz speed grade
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]          # video
output_ns = [0.0, 3.6]         # status
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# OUTLINE
# Fixed at RTL freeze: die 2262.24 x 1508.22 um, 3:2, 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3411900
max = 3412000
