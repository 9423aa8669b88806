# psc_top settings by stage

# Cells
# As in the tile: the weakest sizes have poor pin access, and sequential cells
# stay RVT.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R

# Each SRAM's 64 write-mask pins are tied high, so the tie cells are spread
# one to a pin next to the macros instead of buffered from a few.
set tie_pins {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H}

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

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set max_skew 60

# Repair
set hold_margin 5

# Fill
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
