# Hold on two scan links of the tile
# Each takes a spare buffer in front of the flop's scan input. The first is
# sign-off's worst hold endpoint at FF, the second the flow's. Their setup,
# on the 4 ns shift clock, has over 450 ps to spare.

# Into g_middle[1].u_node.result[34], from the root's cluster
use        spare_root_bufx2_1  BUFx2_ASAP7_75t_R
disconnect spare_root_bufx2_1  A
connect    spare_root_bufx2_1  A  _01615_
net        scan_link_hold_0
connect    spare_root_bufx2_1  Y  scan_link_hold_0
disconnect g_middle[1].u_node.result[34]$_DFF_P_  SI
connect    g_middle[1].u_node.result[34]$_DFF_P_  SI  scan_link_hold_0

# Into d1[137], from the leaf cluster
use        spare_leaf_bufx2_0  BUFx2_ASAP7_75t_R
disconnect spare_leaf_bufx2_0  A
connect    spare_leaf_bufx2_0  A  _05644_
net        scan_link_hold_1
connect    spare_leaf_bufx2_0  Y  scan_link_hold_1
disconnect d1[137]$_DFF_P_  SI
connect    d1[137]$_DFF_P_  SI  scan_link_hold_1
