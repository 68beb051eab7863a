# link_slice functional mode

# Functional clocks at every clock_mux
set_case_analysis 0 [get_ports test_mode]
# Scan muxes and clock gates in their functional state
set_case_analysis 0 [get_ports scan_enable]

source constraints/link_slice.functional.sdc

# The tester holds scan_clk low. The partitions take this pin straight to
# their own clock muxes, which a timing view can't show as blocked.
set_case_analysis 0 [get_ports scan_clk]

# Scan ports carry data only in shift mode, and test_mode blocks scan_clk at
# every clock_mux. The scan outputs get delays so that check_setup sees them.
set scan_inputs [get_ports {scan_in* port*_scan_in*}]
set scan_outputs [get_ports {scan_out* port*_scan_out*}]
set_output_delay -clock hclk 0 $scan_outputs
# Scan inputs reach only SI pins, which scan_enable at 0 deselects; chains run on
# every clock, so the inputs are bounded like asynchronous ones
set_max_delay 727 -ignore_clock_latency -from $scan_inputs
# No hold requirement on the deselected SI pins in this mode
set_false_path -hold -from $scan_inputs
# Scan outputs follow the last flop of each chain, which only the tester reads
set_false_path -to $scan_outputs
