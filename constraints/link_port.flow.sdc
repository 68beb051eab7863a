# link_port for the flow: functional and shift clocks together, test_mode and
# scan_enable left free, so that repair sees the shift paths as well

source constraints/link_port.functional.sdc
source constraints/link_port.scan.sdc

# scan_clk and the functional clocks meet only at the clock_mux cells
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {phy_rx_clk_* lclk}]

# Test controls, static in either mode and changed only by the tester between
# shifts, so they get the tester's budget on scan_clk. Timed on a functional
# clock, scan_enable's thousands of SE pins drew cloned buffers whose input
# slew broke the fast corner's limit.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {test_mode scan_enable}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {test_mode scan_enable}]

# Scan inputs: sign-off references them to the register whose clock arrives
# nearest the mean on its own extraction, and the flow picks its register at
# the tree, on estimates. On the clean-checkout run of commit 73ac21a the
# two picks differed (the flow's arrived 6.2 ps later at FF) and the first
# scan flops' clocks read later on the extraction than at global routing:
# with the flow's 15 ps hold margin, sign-off missed shift hold by 3.7 ps at
# scan_in[9]. The flow holds the scan inputs 20 ps earlier than sign-off.
set_input_delay {*}[at_mean_arrival scan_clk] -min -20 [get_ports scan_in*]
