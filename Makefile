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
PORT_CORES ?= 8
PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/link_port/config.mk WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_CORES)
PORT_RESULTS = $(PORT_WORK)/results/asap7/link_port/base

.PHONY: synth-port floorplan-port place-port cts-port route-port finish-port timing-port ci-flow clean-port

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

# Global and detailed routing, fill, the final report and the GDS
route-port:
	$(PORT_FLOW) do-route

finish-port:
	$(PORT_FLOW) do-finish do-gds

TIMING_STAGE ?= 3_place.odb

timing-port:
	$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing STAGE_ODB=$(TIMING_STAGE)

# From the RTL through placement, then the constraint, macro and supply checks.
# Detailed placement is included because global placement leaves a few cells
# straddling the notch, which only legalization clears.
ci-flow: synth-port
	$(PORT_FLOW) do-floorplan do-place
	rm -f $(PORT_WORK)/logs/asap7/link_port/base/flow_check.log
	$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check STAGE_ODB=3_place.odb
	grep -q "^flow check: pass" $(PORT_WORK)/logs/asap7/link_port/base/flow_check.log

clean-port:
	rm -rf $(PORT_WORK)

# Project checks

TARGETS_STAGE ?= 3_place.odb
TARGETS_LOG = $(PORT_WORK)/logs/asap7/link_port/base/check_targets.log

.PHONY: ci-targets four-state

# Floorplan and scan targets on the database of ci-flow
ci-targets:
	rm -f $(TARGETS_LOG)
	$(PORT_FLOW) NUM_CORES=4 run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets STAGE_ODB=$(TARGETS_STAGE)
	grep -q "^check targets: pass" $(TARGETS_LOG)

CHECK_BUILD ?= $(PROJECT_DIR)/build/checks
SLICE_RTL = $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")

# The whole slice in four-state simulation: no output unknown after the minimum reset
four-state:
	mkdir -p $(CHECK_BUILD)/four_state
	iverilog -g2012 -gsupported-assertions -o $(CHECK_BUILD)/four_state/four_state.vvp -s four_state_tb \
		tb/kit_cells.sv tb/models/fakeregfile_128x64.sv $(SLICE_RTL) tests/four_state/four_state_tb.sv
	vvp -n $(CHECK_BUILD)/four_state/four_state.vvp $(FOUR_STATE_ARGS) | tee $(CHECK_BUILD)/four_state/four_state.log
	grep -q "^four state: pass" $(CHECK_BUILD)/four_state/four_state.log


# Landing checks: early sign-off of both levels

SLICE_WORK ?= $(FLOW_BUILD)/link_slice
SLICE_CORES ?= 8
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/link_slice/config.mk WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/base

.PHONY: synth-slice ci-early-port ci-early-slice

synth-slice: FLOW_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
synth-slice:
	$(SLICE_FLOW) synth

# The partition on its placed database, the top on its synthesized netlist
ci-early-port:
	signoff run signoff/link_port.toml --early $(PORT_RESULTS)/3_place.odb

# The top's netlist alone: the partition views that 1_synth.odb reads are not built in CI
ci-early-slice: FLOW_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
ci-early-slice:
	$(SLICE_FLOW) $(SLICE_RESULTS)/1_2_yosys.v
	signoff run signoff/link_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v

# Layout picture of the placed partition for the README (needs ImageMagick's convert)
.PHONY: picture-port
picture-port:
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_ODB=$(PORT_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_BUILD)/pictures/link_port_placed.png PROJECT_DIR=$(PROJECT_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_picture.tcl
	convert $(FLOW_BUILD)/pictures/link_port_placed.png -resize 160x -colors 64 doc/images/link_port_placed.png

# Top level: partition views, floorplan and placement

VIEWS = $(PROJECT_DIR)/build/views

.PHONY: views-port floorplan-slice place-slice cts-slice route-slice finish-slice

# One corner a session, so that each view keeps its own clock-to-output
views-port:
	for corner in slow typical fast; do \
		$(PORT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_SDC=$(PROJECT_DIR)/constraints/link_port.views.sdc || exit 1; \
	done

floorplan-slice:
	$(SLICE_FLOW) do-floorplan

place-slice:
	$(SLICE_FLOW) do-place

cts-slice:
	$(SLICE_FLOW) do-cts

route-slice:
	$(SLICE_FLOW) do-route

finish-slice:
	$(SLICE_FLOW) do-finish do-gds

# Layout picture of the placed top for the README
.PHONY: picture-slice
picture-slice:
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_BUILD)/pictures/link_slice_placed.png PROJECT_DIR=$(PROJECT_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_picture.tcl
	convert $(FLOW_BUILD)/pictures/link_slice_placed.png -resize 400x -colors 64 doc/images/link_slice_placed.png

# Routed layouts for the README, from the final-report pictures of each level
.PHONY: picture-routed
picture-routed:
	convert $(PORT_WORK)/reports/asap7/link_port/base/final_routing.webp.png -resize 200x -colors 64 doc/images/link_port_routed.png
	convert $(SLICE_WORK)/reports/asap7/link_slice/eco/final_routing.webp.png -resize 600x -colors 64 doc/images/link_slice_routed.png

# Murphi models of the credit protocol and the buffer pointers, outside CI (Debian package rumur)
.PHONY: model
model:
	$(MAKE) -C model BUILD=$(abspath build/model)

# Own checks on the final layouts: floorplan targets, scan shift and IR of
# both levels, flat timing, Gray buses and clock budgets
include make/eco.mk
include make/targets.mk
include make/checks.mk
include make/handoff.mk
include make/hold_census.mk
include make/proofs.mk
include make/bench.mk

# Full sign-off from the checkout: both levels to GDS, the sign-off command
# on each and the own checks above. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
