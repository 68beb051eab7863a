# Retired with the layout it repaired: runs only in a checkout of commit 08dd682, as make/eco_fix.mk and
# scripts/link_slice_eco_fix.tcl there (make eco-slice-fix). Outside the build and CI.

# The last repair stage on the routed top (scripts/link_slice_eco_fix.tcl),
# after the four rounds of make eco-slice. Included from make/checks.mk: the
# Makefile and make/eco.mk are among the inputs by which make signoff keeps
# the stages before this one, and this stage has inputs of its own.
#
# On the extraction of the top as the fourth round routed it: wide nets
# split by the place of their loads, a func round's repair, and dont-touch
# marks on the nets of func-critical paths; then a shift round that routes
# the whole top again, and the marks come off. The result is the flow's
# variant "fix", whose final report and GDS come from the stock steps.
# The shift round here pads the partitions' inputs to 60 ps of hold slack on
# their views, not 20: flat timing of both levels read a shift-mode path
# into u_port0 52 ps worse than the view did (the top after make eco-slice,
# u_port0/u_receive_link/freed_input[6] at -32.4 ps flat), and the partitions'
# inputs have over 200 ps of setup slack in func mode.
SLICE_FIX_RESULTS = $(SLICE_WORK)/results/asap7/link_slice/fix
SLICE_FINAL_RESULTS = $(SLICE_FIX_RESULTS)
FIX_FLOW = $(ECO_FLOW) FLOW_VARIANT=fix

.PHONY: eco-slice-fix
eco-slice-fix:
	rm -rf $(SLICE_FIX_RESULTS) $(SLICE_WORK)/objects/asap7/link_slice/fix \
		$(SLICE_WORK)/logs/asap7/link_slice/fix $(SLICE_WORK)/reports/asap7/link_slice/fix
	mkdir -p $(SLICE_FIX_RESULTS)
	cp -a $(SLICE_WORK)/objects/asap7/link_slice/eco $(SLICE_WORK)/objects/asap7/link_slice/fix
	$(FIX_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix_split \
		ECO_FIX_STEP=split ECO_SPLIT_LOADS=24 ECO_SPLIT_GROUP=16 ECO_SPLIT_SLEW=240 ECO_SPLIT_WIRE=40 \
		ECO_SPLIT_SLACK=100 ECO_SPLIT_BUFFER=BUFx6f_ASAP7_75t_R ECO_SPLIT_WIRE_CAP=0.25 ECO_KEEP_SLACK=60 \
		ECO_MAX_WIRE=100 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_SPEF_BEFORE=$(SLICE_ECO_RESULTS)/eco_shift2_after.spef \
		ECO_INPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb ECO_OUTPUT=$(SLICE_FIX_RESULTS)/fix_split.odb
	$(FIX_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco.tcl RUN_LOG_NAME_STEM=eco_shift3 \
		ECO_MODE=shift ECO_NAME=shift3 ECO_ROUTE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_PARTITION_HOLD=60 \
		ECO_INPUT=$(SLICE_FIX_RESULTS)/fix_split.odb ECO_OUTPUT=$(SLICE_FIX_RESULTS)/fix_shift.odb
	$(FIX_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/link_slice_eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix_clear \
		ECO_FIX_STEP=clear ECO_INPUT=$(SLICE_FIX_RESULTS)/fix_shift.odb ECO_OUTPUT=$(SLICE_FIX_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_FIX_RESULTS)/
	$(FIX_FLOW) do-6_final.sdc do-6_report do-gds

# The final top's routed picture for the README (the Makefile's
# picture-routed takes the variant "eco")
.PHONY: picture-routed-fix
picture-routed-fix:
	convert $(SLICE_WORK)/reports/asap7/link_slice/fix/final_routing.webp.png -resize 600x -colors 64 doc/images/link_slice_routed.png
