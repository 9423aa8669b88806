# A budget on a port that psc_tile does not have
set_input_delay -clock clk -max 600 [get_ports drain_lane_spare]
