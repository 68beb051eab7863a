# The partition's clocks with no port delays, so that the hold buffers behind
# its input ports serve no hold check

foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name phy_rx_clk_$lane -period 999.7 [get_ports phy_rx_clk_$lane]
}
create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
