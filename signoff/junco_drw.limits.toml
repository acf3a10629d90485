# Junco-DRW top level: limits of the specification
kind = "block"
kit = "asap7"

# Twice the planned 17,000 cells of the top logic; the slices are macros here
cells = 34000

[limits]
# 3% at 1.25 times the peak workload's power is 2.4% at that power,
# shared as 1.9% for the top and 0.5% for the slice
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "lz*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained ingest of both decoders, from the bench's workload run
[[goal]]
figure = "bench_ingest_bytes_per_cycle"
min = 64.0

# Outline at 54% slice utilization: six slices in a row with 6 um gaps and
# 12 um channels, 4:1; 213,116 um2 for the frozen RTL, plus up to 7% for
# the units that the lanes' pass through the slices adds to each slice
[[goal]]
figure = "die_area_um2"
max = 229000
