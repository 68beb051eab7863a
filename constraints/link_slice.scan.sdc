# link_slice scan clock and scan ports

# Scan shift clock, through every clock_mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Tester budgets: 40% of the shift period on each side
set scan_inputs [get_ports {scan_in* port*_scan_in*}]
set scan_outputs [get_ports {scan_out* port*_scan_out*}]

# Counted from the mean scan_clk arrival at the top's own registers. A flat
# run of both levels names that register in scan_reference, because its own
# mean would take in every partition register as well.
if {[info exists ::scan_reference]} {
    set scan_timing [list -clock scan_clk -reference_pin [get_pins $::scan_reference]]
} else {
    set scan_timing [at_mean_arrival scan_clk]
}
set_input_delay {*}$scan_timing -max 4000 $scan_inputs
set_input_delay {*}$scan_timing -min 0 $scan_inputs
set_output_delay {*}$scan_timing -max 4000 $scan_outputs
set_output_delay {*}$scan_timing -min 0 $scan_outputs
