# Project timing checks on the final netlists and parasitics: flat timing,
# Gray buses, clock budgets and clock slew. Included from the Makefile.

CHECK_BUILD ?= $(PROJECT_DIR)/build/checks
CHECK_TIMEOUT ?= 3600
CHECK_STA = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit

# Final netlists and parasitics, from the flow (one extraction serves both
# corners on ASAP7) or from a signoff run (CHECK_FROM=signoff)
CHECK_FROM ?= flow
ifeq ($(CHECK_FROM),signoff)
PORT_NETLIST ?= $(PROJECT_DIR)/build/signoff/link_port/layout/final.v
PORT_SPEF_SS ?= $(PROJECT_DIR)/build/signoff/link_port/parasitics/SS.spef
PORT_SPEF_FF ?= $(PROJECT_DIR)/build/signoff/link_port/parasitics/FF.spef
SLICE_NETLIST ?= $(PROJECT_DIR)/build/signoff/link_slice/layout/final.v
SLICE_SPEF_SS ?= $(PROJECT_DIR)/build/signoff/link_slice/parasitics/SS.spef
SLICE_SPEF_FF ?= $(PROJECT_DIR)/build/signoff/link_slice/parasitics/FF.spef
else
PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
PORT_SPEF_SS ?= $(PORT_RESULTS)/6_final.spef
PORT_SPEF_FF ?= $(PORT_RESULTS)/6_final.spef
SLICE_NETLIST ?= $(SLICE_FINAL_RESULTS)/6_final.v
SLICE_SPEF_SS ?= $(SLICE_FINAL_RESULTS)/6_final.spef
SLICE_SPEF_FF ?= $(SLICE_FINAL_RESULTS)/6_final.spef
endif

# Libraries of each corner. OpenSTA passes no clock edge through an ICG whose
# CLK to GCLK arc has a when condition and whose SE is held high, which leaves
# every gated register untimed in shift mode. The sequential libraries are
# therefore read from copies without that condition.
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_VTS = LVT RVT SLVT
CHECK_LIB_DIR = $(CHECK_BUILD)/liberty
check_libs = $(foreach vt,$(KIT_VTS),$(foreach family,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(KIT_LIBS)/asap7sc7p5t_$(family).lib.gz) \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(KIT_LIBS)/fakeregfile_128x64.lib
CHECK_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,$(KIT_VTS),$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECK_LIB_DIR)/%.lib: $(KIT_LIBS)/%.lib
	mkdir -p $(CHECK_LIB_DIR)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# Levels: the partition alone, the top alone on the partition's views, or flat
CHECK_LEVEL ?= flat
PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3
view_corner = $(if $(filter FF,$(1)),fast,slow)
level_libs_port = $(call check_libs,$(1))
level_libs_slice = $(call check_libs,$(1)) $(VIEWS)/link_port_$(call view_corner,$(1)).lib
level_libs_flat = $(call check_libs,$(1))
level_netlists_port = $(PORT_NETLIST)
level_netlists_slice = $(SLICE_NETLIST)
level_netlists_flat = $(PORT_NETLIST) $(SLICE_NETLIST)
level_spefs_port = - $(PORT_SPEF_$(1))
level_spefs_slice = - $(SLICE_SPEF_$(1))
level_spefs_flat = - $(SLICE_SPEF_$(1)) $(foreach instance,$(PORT_INSTANCES),$(instance) $(PORT_SPEF_$(1)))
level_top_port = link_port
level_top_slice = link_slice
level_top_flat = link_slice

# One sta session, with the environment that the scripts read: level, mode,
# corner, SDC, script and log. The log ends with the exit code.
check_session = rm -f $(6); mkdir -p $(dir $(6)); \
	PROJECT_DIR=$(PROJECT_DIR) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	CHECK_LIBS="$(call level_libs_$(1),$(3))" CHECK_NETLISTS="$(level_netlists_$(1))" \
	CHECK_SPEFS="$(call level_spefs_$(1),$(3))" CHECK_TOP=$(level_top_$(1)) CHECK_SDC="$(4)" $(7) \
	$(CHECK_STA) $(PROJECT_DIR)/scripts/$(5) > $(6) 2>&1; echo "exit $$?" >> $(6)

# Passes when every log has its pass line and ends with exit 0
check_logs = status=0; for log in $(2); do \
	if grep -q "^$(1).*: pass$$" $$log && test "$$(tail -n 1 $$log)" = "exit 0"; then echo "$$log: pass"; \
	else echo "$$log: fail"; status=1; fi; done; exit $$status

run_mode = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: flat-timing gray-report clock-budget clock-slew clock-slew-bad

# Flat timing: setup at SS and hold at FF, in both modes, with the top's SDC
FLAT_SDC_func ?= constraints/link_slice.flat.sdc
FLAT_SDC_shift ?= constraints/link_slice.shift.sdc
FLAT_DIR = $(CHECK_BUILD)/flat_timing
FLAT_RUNS = func_SS func_FF shift_SS shift_FF

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	$(call check_logs,flat timing,$(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log))

# In shift mode the top's scan ports count from the top's own reference
# register, which a session on the top alone finds first
flat-timing-%: $(CHECK_SEQ_LIBS)
	$(if $(filter shift,$(call run_mode,$*)),$(call check_session,slice,shift,$(call run_corner,$*),$(FLAT_SDC_shift),scan_reference.tcl,$(FLAT_DIR)/$*_reference.log))
	$(call check_session,flat,$(call run_mode,$*),$(call run_corner,$*),$(FLAT_SDC_$(call run_mode,$*)),flat_timing.tcl,$(FLAT_DIR)/$*.log,SCAN_REFERENCE="$(if $(filter shift,$(call run_mode,$*)),$$(sed -n 's/^scan reference: //p' $(FLAT_DIR)/$*_reference.log))")
	grep -E "^(fail|worst|across|parasitics|register|flat timing)" $(FLAT_DIR)/$*.log || true

# Gray buses at SS and FF, on one level (CHECK_LEVEL = port, slice or flat),
# against the number of buses that the level holds
GRAY_SYNCS ?= *_pointer_sync *u_read_sync *u_commit_sync
GRAY_BUSES_port = 16
GRAY_BUSES_slice = 16
GRAY_BUSES_flat = 80
GRAY_BUSES ?= $(GRAY_BUSES_$(CHECK_LEVEL))
GRAY_SDC ?= constraints/$(level_top_$(CHECK_LEVEL)).func.sdc
GRAY_DIR = $(CHECK_BUILD)/gray_report/$(CHECK_LEVEL)
GRAY_CORNERS = SS FF

# The report of both corners. Only the flat run, which holds every bus of both
# levels, writes doc/gray_report.rst. Its first line names the layouts by
# GRAY_LAYOUT_NOTE (for example "commit 08dd682, as make signoff built them").
GRAY_DOCUMENT ?= $(if $(filter flat,$(CHECK_LEVEL)),$(PROJECT_DIR)/doc/gray_report.rst,$(GRAY_DIR)/gray_report.rst)
GRAY_LAYOUT_NOTE ?= commit $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)

gray-report: $(addprefix gray-report-,$(GRAY_CORNERS))
	rm -f $(GRAY_DIR)/document.log
	PROJECT_DIR=$(PROJECT_DIR) GRAY_DOCUMENT=$(GRAY_DOCUMENT) GRAY_LAYOUT_NOTE="$(GRAY_LAYOUT_NOTE)" \
		GRAY_ROWS="$(foreach corner,$(GRAY_CORNERS),$(GRAY_DIR)/$(corner).rows)" \
		$(CHECK_STA) $(PROJECT_DIR)/scripts/gray_report.tcl > $(GRAY_DIR)/document.log 2>&1; echo "exit $$?" >> $(GRAY_DIR)/document.log
	grep -E "^(fail|written)" $(GRAY_DIR)/document.log || true
	$(call check_logs,gray report,$(foreach log,$(GRAY_CORNERS) document,$(GRAY_DIR)/$(log).log))

gray-report-%: $(CHECK_SEQ_LIBS)
	$(call check_session,$(CHECK_LEVEL),func,$*,$(GRAY_SDC),gray_report.tcl,$(GRAY_DIR)/$*.log,GRAY_SYNCS="$(GRAY_SYNCS)" GRAY_BUSES=$(GRAY_BUSES) GRAY_ROWS=$(GRAY_DIR)/$*.rows)
	sed -n '/^bus /,$$p' $(GRAY_DIR)/$*.log

# Clock insertion and skew at SS against the budgets
BUDGET_SDC ?= constraints/$(level_top_$(CHECK_LEVEL)).func.sdc
BUDGET_DIR = $(CHECK_BUILD)/clock_budget/$(CHECK_LEVEL)

clock-budget: $(CHECK_SEQ_LIBS)
	$(call check_session,$(CHECK_LEVEL),func,SS,$(BUDGET_SDC),clock_budget.tcl,$(BUDGET_DIR)/SS.log)
	sed -n '/^clock /,$$p' $(BUDGET_DIR)/SS.log
	$(call check_logs,clock budget,$(BUDGET_DIR)/SS.log)

# Clock-network slew at SS and FF in both modes, on each level alone, against
# the clock-path limits that the level's mode and flow SDCs set. A level whose
# SDCs set none passes with a note and reads no layout.
CLOCK_SLEW_LEVELS ?= port slice
CLOCK_SLEW_DIR = $(CHECK_BUILD)/clock_slew
CLOCK_SLEW_RUNS = $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,func shift,$(level)_$(mode)_SS $(level)_$(mode)_FF))
slew_level = $(word 1,$(subst _, ,$(1)))
slew_mode = $(word 2,$(subst _, ,$(1)))
slew_corner = $(word 3,$(subst _, ,$(1)))
clock_slew_session = $(call check_session,$(call slew_level,$(1)),$(call slew_mode,$(1)),$(call slew_corner,$(1)),\
	constraints/$(level_top_$(call slew_level,$(1))).$(call slew_mode,$(1)).sdc,clock_slew.tcl,$(2),CLOCK_SLEW_SDC=$(3))

clock-slew: $(addprefix clock-slew-,$(CLOCK_SLEW_RUNS))
	$(call check_logs,clock slew,$(foreach run,$(CLOCK_SLEW_RUNS),$(CLOCK_SLEW_DIR)/$(run).log))

clock-slew-%: $(CHECK_SEQ_LIBS)
	$(call clock_slew_session,$*,$(CLOCK_SLEW_DIR)/$*.log,constraints/$(level_top_$(call slew_level,$*)).flow.sdc)
	sed -n '/^\(pins \|fail\|clock slew\)/,$$p' $(CLOCK_SLEW_DIR)/$*.log

# The partition against a limit below its own tree's slews, and against a
# limit that only a condition sets, which the check can't read: both fail
clock-slew-bad: $(CHECK_SEQ_LIBS)
	$(call clock_slew_session,port_func_SS,$(CLOCK_SLEW_DIR)/bad_tight.log,tests/cases/clock_slew_tight.sdc)
	tail -n 2 $(CLOCK_SLEW_DIR)/bad_tight.log
	grep -q "^clock slew port func SS: FAIL, [0-9]* of [0-9]* clock-network pins over the limit" $(CLOCK_SLEW_DIR)/bad_tight.log
	test "$$(tail -n 1 $(CLOCK_SLEW_DIR)/bad_tight.log)" = "exit 1"
	$(call clock_slew_session,port_func_SS,$(CLOCK_SLEW_DIR)/bad_conditional.log,tests/cases/clock_slew_conditional.sdc)
	tail -n 2 $(CLOCK_SLEW_DIR)/bad_conditional.log
	grep -q "^clock slew port func SS: FAIL, .*set_max_transition inside another command" $(CLOCK_SLEW_DIR)/bad_conditional.log
	test "$$(tail -n 1 $(CLOCK_SLEW_DIR)/bad_conditional.log)" = "exit 1"
