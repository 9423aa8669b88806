# psc_tile settings by stage

# Cells
# The smallest sizes are barred to ease routing, as in the kit's own flow, and
# sequential cells stay RVT so that flops and clock gates keep the timing and
# leakage of synthesis.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set tie_pins {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H}

# Floorplan
# The width is the tile pitch of 48.384 um less a 3.456 um channel, 832 sites.
# The height is set by the routed design at 68%. Synthesis gave 2658.9 um2, and
# SDFHx1 in place of each of the 6156 flops 3107.7 um2; at 68% that was 381
# rows, on which placement reached 70.2% and routing 74.2% (3430 um2, with
# 702 port buffers, 376 clock buffers and about 1030 hold buffers). 3430 um2
# and the taps at 68% take 417 rows of 0.27 um.
set site asap7sc7p5t
set tile_width 44.928
set tile_height 112.59

# Pins
# South: the drain lanes, port 0 bit 0 at the west end. North, west to east:
# banks 0 and 1, the leaf and middle controls, the clock and scan pins with the
# root controls, then banks 2 and 3. Each bank group carries its own controls
# and its read and write data bit by bit, above its pipeline.
set pin_layer M3
set pin_margin 0.5

# Taps
# Both row ends take a tap and every second row one more at 25 um, so no cell
# is more than 22.5 um from a tap in its own row, inside the 30 um rule.
set tap_distance 25

# Power grid
# M1 and M2 rails under every row, M5 straps across them, and M6 straps that
# carry the supply pins for the top's M7 grid.
set supply_pin_layer M6
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.72

# Spares
# Each cluster stands at the mean place of its stage's registers: the leaves,
# each middle node, the root, and the bank pipelines in two pairs under their
# pins. Six clusters leave no row farther than spare_reach from one. The
# third column of a mix is the level that its inputs are tied to.
set spare_mixes {
  control {
    NAND2x1_ASAP7_75t_R 5 low
    NOR2x1_ASAP7_75t_R  5 high
    INVx1_ASAP7_75t_R   4 high
    INVx2_ASAP7_75t_R   1 high
    BUFx2_ASAP7_75t_R   2 low
    AO21x1_ASAP7_75t_R  2 high
    OA21x2_ASAP7_75t_R  2 low
    AO22x1_ASAP7_75t_R  1 high
    XOR2x2_ASAP7_75t_R  2 high
    SDFHx1_ASAP7_75t_R  2 low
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
  leaf      control clk 1 {link*}
  middle0   control clk 1 {g_middle[0].*}
  middle1   control clk 1 {g_middle[1].*}
  root      control clk 1 {u_root.*}
  bank_west control clk 1 {g_bank[0].* g_bank[1].*}
  bank_east control clk 1 {g_bank[2].* g_bank[3].*}
}
set spare_cover_mix cover
set spare_reach 40

# Scan
# One chain for each scan_in port, in bands of four rows.
set scan_chain_limit 1200
set scan_band_height 1.08
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Clock tree
# Clock wires are estimated as M5, the middle of the tree's M4 to M6, since
# the kit's default values are those of a far more resistive mix.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# The tree aims 20 ps inside the tile's 60 ps skew limit, for what routing
# and repair add.
set max_skew 40
# Leaf clusters of at most 20 registers. Left to itself, on the placement
# with the spares the builder drove 32 registers from most leaves, and the
# tile's flops saw the clock 27 ps later on average and over a spread of 54
# ps, against 35 (run 20).
set sink_cluster_size 20

# Repair
# Hold is padded by 5 ps, for the change from estimated to extracted wires.
set hold_margin 5
# On the global routes the hold repair also pads ends that meet the margin
# narrowly, for coupling and variation, up to 0.6% of the area. In run 19 that
# took 217 buffers, about the area of the spares, so the padding stops at
# this utilization and leaves the spares their room under the 68% target.
set hold_padding_limit 67.9

# Fill
# Each Vt needs fill of its own, since the fill next to a cell continues its
# implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
