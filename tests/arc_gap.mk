arc_gap_parasitics ?= flow
arc_gap_work := $(CURDIR)/build/timing/arc_gap/$(arc_gap_parasitics)

arc_gap_spef = $(if $(filter signoff,$(arc_gap_parasitics)),$(CURDIR)/build/signoff/$(1)/parasitics/FF.spef,$(2)/6_final.spef)

# fast-corner hold of one level with both corners linked as the flow links them, then with the
# fast libraries alone; arguments are the level, its flow command and its results folder
define arc_gap_level
	mkdir -p $(arc_gap_work)/$(1)
	ARC_GAP_SESSION=flow ARC_GAP_DIR=$(arc_gap_work)/$(1) ARC_GAP_SPEF=$(call arc_gap_spef,$(1),$(3)) \
		$(2) run RUN_SCRIPT=$(CURDIR)/tests/timing/arc_gap.tcl RUN_LOG_NAME_STEM=flow \
		LOG_DIR=$(arc_gap_work)/$(1) REPORTS_DIR=$(arc_gap_work)/$(1) OBJECTS_DIR=$(arc_gap_work)/$(1)/objects
	ARC_GAP_SESSION=single ARC_GAP_DIR=$(arc_gap_work)/$(1) ARC_GAP_SPEF=$(call arc_gap_spef,$(1),$(3)) \
		ARC_GAP_FLOW_LOG=$(arc_gap_work)/$(1)/flow.log \
		$(2) run RUN_SCRIPT=$(CURDIR)/tests/timing/arc_gap.tcl RUN_LOG_NAME_STEM=single \
		LOG_DIR=$(arc_gap_work)/$(1) REPORTS_DIR=$(arc_gap_work)/$(1) OBJECTS_DIR=$(arc_gap_work)/$(1)/objects
endef

.PHONY: arc-gap arc-gap-partition arc-gap-top fault-arc-gap

arc-gap:
	status=0; \
	$(check_make) arc-gap-partition || status=1; \
	$(check_make) arc-gap-top || status=1; \
	exit $$status

arc-gap-partition:
	$(call arc_gap_level,$(partition),$(partition_flow),$(partition_results))

arc-gap-top:
	$(call arc_gap_level,$(top),$(top_flow),$(top_results))

# the partition with one fast library that the kit does not hold
fault-arc-gap:
	$(expect_failure) $(CURDIR)/build/timing/arc_gap/fault.log 'missing file' \
		$(check_make) arc-gap-partition arc_gap_parasitics=fault \
		FAST_LIB_FILES=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_000000.lib.gz
