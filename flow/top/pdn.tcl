# psc_top power grid, M1 rails up to the chip grid on M8 and M9
source $::env(SCRIPTS_DIR)/common.tcl
load_checkpoint 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells and chip grid
# M5 and M6 straps stop at the tiles, which use those layers themselves; M7
# crosses everything, and the block's supply pins are on M9. The M8 and M9
# straps run the length of the die, which asks 1 um of spacing.
# The spine strip above the tiles draws about 4 W/mm2 on the workload: at a
# 10.8 um pitch on M5 and M6 and 21.6 um on M8 the static drop reached 3.95%
# (run 10), so those pitches are halved (1.37% and 1.63%, run 11).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 2.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 8.640 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.000 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.000 -pitch 21.600 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The generator's own via arrays above M6 break the kit's cut spacing, so
# these vias get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles, supply pins on M6 under the top's M7 straps
define_pdn_grid -name tiles -macro -cells psc_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs, supply pins on M4 stripes, joined by M5 straps across them
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.500
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 2_2_pdn
