# link_slice for the flow: functional and shift clocks together, test_mode and
# scan_enable left free, so that repair sees the shift paths as well

source constraints/link_slice.functional.sdc
source constraints/link_slice.scan.sdc

# scan_clk and the functional clocks meet only at the clock_mux cells
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {port*_phy_rx_clk_* port*_lclk hclk}]

# Test controls, static in either mode
set_input_delay {*}[at_mean_arrival hclk] 0 [get_ports {test_mode scan_enable}]
