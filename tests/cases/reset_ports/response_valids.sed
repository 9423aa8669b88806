# bvalid and rvalid straight from their registers, not closed by the registered register reset
# bench: AXI response in reset
# checker: response in reset
s/^  assign s_axi_bvalid = write_valid & cfg_rst_n_q;$/  assign s_axi_bvalid = write_valid;/
s/^  assign s_axi_rvalid = read_valid & cfg_rst_n_q;$/  assign s_axi_rvalid = read_valid;/
