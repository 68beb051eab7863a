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

# Repair after routing, scripted on the routed top (scripts/link_slice_eco.tcl):
# a func-mode round (Gray bus spreads, clock leaf slew, slew and capacitance,
# setup and hold) on the routed layout's complete extraction, without
# routing, then a shift-mode round (hold repair, delay buffers at the
# partitions' inputs and at registers that hold repair leaves) that takes
# every signal wire off and has the detailed router route the whole top again
# on new global routes: with the untouched nets' wires kept, the router's
# first pass read over 500,000 markers on the second top
# (runs/slice_eco.rst). The func round comes first because a round after an
# unrouted one reads no parasitics on the nets left without wires, which
# hid most of the second top's setup miss from its func round. The result is
# the flow's variant "eco", whose final report and GDS come from the stock
# steps.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/eco
# The repair runs alone, on 12 threads (pinned, as routing repeats exactly
# only at one thread count)
ECO_CORES ?= 12
ECO_FLOW = $(SLICE_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco PORT_VIEWS=$(VIEWS) \
	ECO_CLOCK_SLEW=55 ECO_GRAY_SPREAD=60 ECO_GRT_ROUNDS=30

.PHONY: eco-slice eco-slice-func eco-slice-shift
eco-slice: eco-slice-func
	$(MAKE) --no-print-directory eco-slice-shift

# Setup is repaired to 20 ps, for the routing that follows
eco-slice-func:
	rm -rf $(SLICE_ECO_RESULTS) $(SLICE_WORK)/objects/asap7/link_slice/eco
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_WORK)/objects/asap7/link_slice
	cp -a $(SLICE_WORK)/objects/asap7/link_slice/base $(SLICE_WORK)/objects/asap7/link_slice/eco
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func \
		ECO_MODE=func ECO_ROUTE=0 ECO_MAX_WIRE=100 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_INPUT=$(SLICE_RESULTS)/6_final.odb ECO_OUTPUT=$(SLICE_ECO_RESULTS)/eco_func.odb

# The shift round starts from the func round's database, so it can run again
# alone; it routes the whole top again, with the flow's 30 extra rounds of
# global routing
eco-slice-shift:
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_shift \
		ECO_MODE=shift ECO_ROUTE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 ECO_PARTITION_HOLD=20 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func.odb ECO_OUTPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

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
include make/targets.mk
include make/checks.mk

# Full sign-off from the checkout: both levels to GDS, the sign-off command
# on each and the own checks above. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
