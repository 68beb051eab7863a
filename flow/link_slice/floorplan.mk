# link_slice floorplan, placement and partition views, included from config.mk

# Partition views from build/views (write_views.tcl, one corner a session)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEWS)/link_port.lef

# Synthesis takes the partition from SYNTH_BLACKBOXES alone. Its Liberty cell
# beside the RTL black box stops yosys-slang (link_port has no parameter named
# 'lane'), and the corners read the views from SLOW_LIB_FILES and FAST_LIB_FILES.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan: die and core follow from the partition's size, channels of at
# most 12 um and the top's own cells at 37% of the strip's free area. The
# buses can cross an SRAM column on M6 only, so the strip's height sets the
# routing room: a 43.5 um strip (52%) still overflowed by over 1,000 after 25
# rounds of global routing, a 46.2 um strip (42% beside the 79.9 um
# partitions) had not converged after 30, and a 50.5 um strip converged.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/link_slice_floorplan.tcl
export SLICE_CHANNEL_MAX = 12
export SLICE_UTILIZATION = 37
export SLICE_HOST_ROWS_MIN = 8
# Each port's own cells are placed over its column, below a band of this
# height (um) along the north edge for the host logic (link_slice_macros.tcl)
export SLICE_PORT_RESERVE = 7
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/scripts/link_slice_macros.tcl
export PDN_TCL = $(PROJECT_DIR)/scripts/link_slice_pdn.tcl
# Core M5 straps at 2.7 um: at 5.4 um the rails ran up to 4.7 um from a strap
# to the clock buffers at the row ends beside the SRAMs, and the first routed
# top dropped 1.86% there against its 1.5% share; the placed top's estimate
# fell from 0.67% to 0.33% at 2.7 um, and global routing still converged
export SLICE_M5_PITCH ?= 2.7

# Placement. The routability mode reverted to its snapshot five times in
# 1,150 iterations with the SRAMs at their final places (overflow 0.46 to
# 1.0), and the earlier tops met it only with the SRAMs moved afterwards;
# global routing judges the congestion instead.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/scripts/link_slice_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/link_slice_post_place.tcl
# SRAM straps near the partitions' north pins begin 1.2 um into the SRAM
export SLICE_STRAP_TRIM = 1.2
export SLICE_STRAP_CLEARANCE = 0.3
# SRAMs stand at least this far (um) above the partitions' north edge
export SLICE_SRAM_GAP_MIN = 0.04
export SCAN_CHAINS = 12
export SCAN_CHAIN_LIST = $(WORK_HOME)/scan_chains.txt
# Chains of at most 600 flops: the four lclk trees (648 flops each) share five chains
export SCAN_CHAIN_MAX = 600
# No chain ends on a synchroniser crossing's source (the sources listed in
# signoff/link_slice.toml): the scan outputs are timed on hclk in func mode
export SCAN_END_AVOID = */publish_gray* */publish_row* */read_gray* */read_row* *lclk_running*
