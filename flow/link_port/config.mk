# link_port on ORFS, asap7; PROJECT_DIR is the repository root, set by the Makefile

export DESIGN_NAME = link_port
export DESIGN_NICKNAME = link_port
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(*json.load(open('$(PROJECT_DIR)/designs/link_port.json'))['files'])"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Timing, at SS for setup and FF for hold
export SDC_FILE = $(PROJECT_DIR)/constraints/link_port.flow.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/scripts/wire_rc.tcl
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
# Slew and capacitance repaired with 20% to spare: a 36-load net of a lane's
# elastic buffer that global-route repair passed routed to 0.332 ns at SS
# against 0.32
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Floorplan: the L, three quarters of a 79.9 x 149.6 um core. The die
# (81.6 x 151.7 um, 12,389 um2) is the specification's outline for 58% of the
# L: the routed cells of the last partition (5,133 um2) filled the 157.9 um
# high L to 55.5%, and the PHY edge keeps its width.
export DIE_AREA = 0 0 81.648 151.74
export CORE_AREA = 0.864 1.08 80.784 150.66
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/link_port_floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/scripts/link_port_pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/scripts/link_port_pins.tcl
# Each lane's receive clock mux fixed beside its pin, once the pins are placed
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/link_port_clock_muxes.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIST = $(WORK_HOME)/scan_chains.txt
# No chain ends on a synchroniser crossing's source (the sources listed in
# signoff/link_port.toml), whose scan output would be a crossing
export SCAN_END_AVOID = */write_gray* */write_pointer* */read_gray* */halt_request* */halt_acknowledge* */locked_launch* *u_receiver/locked* *u_port_registers/lane_enable* *u_port_registers/polarity*

# Clock tree, with the SDC read again once the tree is built
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/scripts/post_cts.tcl
export LINK_FLOW_SDC = $(SDC_FILE)

# Reports: test_mode selects every clock ahead of the port budgets' reference
# pins, and the stock metrics' report_checks -from then never ends (over ten
# minutes at global route). Timing is read by scripts/report_timing.tcl.
export SKIP_REPORT_METRICS = 1
