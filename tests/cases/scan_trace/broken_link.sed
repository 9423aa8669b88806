# Scan input of u_counters.accept_count[6] moved to its cluster's tie, which opens chain 97 after u_spine.stall_event
s/\.SI(net52644));/.SI(spare_spine_root_low));/
