# psc_top settings by stage

# Cells
# As in the tile, the weakest sizes have poor pin access. Unlike the tile, the
# top may use LVT scan flops, because its registers drive wires of up to
# 650 um and LVT takes about 30 ps off the clock to output at SS.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R

# Each SRAM's 64 write-mask pins are tied high, so the tie cells are spread
# one to a pin next to the macros instead of buffered from a few.
set tie_pins {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H}

# Floorplan
# Width of the register block's region in the channel over the spine
set register_block_width 120
# Strip along the tiles' pin edges left open to the top's wires, in microns
set tile_pin_strip 1.0

# Taps
set tap_distance 25

# Routing
# The tiles fill M1 to M6 under them, so the top crosses them on M7 only.
# Horizontal top wires run in the channel, the south strip, or on M6 over the
# SRAM row, which the SRAMs leave free above M4.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# The top's own cells fill about a tenth of the rows left between the macros,
# so the target density only sets how tightly each group gathers near its
# pins and macros.
set place_density 0.55

# Spares
# The control mix goes where the control logic is: the spine's port and
# lookup registers, its two middle nodes and its root, the bank control, the
# register block, and the result path and port, the last three cut along x.
# The register block's spare flops are on the register clock. Cover clusters
# of the small mix then fill the south strip, the channel and the SRAM row
# until no row is farther than spare_reach from a cluster.
set spare_mixes {
  control {
    NAND2x1_ASAP7_75t_R 6 low
    NOR2x1_ASAP7_75t_R  6 high
    INVx1_ASAP7_75t_R   4 high
    INVx2_ASAP7_75t_R   2 high
    BUFx2_ASAP7_75t_R   3 low
    AO21x1_ASAP7_75t_R  3 high
    OA21x2_ASAP7_75t_R  3 low
    AO22x1_ASAP7_75t_R  2 high
    XOR2x2_ASAP7_75t_R  3 high
    SDFHx1_ASAP7_75t_R  4 low
    ICGx1_ASAP7_75t_R   1 low
  }
  cover {
    NAND2x1_ASAP7_75t_R 2 low
    NOR2x1_ASAP7_75t_R  2 high
    INVx1_ASAP7_75t_R   2 high
    BUFx2_ASAP7_75t_R   1 low
    AO21x1_ASAP7_75t_R  1 high
    OA21x2_ASAP7_75t_R  1 low
  }
}
set spare_clusters {
  spine_port    control clk     1 {u_spine.port_* u_spine.lookup_* u_spine.ready_q* u_spine.bank_map_d* u_spine.bank_base_d*}
  spine_middle0 control clk     1 {u_spine.g_middle[0].*}
  spine_middle1 control clk     1 {u_spine.g_middle[1].*}
  spine_root    control clk     1 {u_spine.u_root.* u_spine.g_credit* u_spine.sum_*}
  bank          control clk     2 {u_bank_ctl.*}
  regs          control clk_reg 1 {u_regs.*}
  result_path   control clk     4 {u_result_path.*}
  result_port   control clk     2 {u_result_port.*}
}
set spare_cover_mix cover
set spare_reach 40

# Scan
# The top's own flops make the chains whose ports reach no tile, stitched by
# location after global placement.
set scan_chain_limit 1200
set scan_band_height 2.16
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
# The result bus crosses the die in two register stages, from the SRAMs to
# the spine register and on to the east port register. Both stages and the
# port budget behind them missed setup by 3 to 13 ps with RVT flops, so the
# scan swap makes them LVT. Timing repair after placement may swap one back
# to RVT where its setup allows: 585 of the 1,024 ended RVT in run 19.
set lvt_registers {u_result_path.result_data* u_result_port.res_data*}

# Clock tree
# The trunk to the tiles is built by hand from strong buffers, at most
# trunk_repeater_step microns apart. The top's own registers and the SRAMs get
# trees of their own, which are then delayed with latency buffers, the
# registers to the tiles' flops and the SRAM clock pins to sram_lead ahead of
# them.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# The trunk is LVT: with RVT buffers clk reached the tiles' flops about 655 ps
# after the pin, against 640.
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_repeater_step 150
# The trunk runs this far above the tiles, clear of the wires that leave
# their north pins, and its last level just over them.
set trunk_height 30
set pair_height 4
# On global routes the register tree came out 20 to 60 ps slower than the
# trunk against the placement estimate, so the clock tree stage aims 40 ps
# early and global routing makes up the rest.
set register_wire_allowance 40
set latency_buffer BUFx2_ASAP7_75t_R
set latency_step 20
# The flat view's port budgets count from the mean of all flops, which is
# the tiles' flops' mean. Where the top's registers lead it, input setup
# loses the lead, and where they lag, output setup loses the lag: in run 15
# the two met at a lag of about 5 ps, with 9 ps each. The routed stage
# trims the registers to 5 ps after the flops, in steps of the roots' own
# cell (about 20 ps) and then by the roots' flavor (SLVT 4 ps less, RVT 7 ps
# more than LVT), and can only add delay. The registers lost 8 to 11 ps
# against the flops from the global to the detailed routes (runs 15 and 16),
# and global routing leaves them up to half a latency step off, so it aims
# 5 ps before the flops.
set register_lag -5
set routed_register_lag 5
set trim_step 20
set sram_lead 50
set divided_clock_inverter INVx4_ASAP7_75t_R
# From the divider's clock pin to the register clock's leaves took 400 ps
# with SDFHx1 and left them over their 760 ps limit; the x4 flop takes 30 ps
# less.
set divider_cell SDFHx4_ASAP7_75t_R
# The divider takes the phase register's output, so it may lead the core
# registers by a period less that register's clock to output, setup,
# uncertainty and derates, about 530 ps. The register clock's leaves follow
# the divider by 400 to 440 ps on the global routes (runs 12 and 14) and must
# be able to reach the core registers' mean, which asks at least 440 ps of
# lead and a latency step more for the divider's own padding.
set divider_advance 460
# The result port's registers are clocked this long after the core
# registers. Sign-off holds registers on port paths within 33.7 ps of the
# registers' mean, and its 5% derates take about 60 ps off every port path
# at the mean: the outputs want the registers early, the inputs late. At
# 20 ps after the core registers one output missed by 14.8 ps (run 29); the
# inputs that then miss take a later clock in the last routed stage.
set result_lag 0
# The routed stage evens the leaves of port registers that lie further than
# this from the registers' mean, against sign-off's 33.7 ps
set port_leaf_cap 20
set max_skew 40
set register_tree_options {}

# Repair
set hold_margin 5
# The registers' latency is matched to the tiles only on the global routes,
# and until then they run about 45 ps early. Hold repair before that padded
# every drain input into the tiles by up to 90 ps, which the inputs' setup
# budget could not spare, so hold waits for the global route stage.
set hold_repair_after_latency 1

# Routed repair
# On the same parasitics the flow's slack at each endpoint came within 0.5 ps
# of sign-off's but for the outputs, where the flow is pessimistic. With the
# kit's via resistances and the port budgets counted after extraction, the
# flow's own extraction still read hold 9 to 10 ps better on average into
# the tiles and the SRAMs (run 15, runs/r15_correlation.rst), so hold aims
# 10 ps above zero; setup, optimistic only at single endpoints, aims 5 ps.
set eco_rounds 6
set eco_setup_margin 5
set eco_hold_margin 10
# The last setup repair reads OpenROAD's extraction, as sign-off does, and
# needs only cover the resized cells' new routes.
set signoff_setup_margin 3
# Clock delay buffers for useful skew, slowest first, with their delay in ps
# at SS on a short leaf net (the flavors differ as the latency steps do).
set skew_buffers {
  BUFx2_ASAP7_75t_R 20
  BUFx2_ASAP7_75t_L 13
  BUFx2_ASAP7_75t_SL 9
}
# Useful skew keeps a register on a port path within this many ps after the
# registers' mean, against sign-off's 33.7 ps
set port_skew_cap 25
# A hold buffer adds up to about 20 ps of hold at FF, so an end with more
# than this much hold can lose one and keep 10 ps.
set spare_hold_floor 30

# Fill
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
