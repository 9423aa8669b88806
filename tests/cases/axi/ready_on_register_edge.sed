# arready raised from arvalid at once, so the read is taken on the register edge that first sees it
s/^  assign s_axi_arready = read_ready & cfg_rst_n_q;$/  assign s_axi_arready = (read_ready | (s_axi_arvalid \& !s_axi_rvalid)) \& cfg_rst_n_q;/
