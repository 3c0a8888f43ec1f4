kind = "block"
kit = "ihp-sg13g2"
# twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3
derate_percent = 5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 103 MHz, as the base block
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.7087
uncertainty_ns = [0.05, 0.29]

# 51.5 MHz, synchronous half rate
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 19.4174
uncertainty_ns = [0.05, 0.29]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# pixels, west edge
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# table, north edge
[[timing.port]]
name = "s_tab_*"
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

# profile, east edge
[[timing.port]]
name = "m_prof_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# registers, south edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]

# three contributions a cycle
[[goal]]
figure = "bench_contributions_per_cycle"
min = 2.97

# frame turnaround
[[goal]]
figure = "bench_holdoff_cycles"
max = 1040

# outline of release 1.6, which the power release keeps with its pins, macro places and grid
[[goal]]
figure = "die_area_um2"
min = 3639500
max = 3641100

# workload power, the goal of the 1,024-bin block, with every memory access counted at its duty
[[goal]]
figure = "power_mw"
max = 59.0

# static drop on each rail, the block's share of the chip's 3%
[[goal]]
figure = "ir_drop_mv"
max = 5.0
