# Targets and scan shift of both levels on any database, and the IR drop of both levels added

.PHONY: targets-port targets-slice scan-shift scan-shift-slice ir-report

# Floorplan and scan targets. The logs go to a work folder of their own, so
# that a run on a copied database leaves the flow's logs alone.
TARGETS_WORK ?= $(CHECK_BUILD)/targets
TARGETS_PORT_ODB ?= $(PORT_RESULTS)/6_final.odb
TARGETS_PORT_CHAINS ?= $(PORT_WORK)/scan_chains.txt
TARGETS_SLICE_ODB ?= $(SLICE_FINAL_RESULTS)/6_final.odb
TARGETS_SLICE_CHAINS ?= $(SLICE_WORK)/scan_chains.txt

targets-port:
	test -r $(TARGETS_PORT_ODB)
	rm -f $(TARGETS_WORK)/link_port/logs/asap7/link_port/base/targets_port.log
	TARGETS_ODB=$(abspath $(TARGETS_PORT_ODB)) $(PORT_FLOW) WORK_HOME=$(TARGETS_WORK)/link_port NUM_CORES=4 \
		SCAN_CHAIN_LIST=$(abspath $(TARGETS_PORT_CHAINS)) \
		run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=targets_port
	grep -q "^check targets: pass" $(TARGETS_WORK)/link_port/logs/asap7/link_port/base/targets_port.log

targets-slice:
	test -r $(TARGETS_SLICE_ODB)
	rm -f $(TARGETS_WORK)/link_slice/logs/asap7/link_slice/base/targets_slice.log
	TARGETS_ODB=$(abspath $(TARGETS_SLICE_ODB)) $(SLICE_FLOW) WORK_HOME=$(TARGETS_WORK)/link_slice NUM_CORES=4 \
		SCAN_CHAIN_LIST=$(abspath $(TARGETS_SLICE_CHAINS)) \
		run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=targets_slice
	grep -q "^check targets: pass" $(TARGETS_WORK)/link_slice/logs/asap7/link_slice/base/targets_slice.log

# Scan shift through the stitched netlists. The kit ships Verilog models of
# its RVT cells only, and the other flavours share their function, so every
# cell is renamed to RVT. Flops and latches get a clock-to-output delay of
# 20 ps, so that a pass does not rest on the simulator's order of events
# between a zero-delay clock tree and the flops that it clocks.
SHIFT_STAGE ?= 3_place.odb
SHIFT_ODB ?= $(PORT_RESULTS)/$(SHIFT_STAGE)
SHIFT_CHAINS ?= $(PORT_WORK)/scan_chains.txt
SHIFT_DIR = $(CHECK_BUILD)/scan_shift
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v

$(SHIFT_DIR)/kit_sequential.v: $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(SHIFT_DIR)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_I?QN?)\);/\1buf #0.02 (\2, \3);/' $< > $@
	test $$(grep -c 'buf #0.02' $@) -gt 20

scan-shift: $(SHIFT_DIR)/kit_sequential.v
	SHIFT_ODB=$(SHIFT_ODB) SHIFT_NETLIST=$(SHIFT_DIR)/link_port.v \
		openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SHIFT_DIR)/link_port.v > $(SHIFT_DIR)/link_port_rvt.v
	test -r $(SHIFT_CHAINS)
	awk '/^chain/ {printf "%x\n", $$5}' $(SHIFT_CHAINS) > $(SHIFT_DIR)/chain_lengths.hex
	iverilog -g2012 -o $(SHIFT_DIR)/scan_shift.vvp -s scan_shift_tb $(KIT_MODELS) $(SHIFT_DIR)/kit_sequential.v \
		$(SHIFT_DIR)/link_port_rvt.v tests/scan_shift/scan_shift_check.sv tests/scan_shift/scan_shift_tb.sv
	vvp -n $(SHIFT_DIR)/scan_shift.vvp +chains=$(or $(SHIFT_LENGTHS),$(SHIFT_DIR)/chain_lengths.hex) | tee $(SHIFT_DIR)/scan_shift.log
	grep -q "^scan shift: pass" $(SHIFT_DIR)/scan_shift.log

# The top's own chains first, then the 16 chains of each partition, port 0
# first. The partitions are the netlist of SHIFT_ODB, linked under the top.
SHIFT_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
SHIFT_SLICE_CHAINS ?= $(SLICE_WORK)/scan_chains.txt
SHIFT_SLICE_DIR = $(CHECK_BUILD)/scan_shift_slice

scan-shift-slice: $(SHIFT_DIR)/kit_sequential.v
	mkdir -p $(SHIFT_SLICE_DIR)
	SHIFT_ODB=$(SHIFT_SLICE_ODB) SHIFT_NETLIST=$(SHIFT_SLICE_DIR)/link_slice.v \
		openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl
	SHIFT_ODB=$(SHIFT_ODB) SHIFT_NETLIST=$(SHIFT_SLICE_DIR)/link_port.v \
		openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl
	for level in link_slice link_port; do \
		sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SHIFT_SLICE_DIR)/$$level.v > $(SHIFT_SLICE_DIR)/$${level}_rvt.v || exit 1; \
	done
	test -r $(SHIFT_SLICE_CHAINS) && test -r $(SHIFT_CHAINS)
	awk '/^chain/ {printf "%x\n", $$5}' $(SHIFT_SLICE_CHAINS) $(SHIFT_CHAINS) $(SHIFT_CHAINS) $(SHIFT_CHAINS) $(SHIFT_CHAINS) \
		> $(SHIFT_SLICE_DIR)/chain_lengths.hex
	iverilog -g2012 -o $(SHIFT_SLICE_DIR)/scan_shift.vvp -s scan_shift_slice_tb $(KIT_MODELS) $(SHIFT_DIR)/kit_sequential.v \
		tb/models/fakeregfile_128x64.sv $(SHIFT_SLICE_DIR)/link_slice_rvt.v $(SHIFT_SLICE_DIR)/link_port_rvt.v \
		tests/scan_shift/scan_shift_check.sv tests/scan_shift/scan_shift_slice_tb.sv
	vvp -n $(SHIFT_SLICE_DIR)/scan_shift.vvp +chains=$(or $(SHIFT_SLICE_LENGTHS),$(SHIFT_SLICE_DIR)/chain_lengths.hex) \
		| tee $(SHIFT_SLICE_DIR)/scan_shift.log
	grep -q "^scan shift: pass" $(SHIFT_SLICE_DIR)/scan_shift.log

# Static IR drop: each level's worst drop per rail from its own sign-off run
# (whole, or --only power,ir), added against the 2.5% of the requirement
IR_PORT_REPORT ?= build/signoff/link_port/report.json
IR_SLICE_REPORT ?= build/signoff/link_slice/report.json

ir-report:
	python3 scripts/ir_report.py $(IR_PORT_REPORT) $(IR_SLICE_REPORT)
