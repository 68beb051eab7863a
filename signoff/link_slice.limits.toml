# link_slice: the link port slice, four link_port partitions, 16 SRAMs and the host bus
kind = "block"
kit = "asap7"

# Twice the 16,000-cell estimate of the top's own logic
cells = 32000

[timing]
# Gray buses between lclk and hclk: 0.8 of the faster period (0.909 ns)
max_delay_ns = 0.727

# Recovered lane clocks: 1.0 GHz + 300 ppm
[[timing.clock]]
name = ["port*_phy_rx_clk_*"]
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

# Link clocks from the PHY transmit PLLs
[[timing.clock]]
name = ["port*_lclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Host clock from the memory-bus PLL
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PHY receive, launched on each lane's recovered clock
[[timing.port]]
name = ["port*_phy_rx_data_*", "port*_phy_rx_valid_*"]
modes = ["func"]
input_ns = [0.040, 0.450]

# PHY transmit, captured on lclk
[[timing.port]]
name = ["port*_phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

# Host bus to the memory bus adapter across the die
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff = 10.0

# Every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# The 2.5% static drop per rail is shared: 1.5% here, 1.0% in each link_port
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM counts 4 mW
[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

# Sustained workload: data-packet words (header, payload and CRC) per lclk
# cycle, lowest port and direction
[[goal]]
figure = "bench_link_words_pct"
min = 99.0

# All four ports queued: host beats per hclk cycle, lowest direction
[[goal]]
figure = "bench_host_beats_pct"
min = 99.0

# Outline at the specified utilizations: four partitions at 58% of their L
# (about 79.9 x 154.5 um each), channels of 12 um at most, and a strip whose
# free area the top's own cells (5,759 um2 routed) fill to 52% beside the 16
# SRAMs and their keep-outs (about 15,600 um2 of strip)
[[goal]]
figure = "die_area_um2"
max = 71800
