# link_port timing views for link_slice, without drivers on the inputs: the top
# counts its own, and write_timing_model would add this one into every arc

set ::link_port_views 1
source constraints/link_port.func.sdc
