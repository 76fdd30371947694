kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.51

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

# register port clock
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.255]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# lane inputs
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15.0

# context link, both directions
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15.0

# results, both directions
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 15.0

# register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 652

[[goal]]
figure = "bench_skipped_windows"
max = 0

# outline at RTL freeze: a 4:1 strip at the lanes' width, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8785000
