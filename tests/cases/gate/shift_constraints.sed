# The tile's shift constraints broken three ways for the gate's shift items

# Scan port hold budget of -2 ns, which no path can meet
s/-min 0 \[get_ports scan_in\*\]/-min -2000 [get_ports scan_in*]/

# No output budget on the scan outputs, which leaves them unconstrained
/\[get_ports scan_out\*\]/d

# A name that matches nothing
$a\
set_load 10 [get_ports scan_output*]
