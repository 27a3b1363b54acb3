kind = "block"
kit = "asap7"
cells = 90000

# Each register file counts at its Liberty power, which at the workload is
# above the 1.5 mW that the drop limit takes for it, so nothing is added.
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: sized at 62% utilization, 70.85 x 213.84 um
# (15,150 um2).
[[goal]]
figure = "die_area_um2"
max = 15200
