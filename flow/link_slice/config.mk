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
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Routing
export MAX_ROUTING_LAYER = M7

# Clock tree, with the SDC read again once the tree is built
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/scripts/post_cts.tcl
export LINK_FLOW_SDC = $(SDC_FILE)

# Floorplan, placement and views
include $(PROJECT_DIR)/flow/link_slice/floorplan.mk
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/scripts/link_slice_synth.tcl
