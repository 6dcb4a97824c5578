# C-stepping of the released block: the search number, a functional ECO of the B-stepping top.
# The released RTL and testbench stay as they are, and the C-stepping's patches are applied to
# copies of the files that they touch.
c_dir := eco/$(top)_c
c_work ?= build/eco_c
c_sources := $(c_work)/src
c_rtl_patch := $(c_dir)/rtl.patch
c_bench_patch := $(c_dir)/bench.patch
c_design := $(c_work)/designs/$(top)_c.json
patched_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(wildcard $(1)))

# one stamp for each patch, so that synthesis does not wait for the testbench
define c_patch_rule
$(c_sources)/.$(1): $(2) $(call patched_files,$(2))
	rm -f $$@
	for file in $(call patched_files,$(2)); do \
		mkdir -p $(c_sources)/$$$$(dirname $$$$file) && cp $$$$file $(c_sources)/$$$$file || exit 1; \
	done
	patch -s -d $(c_sources) -p1 <$(2)
	touch $$@
endef
$(eval $(call c_patch_rule,rtl,$(c_rtl_patch)))
$(eval $(call c_patch_rule,bench,$(c_bench_patch)))
$(eval $(call c_patch_rule,four_state,$(c_dir)/four_state.patch))

.PHONY: c-sources c-inputs c-bench

c-sources: $(c_sources)/.rtl $(c_sources)/.bench $(c_sources)/.four_state

$(c_design): $(c_sources)/.rtl $(c_sources)/.bench $(eco_work)/designs/$(top).json $(c_dir)/design.py
	$(PYTHON) $(c_dir)/design.py $(eco_work)/designs/$(top).json $(c_sources) $@

# everything that the sign-off command reads before layout
c-inputs: $(c_design) $(eco_work)/constraints/$(top).sdc

# the top testbench of the C-stepping in the simulator, every run or the one that c_run gives
c_run ?=
c_bench_dir := $(c_work)/bench

c-bench: $(c_design)
	mkdir -p $(c_bench_dir)
	files=$$($(PYTHON) -c '$(bench_files)' $(c_design)) || exit 1; \
	runs=$$($(PYTHON) -c '$(bench_runs)' $(c_design)) || exit 1; \
	[ -z "$(c_run)" ] || runs="$(c_run)"; \
	status=0; \
	while read -r run; do \
		log=$(c_bench_dir)/$$(echo "$${run#+}" | tr -c 'a-zA-Z0-9\n' _).log; \
		if $(bench_sim) $$files --top $(top)_tb $$run >$$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run, log $$log"; \
			tail -n 3 $$log; \
			status=1; \
		fi; \
	done <<< "$$runs"; \
	exit $$status

# synthesis of the patched copy, the netlist that the layout is proved against
c_synth_work := $(CURDIR)/$(c_work)/synth
c_synth_results := $(c_synth_work)/results/asap7/$(top)/base
c_synth_logs := $(c_synth_work)/logs/asap7/$(top)/base
c_netlist := $(c_work)/synth/netlist.v
c_top_sources = $(foreach file,$(top_sources),$(if $(filter $(file),$(call patched_files,$(c_rtl_patch))),$(c_sources)/$(file),$(file)))

c_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(top)/config.mk \
	WORK_HOME=$(c_synth_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(flow_dont_use)' \
	VERILOG_FILES='$(abspath $(c_top_sources))' \
	SDC_FILE=$(abspath $(top_eco_sdc)) \
	PARTITION_VIEWS=$(partition_b_views) \
	PARTITION_GDS=$(partition_b)/final.gds \
	FILL_CELLS='$(partition_fill)' \
	$(flow_programs)

.PHONY: c-synth
c-synth: $(c_netlist)

$(c_netlist): $(c_sources)/.rtl $(top_sources) $(top_eco_sdc) $(partition_b_views)/$(partition).lef $(partition_b_libs) \
		tools/synth.tcl flow/$(top)/config.mk
	mkdir -p $(c_synth_results) $(c_synth_logs) $(c_synth_work)/reports/asap7/$(top)/base
	$(c_flow) $(synthesize) 2>&1 | tee $(c_synth_logs)/1_2_yosys.log
	mkdir -p $(dir $@)
	cp $(c_synth_results)/1_2_yosys.v $@

# the round on the B-stepping top's routed database, at a pinned thread count: the change and
# its placement, the hold of the copy-clock leaf that the counter joins in both modes, then the
# same change again with the changed nets routed
c_eco_cores := 4
c_variant := eco_c
c_results := $(top_work)/results/asap7/$(top)/$(c_variant)
c_reports := $(top_work)/reports/asap7/$(top)/$(c_variant)
c_start := $(top_eco_last)/6_final.odb
c_round_flow = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(c_eco_cores) ,$(top_flow)) \
	FLOW_VARIANT=$(c_variant) SDC_FILE=$(top_eco_sdc) $(top_eco_flow_variables)
c_round_env := C_NETLIST=$(abspath $(c_netlist)) C_CHAINS=$(top_reports)/scan_chains.tsv
c_top := $(top_work)/final_c

# a leaf whose estimated worst hold falls more than this below the start's stops the round
c_leaf_hold_loss_ps := 2

$(c_results)/6_final.odb: $(c_start) $(c_netlist) $(top_eco_sdc) $(top_reports)/scan_chains.tsv \
		$(addprefix $(c_dir)/,change.tcl place.tcl leaf_hold.tcl route.tcl leaf_hold.py)
	rm -rf $(c_results) $(c_reports)
	mkdir -p $(c_results) $(c_reports)
	cp $(c_start) $(c_results)/eco_start.odb
	cp $(top_eco_sdc) $(c_results)/eco_start.sdc
	$(c_round_env) SIGNOFF_MODE=func $(c_round_flow) run RUN_SCRIPT=$(CURDIR)/$(c_dir)/place.tcl RUN_LOG_NAME_STEM=5_eco_place
	for mode in func scan_shift; do \
		for database in eco_start 5_1_eco_place; do \
			SIGNOFF_MODE=$$mode LEAF_DATABASE=$$database.odb $(c_round_flow) \
				run RUN_SCRIPT=$(CURDIR)/$(c_dir)/leaf_hold.tcl RUN_LOG_NAME_STEM=5_leaf_hold_$${mode}_$$database \
				| grep '^leaf hold' | tee -a $(c_reports)/leaf_hold.txt || exit 1; \
		done; \
	done
	$(PYTHON) $(c_dir)/leaf_hold.py $(c_reports)/leaf_hold.txt --loss-ps $(c_leaf_hold_loss_ps)
	$(c_round_env) SIGNOFF_MODE=func $(c_round_flow) run RUN_SCRIPT=$(CURDIR)/$(c_dir)/route.tcl RUN_LOG_NAME_STEM=5_eco_route
	$(c_round_flow) do-finish
	$(c_round_flow) do-gds
	REPORT_STAGE=6_final $(c_round_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage

.PHONY: eco-c
eco-c: $(c_results)/6_final.odb
	mkdir -p $(c_top)
	cp $(c_results)/6_final.def $(c_top)/final.def
	cp $(c_results)/6_final.gds $(c_top)/final.gds
	cp $(c_results)/6_final.v $(c_top)/final.v
	cp $(c_results)/scan_chains.tsv $(c_top)/scan_chains.tsv

# the project's own checks on the C-stepping, each into folders of its own
c_levels := top_level=build/signoff/$(top)_c partition_level=build/signoff/$(partition)_b top_sdc=$(top_eco_sdc)
c_four_state_files := $(c_work)/four_state_top.f

.PHONY: equiv-c four-state-c scan-test-c flat-timing-c clock-report-c vt-share-c checks-routed-c
.PHONY: eco-disturbance-c hold-causes-c arc-gap-c power-classes-c own-checks-c signoff-c handoff-c

equiv-c: $(c_results)/6_final.odb $(c_netlist)
	$(call prove_functional,$(top),$(c_netlist),$(c_results)/6_final.odb,$(c_round_flow),clk axi_clk)

# the top's four-state run on the patched RTL, which also reads STATUS after reset
$(c_four_state_files): $(four_state_top_files) $(c_sources)/.rtl $(c_sources)/.four_state
	mkdir -p $(@D)
	while read -r file; do \
		if [ -f $(c_sources)/$$file ]; then echo $(c_sources)/$$file; else echo $$file; fi; \
	done <$(four_state_top_files) >$@

four-state-c: $(c_four_state_files)
	$(four_state_sim) -f $(c_four_state_files) --top top_tb

# every chain of the routed C-stepping top, with the B-stepping partition in each copy; the
# grown chain is checked against the round's own report, and is three flip-flops longer than
# the top's other clk chains
scan-test-c: $(c_results)/6_final.odb $(partition_eco_last)/6_final.odb
	SCAN_CHAIN_SPREAD=4 $(scan_shift) $(scan_work)/$(top)_c $(top)_scan_tb \
		$(c_results)/6_final.odb $(c_results)/scan_chains.tsv \
		$(partition_eco_last)/6_final.odb $(partition_reports)/scan_chains.tsv

flat-timing-c:
	$(MAKE) --no-print-directory flat-timing $(c_levels) flat_timing_dir=build/timing/flat_c

clock-report-c:
	$(MAKE) --no-print-directory clock-report $(c_levels) clock_report_dir=build/timing/clocks_c

vt-share-c:
	$(MAKE) --no-print-directory vt-share slvt_limit=35 vt_databases=$(c_results)/6_final.odb

checks-routed-c:
	$(MAKE) --no-print-directory top-check-routed top_check_database=$(c_results)/6_final.odb \
		top_check_logs=$(check_work)/$(top)_c

eco-disturbance-c:
	$(PYTHON) eco/disturbance.py $(top_b)/final.def $(c_top)/final.def --name $(top)_c --limit-pct 1

hold-causes-c:
	$(MAKE) --no-print-directory hold-causes-top hold_causes_dir=build/timing/hold_causes_c \
		hold_causes_top_dir=build/signoff/$(top)_c hold_causes_top_sdc=$(top_eco_sdc) \
		hold_causes_views=$(partition_b_views)

arc-gap-c: arc_gap_work := $(CURDIR)/build/timing/arc_gap/c

arc-gap-c:
	$(call arc_gap_level,$(top),$(c_round_flow),$(c_results))

power-classes-c:
	$(MAKE) --no-print-directory power-classes power_folders=build/signoff/$(top)_c \
		power_classes_file=build/power_classes_c.txt

own-checks-c:
	status=0; \
	for check in equiv-c four-state-c scan-test-c flat-timing-c clock-report-c vt-share-c checks-routed-c \
			eco-disturbance-c hold-causes-c arc-gap-c power-classes-c; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# the C-stepping top to GDS, the sign-off command on it and the project's own checks
signoff-c: eco-c $(c_design)
	status=0; \
	signoff run signoff/$(top)_c.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-c || status=1; \
	exit $$status

# the C-stepping top's views, with the B-stepping partition's in build/handoff/b
handoff-c: $(c_results)/6_final.odb
	$(call top_views,$(c_round_flow),$(top_work)/views_c,$(c_results)/6_final.odb)
	$(call handoff_level,$(c_round_flow),$(handoff_dir)/c/$(top),$(c_results)/6_final.odb,$(c_top),$(top_work)/views_c,build/signoff/$(top)_c,$(top))

# the C-stepping top with the cells that its round added or changed drawn large
.PHONY: pictures-c
pictures-c:
	mkdir -p build/pictures_c
	$(PYTHON) eco/changed_cells.py $(top_b)/final.def $(c_top)/final.def build/pictures_c/$(top)_c_changed.txt
	/usr/bin/python3 eco/changed_picture.py $(c_top)/final.def build/pictures_c/$(top)_c_changed.txt \
		runs/pictures/$(top)_c_changed.png --lef $(platform_dir)/lef/fakeram_256x64.lef \
		$(partition_b_views)/$(partition).lef --width 560 --title "$(top) C-stepping: the search number's cells"
