# link_slice: four link_port partitions, 16 SRAMs and the host bus
include = "signoff/link_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/link_slice/results/asap7/link_slice/base/1_2_yosys.v"
odb = "build/flow/link_slice/results/asap7/link_slice/base/6_final.odb"
gds = "build/flow/link_slice/results/asap7/link_slice/base/6_final.gds"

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
lef = "build/flow/link_port/results/asap7/link_port/base/link_port.lef"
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
