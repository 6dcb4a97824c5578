# B-stepping: timing-ECO rounds on the routed base databases of both levels at 1.250 ns

eco_work := $(CURDIR)/build/eco

# constraints and design descriptions of the B-stepping, patched from the base's
$(eco_work)/constraints/%.sdc: constraints/%.sdc eco/%/period.patch
	mkdir -p $(@D)
	patch -s -o - $< eco/$*/period.patch >$@

$(eco_work)/designs/%.json: designs/%.json eco/%/design.patch
	mkdir -p $(@D)
	patch -s -o - $< eco/$*/design.patch >$@

eco_inputs = $(eco_work)/constraints/$(1).sdc $(eco_work)/designs/$(1).json

# sign-off parasitics of a level's routed database, the start of a round
# $(1) configuration, $(2) folder, $(3) further options
define eco_parasitics
	signoff run signoff/$(1).toml -j $(NUM_CORES) --only parasitics --out $(2) $(3)
	test -s $(2)/parasitics/SS.spef && test -s $(2)/parasitics/FF.spef
endef

# one round: the previous database and its parasitics, the round's script, then fill, the final
# report and GDS of the flow
# $(1) flow command, $(2) results folder, $(3) start database, $(4) constraints, $(5) parasitics,
# $(6) round script, $(7) variant, $(8) extra flow variables
define eco_round
	rm -rf $(2)
	mkdir -p $(2)
	cp $(3) $(2)/eco_start.odb
	cp $(4) $(2)/eco_start.sdc
	SIGNOFF_MODE=func ECO_PARASITICS=$(5) \
	$(1) FLOW_VARIANT=$(7) SDC_FILE=$(4) $(8) \
		run RUN_SCRIPT=$(CURDIR)/$(6) RUN_LOG_NAME_STEM=5_eco
	$(1) FLOW_VARIANT=$(7) SDC_FILE=$(4) $(8) do-finish
	$(1) FLOW_VARIANT=$(7) SDC_FILE=$(4) $(8) do-gds
	REPORT_STAGE=6_final $(1) FLOW_VARIANT=$(7) SDC_FILE=$(4) $(8) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage
endef

# partition
partition_eco_variant = eco$(1)
partition_eco_results = $(partition_work)/results/asap7/$(partition)/eco$(1)
partition_eco_rounds := 1
partition_eco_last := $(call partition_eco_results,$(partition_eco_rounds))
partition_eco_sdc := $(eco_work)/constraints/$(partition).sdc
partition_b := $(partition_work)/final_b

.PHONY: eco-partition eco-top views-b

$(eco_work)/parasitics/$(partition)_eco0/parasitics/SS.spef: $(partition_results)/6_final.odb
	$(call eco_parasitics,$(partition),$(eco_work)/parasitics/$(partition)_eco0)

$(call partition_eco_results,1)/6_final.odb: $(eco_work)/parasitics/$(partition)_eco0/parasitics/SS.spef \
		eco/round.tcl eco/$(partition)/round1.tcl $(call eco_inputs,$(partition))
	$(call eco_round,$(partition_flow),$(call partition_eco_results,1),$(partition_results)/6_final.odb,$(partition_eco_sdc),$(eco_work)/parasitics/$(partition)_eco0/parasitics,eco/$(partition)/round1.tcl,eco1)

eco-partition: $(partition_eco_last)/6_final.odb
	mkdir -p $(partition_b)
	cp $(partition_eco_last)/6_final.def $(partition_b)/final.def
	cp $(partition_eco_last)/6_final.gds $(partition_b)/final.gds
	cp $(partition_eco_last)/6_final.v $(partition_b)/final.v

# timing views of the B-stepping partition, one session a corner
partition_b_views := $(partition_work)/views_b
partition_b_libs := $(foreach corner,$(view_corners),$(partition_b_views)/$(partition)_$(corner).lib)

views-b: $(partition_b_views)/$(partition).lef $(partition_b_libs)

$(partition_b_views)/$(partition).lef $(partition_b_libs) &: $(partition_eco_last)/6_final.odb flow/common/views.tcl $(partition_eco_sdc)
	for corner in $(view_corners); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(partition_b_views) VIEW_DATABASE=$(partition_eco_last)/6_final.odb \
		$(partition_flow) FLOW_VARIANT=eco$(partition_eco_rounds) SDC_FILE=$(partition_eco_sdc) \
			run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done

# top, against the B-stepping partition's views and GDS
top_eco_results = $(top_work)/results/asap7/$(top)/eco$(1)
top_eco_rounds := 1
top_eco_last := $(call top_eco_results,$(top_eco_rounds))
top_eco_sdc := $(eco_work)/constraints/$(top).sdc
top_eco_flow_variables := PARTITION_VIEWS=$(partition_b_views) PARTITION_GDS=$(partition_b)/final.gds
top_b := $(top_work)/final_b

$(eco_work)/parasitics/$(top)_eco0/parasitics/SS.spef: $(top_results)/6_final.odb
	$(call eco_parasitics,$(top),$(eco_work)/parasitics/$(top)_eco0)

$(call top_eco_results,1)/6_final.odb: $(eco_work)/parasitics/$(top)_eco0/parasitics/SS.spef \
		eco/round.tcl eco/$(top)/round1.tcl $(call eco_inputs,$(top)) \
		$(partition_b_views)/$(partition).lef $(partition_b_libs) $(partition_b)/final.gds
	$(call eco_round,$(top_flow),$(call top_eco_results,1),$(top_results)/6_final.odb,$(top_eco_sdc),$(eco_work)/parasitics/$(top)_eco0/parasitics,eco/$(top)/round1.tcl,eco1,$(top_eco_flow_variables))

$(partition_b)/final.gds: $(partition_eco_last)/6_final.odb
	$(MAKE) --no-print-directory eco-partition

eco-top: $(top_eco_last)/6_final.odb
	mkdir -p $(top_b)
	cp $(top_eco_last)/6_final.def $(top_b)/final.def
	cp $(top_eco_last)/6_final.gds $(top_b)/final.gds
	cp $(top_eco_last)/6_final.v $(top_b)/final.v

# cells that the rounds touched, by class, against the base databases
.PHONY: eco-disturbance
eco_limit_pct ?= 6

eco-disturbance:
	status=0; \
	$(PYTHON) eco/disturbance.py $(partition_final)/final.def $(partition_b)/final.def \
		--name $(partition) --limit-pct $(eco_limit_pct) || status=1; \
	$(PYTHON) eco/disturbance.py $(top_final)/final.def $(top_b)/final.def \
		--name $(top) --limit-pct $(eco_limit_pct) || status=1; \
	exit $$status

# the project's own checks on the B-stepping's routed databases; the scan chains are those of
# the base, which the rounds leave in order
.PHONY: scan-test-b flat-timing-b clock-report-b vt-share-b checks-routed-b equiv-b own-checks-b signoff-b
.PHONY: hold-causes-b arc-gap-b arc-gap-partition-b arc-gap-top-b

scan-test-b: $(partition_eco_last)/6_final.odb $(top_eco_last)/6_final.odb
	$(scan_shift) $(scan_work)/$(partition)_b $(partition)_scan_tb \
		$(partition_eco_last)/6_final.odb $(partition_reports)/scan_chains.tsv
	$(scan_shift) $(scan_work)/$(top)_b $(top)_scan_tb \
		$(top_eco_last)/6_final.odb $(top_reports)/scan_chains.tsv \
		$(partition_eco_last)/6_final.odb $(partition_reports)/scan_chains.tsv

b_levels := top_level=build/signoff/$(top)_b partition_level=build/signoff/$(partition)_b top_sdc=$(top_eco_sdc)

flat-timing-b:
	$(MAKE) --no-print-directory flat-timing $(b_levels) flat_timing_dir=build/timing/flat_b

clock-report-b:
	$(MAKE) --no-print-directory clock-report $(b_levels) clock_report_dir=build/timing/clocks_b

# the B-stepping may take SLVT to the specification's 35%
vt-share-b:
	$(MAKE) --no-print-directory vt-share slvt_limit=35 \
		vt_databases='$(partition_eco_last)/6_final.odb $(top_eco_last)/6_final.odb'

checks-routed-b:
	$(MAKE) --no-print-directory checks-routed partition_check_results=$(partition_eco_last) \
		partition_check_logs=$(check_work)/$(partition)_b top_check_database=$(top_eco_last)/6_final.odb \
		top_check_logs=$(check_work)/$(top)_b

equiv-b:
	$(MAKE) --no-print-directory equiv-eco partition_eco_candidate=$(partition_eco_last)/6_final.odb \
		top_eco_candidate=$(top_eco_last)/6_final.odb

hold-causes-b:
	$(MAKE) --no-print-directory hold-causes hold_causes_dir=build/timing/hold_causes_b \
		hold_causes_top_dir=build/signoff/$(top)_b hold_causes_partition_dir=build/signoff/$(partition)_b \
		hold_causes_top_sdc=$(top_eco_sdc) hold_causes_partition_sdc=$(partition_eco_sdc) \
		hold_causes_views=$(partition_b_views)

# fast-corner hold of the rounds' databases read as the flow reads it and as sign-off does
arc-gap-partition-b arc-gap-top-b: arc_gap_work := $(CURDIR)/build/timing/arc_gap/b

arc-gap-partition-b:
	$(call arc_gap_level,$(partition),$(partition_flow) FLOW_VARIANT=eco$(partition_eco_rounds) SDC_FILE=$(partition_eco_sdc),$(partition_eco_last))

arc-gap-top-b:
	$(call arc_gap_level,$(top),$(top_flow) FLOW_VARIANT=eco$(top_eco_rounds) SDC_FILE=$(top_eco_sdc) $(top_eco_flow_variables),$(top_eco_last))

arc-gap-b:
	status=0; \
	$(MAKE) --no-print-directory arc-gap-partition-b || status=1; \
	$(MAKE) --no-print-directory arc-gap-top-b || status=1; \
	exit $$status

own-checks-b:
	status=0; \
	for check in equiv-b scan-test-b flat-timing-b clock-report-b vt-share-b checks-routed-b eco-disturbance hold-causes-b arc-gap-b; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# both B-stepping levels to GDS, the sign-off command on each, and the project's own checks
signoff-b: eco-top views-b
	status=0; \
	signoff run signoff/$(partition)_b.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(top)_b.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-b || status=1; \
	exit $$status
