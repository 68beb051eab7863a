# The top's functional SDC with scan_clk let go: the partitions' scan_clk pins
# are then neither clocked nor held

source constraints/link_slice.func.sdc

unset_case_analysis [get_ports scan_clk]
