# link_port: one port partition, tested where it stands in link_slice
include = "signoff/link_port.limits.toml"
design = "designs/link_port.json"

[files]
synth = "build/flow/link_port/results/asap7/link_port/base/1_2_yosys.v"
odb = "build/flow/link_port/results/asap7/link_port/base/6_final.odb"
gds = "build/flow/link_port/results/asap7/link_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port.shift.sdc"]

# Drivers and loads at the partition's edge
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# PHY receive: source synchronous, timed against the lane's clock pin
[[timing.port]]
name = ["phy_rx_data_*", "phy_rx_valid_*"]
modes = ["func"]
input_ns = [0.040, 0.450]
against = "pin"

# PHY transmit, captured on lclk
[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

# Ports toward the top: 60% of the lclk period outside, 40% inside
[[timing.port]]
name = ["recv_*", "send_*", "link_up"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the netlist after synthesis"

# Shift mode: the tester drives and reads every port on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

