# Physical flow of link_port and link_slice on OpenROAD-flow-scripts, asap7

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)
FLOW_BUILD := $(PROJECT_DIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
# DFFHQx4 has no scan twin, and Yosys would map every flop to it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_DONT_USE = $(DONT_USE_CELLS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_DIR=$(PROJECT_DIR) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# link_port
PORT_WORK ?= $(FLOW_BUILD)/link_port
PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/link_port/config.mk WORK_HOME=$(PORT_WORK) NUM_CORES=8
PORT_RESULTS = $(PORT_WORK)/results/asap7/link_port/base

.PHONY: synth-port floorplan-port place-port cts-port timing-port ci-flow clean-port

# Synthesis maps to LVT and RVT only, which kept SLVT from a third of the
# cells. Repair from the floorplan on may still swap cells to SLVT.
synth-port: FLOW_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
synth-port:
	$(PORT_FLOW) synth
	$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

# Each stage starts from the database of the one before, as it stands. ORFS
# would otherwise synthesize again whenever an RTL file is newer.
floorplan-port:
	$(PORT_FLOW) do-floorplan

place-port:
	$(PORT_FLOW) do-place

cts-port:
	$(PORT_FLOW) do-cts

timing-port:
	$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing STAGE_ODB=3_place.odb

# From the RTL through global placement, then the constraint, macro and supply checks
ci-flow: synth-port
	$(PORT_FLOW) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	rm -f $(PORT_WORK)/logs/asap7/link_port/base/flow_check.log
	$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check STAGE_ODB=3_3_place_gp.odb
	grep -q "^flow check: pass" $(PORT_WORK)/logs/asap7/link_port/base/flow_check.log

clean-port:
	rm -rf $(PORT_WORK)
