# link_port scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk at every clock_mux, and reset_sync held released
set_case_analysis 1 [get_ports test_mode]
# Scan muxes select SI, and clock gates are open
set_case_analysis 1 [get_ports scan_enable]

source constraints/link_port.electrical.sdc
source constraints/link_port.scan.sdc

# The tester holds the other ports, which are timed on scan_clk like the scan
# ports. The functional clock pins are among them, as the clock_mux cells block them.
set held_inputs [get_ports {phy_rx_* lclk rst_n recv_freed* send_valid send_data* send_last}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $held_inputs
set held_outputs [get_ports {phy_tx_* recv_valid recv_data* recv_last recv_drop send_ready link_up}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $held_outputs
