# link_port: one port partition of the link port slice, placed four times in link_slice
kind = "block"
kit = "asap7"

# Twice the 24,000-cell estimate of one partition
cells = 48000

[timing]
# Gray buses between a recovered clock and lclk: 0.8 of the faster period (0.9997 ns)
max_delay_ns = 0.799

# Recovered lane clocks: 1.0 GHz + 300 ppm
[[timing.clock]]
name = ["phy_rx_clk_*"]
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

# Link clock from the PHY transmit PLL
[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The 2.5% static drop per rail is shared: 1.0% here, 1.5% in link_slice
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at the specified 58% utilization of the L: the signed-off partition
# routed 5,133 um2 of cells into a 12,896 um2 bounding box at 55.5% of the L,
# so the L at 58% is a bounding box of about 12,340 um2
[[goal]]
figure = "die_area_um2"
max = 12400
