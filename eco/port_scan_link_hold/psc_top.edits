# Hold on the top's worst hold endpoint that can take a buffer
# Sign-off's worst hold of the top (run 24) is u_spine.stall_event/D in
# shift mode at FF, +7.0 ps, but that pin has only 22.8 ps of functional
# setup at SS, less than a buffer and its wire would take. The next is the
# scan link from u_result_port.res_data[255] into res_data[257], +9.9 ps at
# FF in both modes. A spare buffer of the result port's own cluster, 11.6 um
# away, goes in front of the flop's scan input. The link's setup has 553 ps
# to spare at SS in the functional mode and over 3.8 ns on the 4 ns shift
# clock, and in the functional mode the scan input is not selected.

use        spare_result_port0_bufx2_2  BUFx2_ASAP7_75t_R
disconnect spare_result_port0_bufx2_2  A
connect    spare_result_port0_bufx2_2  A  _02350_
net        port_scan_link_hold_0
connect    spare_result_port0_bufx2_2  Y  port_scan_link_hold_0
disconnect u_result_port.res_data[257]$_DFF_P_  SI
connect    u_result_port.res_data[257]$_DFF_P_  SI  port_scan_link_hold_0
