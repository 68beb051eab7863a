# link_port functional clocks and interfaces, in ps

source /opt/signoff/sdc.tcl

# Recovered lane clocks, 1.0 GHz + 300 ppm
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name phy_rx_clk_$lane -period 999.7 [get_ports phy_rx_clk_$lane]
}

# Link clock
create_clock -name lclk -period 1000 [get_ports lclk]

set_clock_uncertainty -setup 30 [get_clocks {phy_rx_clk_* lclk}]
set_clock_uncertainty -hold 8 [get_clocks {phy_rx_clk_* lclk}]

source constraints/link_port.electrical.sdc

# PHY receive, timed against each lane's clock pin
foreach lane {0 1 2 3 4 5 6 7} {
    set receive [get_ports [list phy_rx_data_$lane* phy_rx_valid_$lane]]
    set_input_delay -clock phy_rx_clk_$lane -max 450 $receive
    set_input_delay -clock phy_rx_clk_$lane -min 40 $receive
}

# PHY transmit, captured on lclk
set transmit [get_ports {phy_tx_data_* phy_tx_idle_*}]
set_output_delay {*}[at_mean_arrival lclk] -max 350 $transmit
set_output_delay {*}[at_mean_arrival lclk] -min 0 $transmit

# Top side of the buffers: 600 ps outside and 400 ps inside. The minimum delays
# of -30 ps leave the partition 30 ps of hold margin on either side of its edge.
set toward_top_inputs [get_ports {recv_freed* send_valid send_data* send_last}]
set toward_top_outputs [get_ports {recv_valid recv_data* recv_last recv_drop send_ready link_up}]
set_input_delay {*}[at_mean_arrival lclk] -max 600 $toward_top_inputs
set_input_delay {*}[at_mean_arrival lclk] -min -30 $toward_top_inputs
set_output_delay {*}[at_mean_arrival lclk] -max 600 $toward_top_outputs
set_output_delay {*}[at_mean_arrival lclk] -min -30 $toward_top_outputs

# Reset, asserted asynchronously and released through a reset_sync in each domain
set_input_delay -clock lclk 0 [get_ports rst_n]
# The release only has to reach every reset_sync within half a period
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# Removal is taken care of by the synchronizers, not by timing
set_false_path -hold -from [get_ports rst_n]

# Lane clock and lclk crossings
foreach lane {0 1 2 3 4 5 6 7} {
    # Elastic buffer words and Gray write pointer: 0.8 of the lane period keeps the pointer bits within one code
    set_max_delay 799 -ignore_clock_latency -from [get_clocks phy_rx_clk_$lane] -to [get_clocks lclk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks phy_rx_clk_$lane] -to [get_clocks lclk]
    # Gray read pointer and lane controls into sync_bits, bounded like the write side
    set_max_delay 799 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks phy_rx_clk_$lane]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks lclk] -to [get_clocks phy_rx_clk_$lane]
}
