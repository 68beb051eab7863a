# The top's functional SDC with a delay on a port that the slice does not have

source constraints/link_slice.func.sdc

set_input_delay -clock hclk 100 [get_ports host_down_parity]
