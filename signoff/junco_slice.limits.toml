# Junco-DRW slice partition: limits of the specification
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of one slice
cells = 52000

[limits]
# 3% at 1.25 times the peak workload's power is 2.4% at that power,
# shared as 0.5% for the slice and 1.9% for the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% utilization: 29,769 um2 for the frozen RTL, plus up to 7%
# for the units that the lanes' pass through the slice adds (the lane
# register stage, and where the end regions require them, the byte rotation
# and a two-entry chain skid)
[[goal]]
figure = "die_area_um2"
max = 32000
