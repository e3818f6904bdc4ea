kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sample clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# fabric clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# antenna streams from the abutting downconverter
[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# combined sample to the abutting demodulator
[[timing.port]]
name = "comb_*"
modes = ["func"]
output_ns = [0.0, 2.9]

# register port, the fabric is far
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 25

# every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one combined sample every 6 cycles planned, 8 at most (six MAC units)
[[goal]]
figure = "sample_rate_msps"
value = "1000.0 / (period_ns * bench_sample_cycles)"
min = 17.5

# outline frozen with the base RTL: die 2328.48 x 1455.30 um (1.6:1), 51% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3388600
max = 3388700
