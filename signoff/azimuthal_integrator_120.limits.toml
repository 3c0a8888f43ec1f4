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

# 120 MHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.29]

# 60 MHz, synchronous half rate
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 16.6667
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

# The neighbours' delays are their own clock-to-output and wire, and stay in ns at the faster clock.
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

# the outline of releases 1.0 to 1.2: core 2514.24 x 1678.32 um, die 2527.68 x 1693.44 um
[[goal]]
figure = "die_area_um2"
min = 4280400
max = 4280500
