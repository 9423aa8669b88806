# res_ready without close_rst_n, so it falls with port_rst_n one edge late
# bench: result port in reset
# bench: result ready
s/^  assign res_ready = ready_q & port_rst_n & close_rst_n;$/  assign res_ready = ready_q \& port_rst_n;/
