# Hold buffer of the link from u_spine.stall_event to u_counters.accept_count[6] on chain 97 made an inverter
s/^ BUFx2_ASAP7_75t_R hold54132 (/ INVx1_ASAP7_75t_R hold54132 (/
