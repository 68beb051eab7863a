# link_slice on ORFS, asap7, with the four link_port partitions as hardened
# blocks; PROJECT_DIR is the repository root, set by the Makefile

export DESIGN_NAME = link_slice
export DESIGN_NICKNAME = link_slice
export PLATFORM = asap7

PORT_RESULTS = $(PROJECT_DIR)/build/flow/link_port/results/asap7/link_port/base
PORT_VIEWS = $(PROJECT_DIR)/build/views

# Synthesis, with link_port kept as a black box
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(*json.load(open('$(PROJECT_DIR)/design.json'))['files'])"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = link_port
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Macros: the SRAM has a typical view only, which serves every corner
export ADDITIONAL_GDS = $(PORT_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Timing, at SS for setup and FF for hold
export SDC_FILE = $(PROJECT_DIR)/constraints/link_slice.flow.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/link_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/link_port_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/scripts/wire_rc.tcl
# Setup is repaired at global routing with 40 ps in hand: on the fifth top
# (clean checkout of commit 73ac21a) the arbiter's bank data paths read 50 to
# 80 ps worse on the extraction than on global-route estimates of the same
# placement, while the mean over all endpoints moved 3.3 ps
# (runs/slice_closure.rst)
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# Routing
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/scripts/link_slice_grt.tcl
# Repair of slew, capacitance, setup and hold on global-route parasitics,
# in both modes at once (link_slice.flow.sdc), before detailed routing

# The stock stage reports never finished their reg-to-reg paths once the
# SDC had its reference pins (behind the clock muxes), so they are left out
export SKIP_REPORT_METRICS = 1

# Final report: both corners on the extracted parasitics, and the clocks
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/scripts/link_slice_final.tcl

# Clock tree, with the SRAMs held out of it and the SDC read again once it
# is built
# SLVT: with LVT buffers hclk took 370 ps to its last register at SS
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Without -repair_clock_nets: its repeaters on the lclk wires would stand on
# the partitions, and link_slice_post_cts.tcl puts them in the channels
export CTS_ARGS = -sink_clustering_enable -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/scripts/link_slice_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/scripts/link_slice_post_cts.tcl
export LINK_FLOW_SDC = $(SDC_FILE)

# Floorplan, placement and views
include $(PROJECT_DIR)/flow/link_slice/floorplan.mk
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/scripts/link_slice_synth.tcl
