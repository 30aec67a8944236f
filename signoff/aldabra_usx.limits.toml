# Aldabra-USX sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned synthesized cells. The first synthesis at the smallest lane count gave 64,961
# against the 33,000 first estimated; the size check allows 1.5 times this figure.
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 14.4676
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Functional port budgets by interface
[[timing.port]]
name = ["ul_in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["ul_out_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["dl_in*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["dl_out*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Scan shift budgets on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads on every port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the bench
[[goal]]
figure = "bench_cycles_per_sample"
max = 9.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 22.0

# Outline at RTL freeze: 46% starting utilization of the frozen netlist's logic and SRAM area,
# east and west edges 1.5 times the north and south edges, die 1351.68 x 2018.52 um
# (2,728,393 um2). The bounds allow rounding to the site grid and the outline of a small RTL
# change made for closure or for an ECO provision, no more.
[[goal]]
figure = "die_area_um2"
min = 2701000.0
max = 2742000.0
