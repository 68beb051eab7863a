# Included from the Makefile, after the top's flow.
#
# The ECO stage on the routed top (scripts/link_slice_eco.tcl), on its
# extracted parasitics, each extraction in a run of its own: two func-mode
# rounds (Gray bus spreads, clock leaf slew, slew and capacitance, setup and
# hold), then a shift-mode round (hold, delay buffers at the partitions'
# inputs), each routing only the nets that it changed, globally and in
# detail, so that the shift round's extraction sees the func round's nets
# routed. The result is the flow's variant "eco", whose final report and GDS
# come from the stock steps.
# The shift round keeps 20 ps of hold: sign-off references the held inputs
# to the register whose clock arrives nearest the mean on its own
# extraction, which need not be the one that this stage picks on its own
# (6.2 ps apart at FF on the partition of commit 73ac21a), and an ECO trial
# with 10 ps missed shift hold by 4.9 ps.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/eco
SLICE_FINAL_RESULTS = $(SLICE_ECO_RESULTS)
# The stage runs alone, on 12 threads (pinned, as routing repeats exactly
# only at one thread count)
ECO_CORES ?= 12
# The func round keeps 20% of slew in hand: the shift round's routing took
# a 150 um net that the func round had left within the limit to 325 ps
# against 320 at SS (g_port[3].u_split/_1326_/B, commit 5138cbc).
# The shift round leaves alone every net whose func setup slack is under
# ECO_CRITICAL_SLACK ps, which is about three of its BUFx2 hold buffers at
# SS; a final run reports func timing on the result.
ECO_CRITICAL_SLACK ?= 100
# The func round repairs setup to 30 ps: with 10 ps its repair ended at
# +10.2 ps on its own view, its routing left -3.0 ps and the shift round's
# routing -11.4 ps (-3.5 ps in sign-off, 4 endpoints), in the trial of the
# stage of commit b6b2a92
ECO_FUNC_SETUP_MARGIN ?= 30
# The func round runs twice. Nets that its repair adds have no parasitics
# until they are routed, and incremental global routing took some of them
# round the congested host band (80 to 130 um spans on 430 um of route,
# setup -300.4 ps on the round's own routed result, commit f8112ab). The
# second round repairs those nets on the first round's extraction.
ECO_FLOW = $(SLICE_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco PORT_VIEWS=$(VIEWS) \
	ECO_CLOCK_SLEW=50 ECO_GRAY_SPREAD=60 ECO_GRT_ROUNDS=10

.PHONY: eco-slice eco-slice-func eco-slice-func2 eco-slice-shift eco-slice-finish
eco-slice:
	$(MAKE) --no-print-directory eco-slice-func
	$(MAKE) --no-print-directory eco-slice-func2
	$(MAKE) --no-print-directory eco-slice-shift
	$(MAKE) --no-print-directory eco-slice-finish

# Each round reads only what the one before it wrote, so make signoff can
# take up the stage again at the round that it stopped in
eco-slice-func:
	rm -rf $(SLICE_ECO_RESULTS) $(SLICE_WORK)/objects/asap7/link_slice/eco
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_WORK)/objects/asap7/link_slice
	cp -a $(SLICE_WORK)/objects/asap7/link_slice/base $(SLICE_WORK)/objects/asap7/link_slice/eco
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func_extract \
		ECO_MODE=func ECO_EXTRACT=1 ECO_ROUTE=0 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
		ECO_INPUT=$(SLICE_RESULTS)/6_final.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func \
		ECO_MODE=func ECO_ROUTE=1 ECO_MAX_WIRE=250 ECO_SETUP_MARGIN=$(ECO_FUNC_SETUP_MARGIN) ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=20 \
		ECO_INPUT=$(SLICE_RESULTS)/6_final.odb ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_func_before.spef \
		ECO_OUTPUT=$(SLICE_ECO_RESULTS)/eco_func.odb

eco-slice-func2:
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func2_extract \
		ECO_MODE=func ECO_NAME=func2 ECO_EXTRACT=1 ECO_ROUTE=0 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func2 \
		ECO_MODE=func ECO_NAME=func2 ECO_ROUTE=1 ECO_MAX_WIRE=250 ECO_SETUP_MARGIN=$(ECO_FUNC_SETUP_MARGIN) ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=20 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func.odb ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_func2_before.spef \
		ECO_OUTPUT=$(SLICE_ECO_RESULTS)/eco_func2.odb

eco-slice-shift:
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_shift_extract \
		ECO_MODE=func ECO_NAME=shift ECO_EXTRACT=1 ECO_ROUTE=0 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func2.odb \
		ECO_CRITICAL_NETS=$(SLICE_ECO_RESULTS)/func_critical_nets.txt ECO_CRITICAL_SLACK=$(ECO_CRITICAL_SLACK)
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_shift \
		ECO_MODE=shift ECO_ROUTE=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=20 ECO_PARTITION_HOLD=20 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func2.odb ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_shift_before.spef \
		ECO_PROTECT_NETS=$(SLICE_ECO_RESULTS)/func_critical_nets.txt ECO_OUTPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb

eco-slice-finish:
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func_check \
		ECO_MODE=func ECO_NAME=check ECO_REPORT_ONLY=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_ROUTE=0 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_shift_after.spef
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
