# link_slice: four link_port partitions, 16 SRAMs and the host bus
include = "signoff/link_slice.limits.toml"
design = "design.json"

# The ECO stage's layout; -D variant=base reads the routed top before it
[vars]
variant = "eco"

[files]
synth = "build/flow/link_slice/results/asap7/link_slice/base/1_2_yosys.v"
odb = "build/flow/link_slice/results/asap7/link_slice/$variant/6_final.odb"
gds = "build/flow/link_slice/results/asap7/link_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_slice.shift.sdc"]

# The kit's Verilog model of the SRAM has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "link_port"
lef = "build/views/link_port.lef"
gds = "build/flow/link_port/results/asap7/link_port/base/6_final.gds"
lib = { slow = "build/views/link_port_slow.lib", typical = "build/views/link_port_typical.lib", fast = "build/views/link_port_fast.lib" }

# Shift mode: the tester drives and reads every port on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*", "port*_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the netlist after synthesis"

# Credit loop: 12 lclk cycles and one hclk cycle, from a freed receive-buffer
# word to the new credit at the transmit pins, worst over the swept hclk phase
[[goal]]
figure = "bench_credit_loop_ps"
max = 12909

# The down path stores whole rows of two words, so only the second-row bit of
# the beat count is read; a packet's odd last word is padded
# Scan chains of the four lclk trees share five chains (at most 600 flops a
# chain), with a lockup latch where a chain changes tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, transparent while the clock of the flop before them is low"

[[allow]]
what = "unread_input"
names = ["host_down_count[0]"]
reason = "only bit 1 of the word count (second row used) steers the down split"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_receive.publish_gray", "g_port[*].u_receive.publish_row", "g_port[*].u_receive.read_gray", "g_port[*].u_receive.read_row", "g_port[*].u_send.publish_gray", "g_port[*].u_send.publish_row", "g_port[*].u_send.read_gray", "g_port[*].u_send.read_row", "g_port[*].lclk_running", "u_port*.link_up"]
reason = "Gray row pointers that change one bit per edge (asserted in the bench) and single-bit levels, each through sync_bits; synthesis merges the top bit of a binary row pointer with its Gray code"

[[crossing]]
scheme = "other"
from = ["host_rst_n", "port*_rst_n"]
to = ["u_port*.rst_n"]
reason = "a partition's rst_n reaches only its own reset_sync cells, which the partition's crossings check covers"

[[crossing]]
scheme = "reset"
from = ["host_rst_n", "port*_rst_n"]
reason = "asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["port*_scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs reach only SI pins, which scan_enable deselects in functional mode"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out", "port*_scan_out"]
modes = ["func"]
reason = "scan outputs follow the last flop of a chain and are read by the tester only in shift mode, on scan_clk"
