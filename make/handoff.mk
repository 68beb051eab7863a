# Hand-off views of both levels for the hub, from the sign-off layouts that
# signoff/link_port.toml and signoff/link_slice.toml name. Included from the
# Makefile.

.PHONY: handoff handoff-port handoff-slice handoff-manifest handoff-check handoff-check-bad handoff-figures

# HANDOFF_FROM stands in for the checkout's build/ in the tomls' paths
HANDOFF_FROM ?= $(PROJECT_DIR)/build
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK ?= $(PROJECT_DIR)/build/h_handoff
HANDOFF_STAMPS ?= $(HANDOFF_FROM)/signoff_all/stamps
HANDOFF_SIGNOFF ?= $(HANDOFF_FROM)/signoff
# The checkout that made the layouts: its tomls name them, and its
# constraints are the ones copied and read for the views
HANDOFF_CHECKOUT ?= $(PROJECT_DIR)
HANDOFF_CORES ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAM_LIB = $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib

HANDOFF_FILES = python3 scripts/handoff_files.py --from $(HANDOFF_FROM) --checkout $(HANDOFF_CHECKOUT)
handoff_input = $(shell $(HANDOFF_FILES) locate $(1) $(2))
HANDOFF_NOTCHES = $(HANDOFF_WORK)/link_port_notches.txt

# One ORFS session for each corner, TT first, as it writes the LEF and the
# partition's notches
handoff_views = for corner in TT SS FF; do \
	nice -n 5 $(1) WORK_HOME=$(HANDOFF_WORK)/flow/$(2) NUM_CORES=$(HANDOFF_CORES) \
		run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner \
		HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR)/$(2) \
		HANDOFF_ODB=$(call handoff_input,$(2),odb) HANDOFF_SPEF=$(call handoff_input,$(2),spef) \
		HANDOFF_SDC=$(3) HANDOFF_CHECKOUT=$(HANDOFF_CHECKOUT) HANDOFF_NOTCHES=$(HANDOFF_NOTCHES) \
		HANDOFF_MACRO_LIBS="$(4)" > /dev/null || \
		{ tail -n 30 $(HANDOFF_WORK)/flow/$(2)/logs/asap7/$(2)/base/handoff_views_$$corner.log; exit 1; }; \
	done

# Scan chains, checked link by link on the layout
handoff_scan = HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(call handoff_input,$(1),odb) \
	HANDOFF_CHAINS=$(HANDOFF_DIR)/$(1)/scan_chains.txt HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/scan_chains.tsv $(2) \
	timeout $(HANDOFF_TIMEOUT) nice -n 5 openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit \
	scripts/handoff_scan.tcl > $(HANDOFF_WORK)/$(1)_scan.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_scan.log; exit 1; }; \
	tail -n 1 $(HANDOFF_WORK)/$(1)_scan.log

# Each level's folder is emptied first. The top's views read the
# partition's, and its abstract the partition's notches.
define handoff_port
	rm -rf $(HANDOFF_DIR)/link_port $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_NOTCHES)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_FILES) collect link_port --out $(HANDOFF_DIR)
	$(call handoff_views,$(PORT_FLOW),link_port,$(HANDOFF_CHECKOUT)/constraints/link_port.views.sdc,)
	$(call handoff_scan,link_port)
endef

define handoff_slice
	test -s $(HANDOFF_NOTCHES)
	rm -rf $(HANDOFF_DIR)/link_slice $(HANDOFF_DIR)/manifest.tsv
	$(HANDOFF_FILES) collect link_slice --out $(HANDOFF_DIR)
	$(call handoff_views,$(SLICE_FLOW),link_slice,$(PROJECT_DIR)/scripts/handoff_link_slice.views.sdc,$(HANDOFF_SRAM_LIB) $(HANDOFF_DIR)/link_port/link_port_$$corner.lib)
	$(call handoff_scan,link_slice,HANDOFF_PORT_SCAN=$(HANDOFF_DIR)/link_port/scan_chains.tsv)
endef

handoff:
	$(handoff_port)
	$(handoff_slice)
	$(HANDOFF_FILES) manifest --out $(HANDOFF_DIR) --stamps $(HANDOFF_STAMPS) --signoff $(HANDOFF_SIGNOFF)

handoff-port:
	$(handoff_port)

handoff-slice:
	$(handoff_slice)

handoff-manifest:
	$(HANDOFF_FILES) manifest --out $(HANDOFF_DIR) --stamps $(HANDOFF_STAMPS) --signoff $(HANDOFF_SIGNOFF)

# Read-back of the hand-off: manifest, checksums, and every view in the tool
# that the hub reads it with
HANDOFF_CHECK = timeout $(HANDOFF_TIMEOUT) nice -n 5 python3 scripts/handoff_check.py \
	--kit $(HANDOFF_KIT) --threads $(HANDOFF_CORES) --timeout $(HANDOFF_TIMEOUT)

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check

# Each broken copy of the hand-off must fail for its own reason: a truncated
# LEF whose manifest row is right, and a manifest that leaves out one view
handoff-check-bad:
	rm -rf $(HANDOFF_WORK)/bad
	python3 scripts/handoff_check.py --break-copy $(HANDOFF_DIR) $(HANDOFF_WORK)/bad/truncated_lef \
		--replace link_port/link_port.lef tests/cases/handoff_truncated.lef
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_WORK)/bad/truncated_lef --work $(HANDOFF_WORK)/bad/truncated_lef_check \
		--levels link_port > $(HANDOFF_WORK)/bad/truncated_lef.log 2>&1
	grep "^fail: link_port lef" $(HANDOFF_WORK)/bad/truncated_lef.log
	python3 scripts/handoff_check.py --break-copy $(HANDOFF_DIR) $(HANDOFF_WORK)/bad/missing_view \
		--drop-rows tests/cases/handoff_missing_view.tsv
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_WORK)/bad/missing_view --work $(HANDOFF_WORK)/bad/missing_view_check \
		> $(HANDOFF_WORK)/bad/missing_view.log 2>&1
	grep "^fail: link_slice lib_FF" $(HANDOFF_WORK)/bad/missing_view.log
	@echo "handoff check bad: pass (both broken copies fail)"

# Figures for the integration notes, read from the hand-off itself: outline,
# openings, pins and supply pins from each LEF, and in OpenSTA each port
# group's worst slack and each clock's mean arrival, setup at SS and hold at
# FF in both modes
HANDOFF_FIGURES = $(HANDOFF_WORK)/figures
HANDOFF_VTS = LVT RVT SLVT
handoff_kit_libs = $(foreach vt,$(HANDOFF_VTS),$(foreach family,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(family)) $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
HANDOFF_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,$(HANDOFF_VTS),$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# OpenSTA passes no clock edge through an ICG whose CLK to GCLK arc has a
# when condition while SE is held high, which leaves every gated register
# untimed in shift mode, so the sequential libraries are read from copies
# without that condition, as the project's own timing checks do
$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_KIT)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

handoff-figures: $(HANDOFF_SEQ_LIBS)
	mkdir -p $(HANDOFF_FIGURES)
	for level in link_port link_slice; do \
		HANDOFF_LEVEL=$$level HANDOFF_TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
			HANDOFF_LEF=$(HANDOFF_DIR)/$$level/$$level.lef timeout $(HANDOFF_TIMEOUT) nice -n 5 \
			openroad -no_init -no_splash -exit scripts/handoff_figures.tcl > $(HANDOFF_FIGURES)/$${level}_layout.log 2>&1 || exit 1; \
		for run in func_SS func_FF shift_SS shift_FF; do \
			mode=$${run%_*}; corner=$${run#*_}; \
			macros=""; \
			if [ $$level = link_slice ]; then macros="$(HANDOFF_SRAM_LIB) $(HANDOFF_DIR)/link_port/link_port_$$corner.lib"; fi; \
			HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_LIBS="$(call handoff_kit_libs,$${corner}) $$macros" \
				HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v HANDOFF_SPEF=$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef \
				HANDOFF_SDC_DIR=$(HANDOFF_DIR)/$$level HANDOFF_SIGNOFF_SDC=$(HANDOFF_DIR)/$$level/constraints/signoff_sdc.tcl \
				timeout $(HANDOFF_TIMEOUT) nice -n 5 sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit \
				scripts/handoff_figures_timing.tcl > $(HANDOFF_FIGURES)/$${level}_$$run.log 2>&1 || exit 1; \
		done; \
	done
	grep -h "^\(outline\|opening\|pins\|supply\|slack\|mean\)" $(HANDOFF_FIGURES)/*.log
