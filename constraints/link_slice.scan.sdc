# link_slice scan clock and scan ports

# Scan shift clock, through every clock_mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Tester budgets: 40% of the shift period on each side
set scan_inputs [get_ports {scan_in* port*_scan_in*}]
set scan_outputs [get_ports {scan_out* port*_scan_out*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs
