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


# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic.write_gray", "g_lane[*].u_elastic.write_pointer", "g_lane[*].u_elastic.read_gray", "g_lane[*].u_elastic.halt_request", "g_lane[*].u_elastic.halt_acknowledge", "g_lane[*].u_elastic.locked_launch", "g_lane[*].u_receiver.locked", "u_port_registers.lane_enable", "u_port_registers.polarity"]
reason = "Gray pointers that change one bit per edge (asserted in the bench) and single-bit levels, each through sync_bits; synthesis merges the top bit of the binary write pointer with its Gray code"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_elastic.entries"]
to = ["g_lane[*].u_elastic.read_data", "g_lane[*].u_elastic.read_control", "g_lane[*].u_elastic.read_error"]
reason = "ring entries are taken only while the read side runs, which follows the synchronized write pointer and lock flag; the read pointer trails the write pointer by the fill target"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out follows the last flop of a chain and is read by the tester only in shift mode, on scan_clk"
