# Hold buffer census and lane tree insertion of link_port, on any placed or routed database

.PHONY: hold-census hold-census-bad

HOLD_CENSUS_ODB ?= $(PORT_RESULTS)/6_final.odb
HOLD_CENSUS_SDC ?= $(basename $(HOLD_CENSUS_ODB)).sdc
HOLD_CENSUS_WORK ?= $(CHECK_BUILD)/hold_census
HOLD_CENSUS_BAD_SDC = tests/cases/hold_census_clocks_only.sdc

hold_census_log = $(1)/logs/asap7/link_port/base/hold_census.log

# One session on the database with an SDC ($(1)) and a work folder ($(2)).
# The SPEF beside the database is read when there is one, so a routed stage
# is timed on its extraction and an earlier one on placement estimates.
hold_census_run = test -r $(HOLD_CENSUS_ODB) && test -r $(1) && rm -f $(call hold_census_log,$(2)) && \
	HOLD_CENSUS_ODB=$(abspath $(HOLD_CENSUS_ODB)) HOLD_CENSUS_SDC=$(abspath $(1)) \
	$(PORT_FLOW) WORK_HOME=$(abspath $(2)) NUM_CORES=4 \
	run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_census.tcl RUN_LOG_NAME_STEM=hold_census

hold-census:
	$(call hold_census_run,$(HOLD_CENSUS_SDC),$(HOLD_CENSUS_WORK))
	grep -q "^hold census: pass" $(call hold_census_log,$(HOLD_CENSUS_WORK))

# The same database with clocks and no port delays: the buffers on the inputs
# then serve no hold check, and the census must list them and fail
hold-census-bad:
	! ( $(call hold_census_run,$(HOLD_CENSUS_BAD_SDC),$(HOLD_CENSUS_WORK)_bad) )
	grep -q "^hold census: fail" $(call hold_census_log,$(HOLD_CENSUS_WORK)_bad)
	grep -q "^unclassified: " $(call hold_census_log,$(HOLD_CENSUS_WORK)_bad)
