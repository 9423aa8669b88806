# PSC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

# clk_reg first: its source port is clk, so the clk entries would match it too
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.3468
uncertainty_ns = [0.008, 0.020]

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

[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_merge_vectors_per_kcycle"
min = 8000

[[goal]]
figure = "bench_distinct_vectors_per_kcycle"
min = 2000

# Outline fixed at RTL freeze: 822.528 x 193.05 um, from the tiles at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 158790
