# Streaming max-tree builder (mtb): limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the estimate of 103,000 placed cells
cells = 206000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 122.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.163
uncertainty_ns = [0.05, 0.24]

# Control ring clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Clock inputs
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"
load_ff = 10

# Pixel input from the ISP (west edge)
[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 10

# Record output to the DMA (east edge)
[[timing.port]]
name = "m_axis_rec_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Control ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan, test and every port in scan shift: 25 MHz chip-level budget, as for the ring
[[timing.port]]
name = "*"
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained workload: 2 pixels a clock
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

# Outline including SRAMs: 62% utilization of the design at RTL freeze (run P8), under the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 6810000
