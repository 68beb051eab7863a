# link_port scan clock and scan ports

# Scan shift clock, through every clock_mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Tester budgets: 40% of the shift period on each side
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]
