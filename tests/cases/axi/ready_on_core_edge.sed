# Readies loaded on the falling edge of clk_reg, a core edge, one edge before the register edge
/^  \/\/ Handshakes$/,/^  \/\/ Port registers$/s/always_ff @(posedge clk_reg)/always_ff @(negedge clk_reg)/
