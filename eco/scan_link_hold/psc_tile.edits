# Hold on two scan links of the tile
# Each takes a spare buffer in front of the flop's scan input. Their setup,
# on the 4 ns shift clock, has over 450 ps to spare. The links were chosen
# on run 21's tile, and run 25's sign-off of the release 1.1 tile gives
# their hold at FF below. Its worst hold there is another scan link, into
# u_root.g_position[1].u_slot.g_entry[2].entry[30], at +5.2 ps in both modes.

# Into g_middle[1].u_node.result[34], from the root's cluster
# Run 21: +7.1 ps at FF, sign-off's worst over both modes then. Run 25:
# +6.9 ps at FF in func and in shift.
use        spare_root_bufx2_1  BUFx2_ASAP7_75t_R
disconnect spare_root_bufx2_1  A
connect    spare_root_bufx2_1  A  _01615_
net        scan_link_hold_0
connect    spare_root_bufx2_1  Y  scan_link_hold_0
disconnect g_middle[1].u_node.result[34]$_DFF_P_  SI
connect    g_middle[1].u_node.result[34]$_DFF_P_  SI  scan_link_hold_0

# Into d1[137], from the leaf cluster
# Run 21: +7.5 ps at FF in the flow's own timing, its worst then. Run 25:
# +17.6 ps at FF in func and in shift.
use        spare_leaf_bufx2_0  BUFx2_ASAP7_75t_R
disconnect spare_leaf_bufx2_0  A
connect    spare_leaf_bufx2_0  A  _05644_
net        scan_link_hold_1
connect    spare_leaf_bufx2_0  Y  scan_link_hold_1
disconnect d1[137]$_DFF_P_  SI
connect    d1[137]$_DFF_P_  SI  scan_link_hold_1
