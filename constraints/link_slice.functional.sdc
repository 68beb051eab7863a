# link_slice functional clocks and interfaces, in ps

source /opt/signoff/sdc.tcl

set ports {0 1 2 3}
set lanes {0 1 2 3 4 5 6 7}

# Recovered lane clocks, 1.0 GHz + 300 ppm, and the link clocks
foreach port $ports {
    foreach lane $lanes {
        create_clock -name port${port}_phy_rx_clk_$lane -period 999.7 [get_ports port${port}_phy_rx_clk_$lane]
    }
    create_clock -name port${port}_lclk -period 1000 [get_ports port${port}_lclk]
}

# Host clock
create_clock -name hclk -period 909 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {port*_phy_rx_clk_* port*_lclk}]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/link_slice.electrical.sdc

# PHY receive, on each lane's clock. The top's only sinks of these clocks are
# the partitions' clock pins, so the mean arrival is the pin's.
foreach port $ports {
    foreach lane $lanes {
        set receive [get_ports [list port${port}_phy_rx_data_$lane* port${port}_phy_rx_valid_$lane]]
        set_input_delay {*}[at_mean_arrival port${port}_phy_rx_clk_$lane] -max 450 $receive
        set_input_delay {*}[at_mean_arrival port${port}_phy_rx_clk_$lane] -min 40 $receive
    }
}

# PHY transmit, captured on each port's lclk
foreach port $ports {
    set transmit [get_ports [list port${port}_phy_tx_data_* port${port}_phy_tx_idle_*]]
    set_output_delay {*}[at_mean_arrival port${port}_lclk] -max 350 $transmit
    set_output_delay {*}[at_mean_arrival port${port}_lclk] -min 0 $transmit
}

# Host bus
set host_inputs [get_ports {host_up_ready host_down_valid host_down_data* host_down_port* host_down_last host_down_count*}]
set host_outputs [get_ports {host_up_valid host_up_data* host_up_port* host_up_last host_up_count* host_up_error host_down_ready host_down_credit host_down_credit_port* host_port_ready* host_link_up*}]
set_input_delay {*}[at_mean_arrival hclk] -max 450 $host_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $host_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 450 $host_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $host_outputs

# Resets, asserted asynchronously and released through a reset_sync in each domain
set resets [get_ports {port*_rst_n host_rst_n}]
set_input_delay -clock hclk 0 $resets
# The release only has to reach every reset_sync within half a period
set_max_delay 500 -ignore_clock_latency -from $resets
# Removal is taken care of by the synchronizers, not by timing
set_false_path -hold -from $resets

# lclk and hclk crossings of the buffers
foreach port $ports {
    # Gray row pointers and status bits through sync_bits: 0.8 of the hclk period keeps the pointer bits within one code
    set_max_delay 727 -ignore_clock_latency -from [get_clocks port${port}_lclk] -to [get_clocks hclk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks port${port}_lclk] -to [get_clocks hclk]
    # Gray row pointers back to lclk, bounded like the other direction
    set_max_delay 727 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks port${port}_lclk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks port${port}_lclk]
}
