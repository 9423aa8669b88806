# u_counters.accept_count[6] and stall_count[6] of chain 97 take each other's outputs, and stall_count[10] the link before them
s/\.SI(net52644));/.SI(_00103_));/
t
s/\.SI(_00103_));/.SI(net52644));/
