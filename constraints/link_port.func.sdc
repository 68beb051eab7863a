# link_port functional mode

# Functional clocks at every clock_mux
set_case_analysis 0 [get_ports test_mode]
# Scan muxes and clock gates in their functional state
set_case_analysis 0 [get_ports scan_enable]

source constraints/link_port.functional.sdc

# Scan ports carry data only in shift mode, and test_mode blocks scan_clk at
# every clock_mux. scan_out gets a delay so that check_setup sees it.
set_output_delay -clock lclk 0 [get_ports scan_out*]
# scan_in reaches only SI pins, which scan_enable at 0 deselects; chains run on
# every clock, so the input is bounded like an asynchronous one
set_max_delay 799 -ignore_clock_latency -from [get_ports scan_in*]
# No hold requirement on the deselected SI pins in this mode
set_false_path -hold -from [get_ports scan_in*]
# scan_out follows the last flop of each chain, which only the tester reads
set_false_path -to [get_ports scan_out*]
