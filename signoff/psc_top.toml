# PSC top level
include = "signoff/psc_top.limits.toml"
design = "design.json"

[files]
synth = "build/psc_top/results/1_synth.v"
def = "build/psc_top/results/6_final.def"
gds = "build/psc_top/results/6_final.gds"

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
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, so the low response bit is always 0"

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
