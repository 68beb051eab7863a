# link_slice for the flow: functional and shift clocks together, test_mode and
# scan_enable left free, so that repair sees the shift paths as well

source constraints/link_slice.functional.sdc
source constraints/link_slice.scan.sdc

# scan_clk and the functional clocks meet only at the clock_mux cells
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {port*_phy_rx_clk_* port*_lclk hclk}]

# Test controls, static in either mode and changed only by the tester between
# shifts, so they get the tester's budget on scan_clk. Timed on a functional
# clock, scan_enable's thousands of SE pins drew cloned buffers whose input
# slew broke the fast corner's limit.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {test_mode scan_enable}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {test_mode scan_enable}]

# Shift data enters every scan flop at SI, and scan_enable deselects D while
# shifting, as the sign-off shift mode has by case analysis. Here
# scan_enable is free, so D pins would be timed on scan_clk between trees
# that never meet in either mode, and hold repair chased those paths without
# end. The exception goes through the D pins: one from scan_clk instead
# entered every clock path's tag, and at_mean_arrival, which reads the tags,
# then took over ten minutes.
set_false_path -through [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"] -to [get_clocks scan_clk]

# Clock pins: the tree is built to 50 ps against the specification's 60
set_max_transition 50 -clock_path [all_clocks]
