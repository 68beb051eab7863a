# Included from the Makefile, after the top's flow.
#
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

.PHONY: eco-slice eco-slice-func eco-slice-shift eco-slice-final
eco-slice: eco-slice-func
	$(MAKE) --no-print-directory eco-slice-shift
	$(MAKE) --no-print-directory eco-slice-final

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
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func.odb ECO_OUTPUT=$(SLICE_ECO_RESULTS)/eco_shift.odb

# A second pair of rounds on the top routed again, whose extraction now has
# every net: the first rounds' new nets had no parasitics, and the clock
# leaves that they split made shift-mode hold at the host inputs read better
# than it was. The whole top is routed again here too, because with the
# other nets' wires kept the detailed router's first pass read 1.2 million
# markers.
eco-slice-final:
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_func2 \
		ECO_MODE=func ECO_NAME=func2 ECO_ROUTE=0 ECO_MAX_WIRE=100 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_shift_after.spef \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_shift.odb ECO_OUTPUT=$(SLICE_ECO_RESULTS)/eco_func2.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_shift2 \
		ECO_MODE=shift ECO_NAME=shift2 ECO_ROUTE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 ECO_PARTITION_HOLD=20 \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/eco_func2.odb ECO_OUTPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

