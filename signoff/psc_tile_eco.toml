# PSC tile after a metal-only ECO on its signed-off layout
include = "signoff/psc_tile.limits.toml"
design = "designs/psc_tile.json"

# eco names the change (a folder in eco/), layout the folder of its
# results, and base the folder of the layout that it starts from
[vars]
eco = "scan_link_hold"
layout = "build/psc_tile/eco/scan_link_hold/results"
base = "build/psc_tile/results"

[files]
synth = "$base/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The start is the base's DEF, because sign-off's OpenROAD can't read the
# router's .odb.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "logic"]
reason = "a metal-only change on the signed-off tile: only spare cells take new connections, and the function stays the same"

# Nothing added, moved or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/psc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_tile.shift.sdc"]

# Port budgets of the tile's SDC, as the top's paths leave room for them
[[timing.port]]
name = "*"
input_ns = [0.14, 0.30]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain_lane*"
input_ns = [0.01, 0.33]

[[timing.port]]
name = "leaf_merge*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "mid_*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "root_*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "bank_*"
input_ns = [0.03, 0.45]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so synthesis leaves scan_out tied low"

# The top's bench instantiates the banks' SRAMs around the tile
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
