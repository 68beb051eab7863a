# link_slice timed flat, with the partitions' netlists in place of their views

source constraints/link_slice.func.sdc

# Each partition's own crossings, as its functional constraints set them. In
# the top alone these clocks meet only inside the partition views.
foreach port {0 1 2 3} {
    set link_clock [get_clocks port${port}_lclk]
    foreach lane {0 1 2 3 4 5 6 7} {
        set lane_clock [get_clocks port${port}_phy_rx_clk_$lane]
        # Elastic buffer words and Gray write pointer: 0.8 of the lane period keeps the pointer bits within one code
        set_max_delay 799 -ignore_clock_latency -from $lane_clock -to $link_clock
        # Asynchronous clocks have no hold relation
        set_false_path -hold -from $lane_clock -to $link_clock
        # Gray read pointer and lane controls into sync_bits, bounded like the write side
        set_max_delay 799 -ignore_clock_latency -from $link_clock -to $lane_clock
        # Asynchronous clocks have no hold relation
        set_false_path -hold -from $link_clock -to $lane_clock
    }
}

# PHY receive against each lane's clock pin. The partition times these ports
# so in its own sign-off, and the top sees only the partitions' clock pins.
# Flat, the mean arrival would be a lane register some 300 ps into the tree.
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3 4 5 6 7} {
        set receive [get_ports [list port${port}_phy_rx_data_$lane* port${port}_phy_rx_valid_$lane]]
        set_input_delay -clock port${port}_phy_rx_clk_$lane -max 450 $receive
        set_input_delay -clock port${port}_phy_rx_clk_$lane -min 40 $receive
    }
}

# Reset release end to end: the top's 500 ps to a partition's pin and the
# partition's own 500 ps behind it. This replaces the top's bound, so the
# top's own synchronizers are held to 1 ns here and to 500 ps in the top alone.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {port*_rst_n host_rst_n}]
