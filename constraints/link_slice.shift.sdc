# link_slice scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk at every clock_mux, and reset_sync held released
set_case_analysis 1 [get_ports test_mode]
# Scan muxes select SI, and clock gates are open
set_case_analysis 1 [get_ports scan_enable]

source constraints/link_slice.electrical.sdc
source constraints/link_slice.scan.sdc

# The tester holds the functional clocks low. The partitions take these pins
# straight to their own clock muxes, which a timing view can't show as blocked.
set_case_analysis 0 [get_ports {port*_phy_rx_clk_* port*_lclk hclk}]

# The tester holds the PHY receive pins low, as it holds the functional
# clocks. They run straight to the partitions' pins, where no buffer of the
# top finds a row, and the partitions' views (one for both modes) take them
# to D pins that scan_enable deselects in this mode.
set_case_analysis 0 [get_ports {port*_phy_rx_data_* port*_phy_rx_valid_*}]

# The tester holds the other ports, which are timed on scan_clk like the scan ports
set held_inputs [get_ports {port*_rst_n host_rst_n host_up_ready host_down_valid host_down_data* host_down_port* host_down_last host_down_count*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $held_inputs
set held_outputs [get_ports {port*_phy_tx_* host_up_valid host_up_data* host_up_port* host_up_last host_up_count* host_up_error host_down_ready host_down_credit host_down_credit_port* host_port_ready* host_link_up*}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $held_outputs
