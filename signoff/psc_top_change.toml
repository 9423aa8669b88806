# PSC top level after a metal-only change of function on its signed-off layout
# The function is the RTL with the change's patches applied (make eco-source),
# which the design file of the patched copy names for the bench and the rtl
# check, and files.synth is that RTL resynthesised (make eco-synth).
include = "signoff/psc_top.limits.toml"
name = "psc_top_change-$eco"
design = "build/eco/$eco/source/design.eco.json"
# The routing check's window tile21-1 ran past 30 minutes alone on the
# machine (runs 10 and 12), so every tool gets three times its time-out.
patience = 3

# eco names the change (a folder in eco/), layout the folder of its
# results, and base the folder of the layout that it starts from. The tiles
# are the base's.
[vars]
eco = "stall_clear_id"
layout = "build/psc_top/eco/stall_clear_id/results"
base = "build/psc_top/results"

[files]
synth = "build/eco/$eco/synth/psc_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The start is the base's DEF, because sign-off's OpenROAD can't read the
# router's .odb. The logic is not kept, since the function changes.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of function on the signed-off top: spare cells take the new logic and every base cell stays as it was"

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
sdc = ["constraints/psc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_top.shift.sdc"]

# The tile, hardened once and placed 16 times
[[macro]]
name = "psc_tile"
lef = "build/psc_tile/results/psc_tile.lef"
gds = "build/psc_tile/results/6_final.gds"
lib = { slow = "build/psc_tile/results/psc_tile.slow.lib", typical = "build/psc_tile/results/psc_tile.typical.lib", fast = "build/psc_tile/results/psc_tile.fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# The top's own chains; the tiles' chains pass through it in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[96]", "scan_in[97]", "scan_in[98]", "scan_in[99]",
         "scan_out[96]", "scan_out[97]", "scan_out[98]", "scan_out[99]"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, so synthesis leaves their scan_out tied low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored, and every register field lies in byte 0"

[[allow]]
what = "unread_input"
names = ["drain0_tag[9]", "drain0_tag[10]", "drain0_tag[11]", "drain0_tag[12]", "drain0_tag[13]",
         "drain1_tag[9]", "drain1_tag[10]", "drain1_tag[11]", "drain1_tag[12]", "drain1_tag[13]",
         "drain2_tag[9]", "drain2_tag[10]", "drain2_tag[11]", "drain2_tag[12]", "drain2_tag[13]",
         "drain3_tag[9]", "drain3_tag[10]", "drain3_tag[11]", "drain3_tag[12]", "drain3_tag[13]",
         "drain4_tag[9]", "drain4_tag[10]", "drain4_tag[11]", "drain4_tag[12]", "drain4_tag[13]",
         "drain5_tag[9]", "drain5_tag[10]", "drain5_tag[11]", "drain5_tag[12]", "drain5_tag[13]",
         "drain6_tag[9]", "drain6_tag[10]", "drain6_tag[11]", "drain6_tag[12]", "drain6_tag[13]",
         "drain7_tag[9]", "drain7_tag[10]", "drain7_tag[11]", "drain7_tag[12]", "drain7_tag[13]"]
reason = "tag bits 13 to 9 take no part in the destination: tags that differ only there share a row"

# The tiles' scan inputs come straight from the top's scan ports. With
# scan_en held low in the functional mode they select no flop inside the
# tile, which the check cannot see into.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains, which shift only in the shift mode; in the functional mode scan_en deselects every scan-data pin"
