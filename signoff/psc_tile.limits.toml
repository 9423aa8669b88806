# PSC tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6734
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 44.928 x 112.59 um at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 5059
