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

# frame turnaround: the base block's 1,040 cycles less the 512 words that the merge no longer sweeps
[[goal]]
figure = "bench_holdoff_cycles"
max = 528

# outline of the 512-bin derivative: 65% starting utilization at 1.5:1, fixed from its first netlist
# 450,000 to 500,000 um2 of scan cells with 1,054,003 um2 of macros give 1863.36 x 1243.62 to
# 1894.08 x 1262.52 um of core and 2,362,403 to 2,437,124 um2 of die with the margins of the base block
[[goal]]
figure = "die_area_um2"
min = 2355000
max = 2440000
