# Hold on the top's worst hold endpoint
# Sign-off's worst hold of the top (run 23) is the scan link from
# u_regs.block_enable into u_regs.s_axi_rdata[24] in shift mode at FF,
# +6.1 ps. A spare buffer of the register block's own cluster, 12.7 um
# away, goes in front of the flop's scan input. The link's setup, on the
# 4 ns shift clock, has over 2 ns to spare, and in the functional mode the
# scan input is not selected.

use        spare_regs_bufx2_2  BUFx2_ASAP7_75t_R
disconnect spare_regs_bufx2_2  A
connect    spare_regs_bufx2_2  A  _03236_
net        regs_scan_link_hold_0
connect    spare_regs_bufx2_2  Y  regs_scan_link_hold_0
disconnect u_regs.s_axi_rdata[24]$_DFFE_PP_  SI
connect    u_regs.s_axi_rdata[24]$_DFFE_PP_  SI  regs_scan_link_hold_0
