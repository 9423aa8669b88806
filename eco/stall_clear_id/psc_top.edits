# Release 1.2: STALL_COUNT leaves out the clear, and ID[7:0] reads 0x02
# The function is the RTL with this folder's patches applied. Every gate of
# the change sits on an early input of the logic that it alters, never on
# the late data into the flop.

# Hold, one edge late (u_spine.clear_seen)
# Synthesis folded clear_request | clear_active into the ready logic, so a
# spare NAND2 makes it again from the two flops' inverted outputs. It taps
# their branches with setup to spare (160 and 238 ps at SS), since the
# branch of clear_request into u_spine.ready_q has 6.5 ps and a first try
# that loaded it lost 92 ps there. The NAND2 and the flop come from the
# spine root's cluster, 7 um from those branches, and the flop takes the
# scan link beside it on chain 98, from u_spine.sum_dest[26] (after its
# hold buffer) into u_spine.sum_dest[14]. The chain grows from 837 to 838
# flops and no longer inverts.
use        spare_spine_root_nand2x1_0  NAND2x1_ASAP7_75t_R
disconnect spare_spine_root_nand2x1_0  A
disconnect spare_spine_root_nand2x1_0  B
connect    spare_spine_root_nand2x1_0  A  net36286
connect    spare_spine_root_nand2x1_0  B  net1194
net        stall_clear_hold
connect    spare_spine_root_nand2x1_0  Y  stall_clear_hold

# In the shift mode, where the register block is clocked by clk, the path
# from clear_request had 2.4 ps of hold at FF in sign-off, against 178.7 ps
# of functional setup at SS, so a spare buffer delays it.
use        spare_spine_root_bufx2_1  BUFx2_ASAP7_75t_R
disconnect spare_spine_root_bufx2_1  A
connect    spare_spine_root_bufx2_1  A  stall_clear_hold
net        stall_clear_hold_late
connect    spare_spine_root_bufx2_1  Y  stall_clear_hold_late

use        spare_spine_root_sdfhx1_1  SDFHx1_ASAP7_75t_R
disconnect spare_spine_root_sdfhx1_1  D
disconnect spare_spine_root_sdfhx1_1  SE
disconnect spare_spine_root_sdfhx1_1  SI
connect    spare_spine_root_sdfhx1_1  D   stall_clear_hold_late
connect    spare_spine_root_sdfhx1_1  SE  net20826
disconnect u_spine.sum_dest[14]$_DFF_P_  SI
connect    spare_spine_root_sdfhx1_1  SI  net47898
net        stall_clear_seen_n
connect    spare_spine_root_sdfhx1_1  QN  stall_clear_seen_n
connect    u_spine.sum_dest[14]$_DFF_P_  SI  stall_clear_seen_n

# Drive to the spine port's cluster
# The flop's x1 output made a 322.6 ps slew at the far end, 130 um away (at
# most 320 ps). A spare buffer of its own cluster drives that wire instead.
use        spare_spine_root_bufx2_2  BUFx2_ASAP7_75t_R
disconnect spare_spine_root_bufx2_2  A
connect    spare_spine_root_bufx2_2  A  stall_clear_seen_n
net        stall_clear_seen_far
connect    spare_spine_root_bufx2_2  Y  stall_clear_seen_far

# Stall event mask
# u_spine.stall_event/D had 22.8 ps of setup at SS in run 24, too little
# for a gate on its late inputs (the drain valids and readies). Its last
# gate, the OA211 _25241_, takes the block enable on C (205 ps to spare),
# so the mask goes in front of C. The OA21 comes from the spine port's
# cluster, 24 um from _25241_. The spine root's, 100 um away, cost the
# block enable 240 ps in a first try.
use        spare_spine_port_oa21x2_2  OA21x2_ASAP7_75t_R
disconnect spare_spine_port_oa21x2_2  A1
disconnect spare_spine_port_oa21x2_2  A2
disconnect spare_spine_port_oa21x2_2  B
connect    spare_spine_port_oa21x2_2  A1  net39323
connect    spare_spine_port_oa21x2_2  A2  net39323
connect    spare_spine_port_oa21x2_2  B   stall_clear_seen_far
net        stall_enable
connect    spare_spine_port_oa21x2_2  Y   stall_enable
disconnect _25241_  C
connect    _25241_  C  stall_enable

# ID read select
# _08036_ decodes read words 0x000 and 0x008 (ID and CLEAR), and
# u_regs.read_word[3]'s inverted output tells them apart.
use        spare_regs_nand2x1_0  NAND2x1_ASAP7_75t_R
disconnect spare_regs_nand2x1_0  A
disconnect spare_regs_nand2x1_0  B
connect    spare_regs_nand2x1_0  A  _08036_
connect    spare_regs_nand2x1_0  B  _03214_
net        id_read_n
connect    spare_regs_nand2x1_0  Y  id_read_n

# Bit 0 of an ID read goes to 0
# The AO32 _17790_ loads s_axi_rdata[0] with the read value where B2, the
# read strobe, is high. The select masks the strobe rather than the value,
# which comes late from the core's counters.
use        spare_regs_oa21x2_0  OA21x2_ASAP7_75t_R
disconnect spare_regs_oa21x2_0  A1
disconnect spare_regs_oa21x2_0  A2
disconnect spare_regs_oa21x2_0  B
connect    spare_regs_oa21x2_0  A1  net6222
connect    spare_regs_oa21x2_0  A2  net6222
connect    spare_regs_oa21x2_0  B   id_read_n
net        id_read_strobe0
connect    spare_regs_oa21x2_0  Y   id_read_strobe0
disconnect _17790_  B2
connect    _17790_  B2  id_read_strobe0

# Bit 1 of an ID read goes to 1
# Bit 1 of the read value is the NAND of the AND3 _17794_'s three terms. The
# select pulls down its first term, which holds register-clock fields only.
use        spare_regs_oa21x2_1  OA21x2_ASAP7_75t_R
disconnect spare_regs_oa21x2_1  A1
disconnect spare_regs_oa21x2_1  A2
disconnect spare_regs_oa21x2_1  B
connect    spare_regs_oa21x2_1  A1  _08477_
connect    spare_regs_oa21x2_1  A2  _08477_
connect    spare_regs_oa21x2_1  B   id_read_n
net        id_read_term1
connect    spare_regs_oa21x2_1  Y   id_read_term1
disconnect _17794_  A
connect    _17794_  A  id_read_term1
