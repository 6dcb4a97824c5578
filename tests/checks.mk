# floorplan and scan targets of both levels, on the placed and on the routed databases, with
# their logs in build/checks rather than in the flow's own folders
check_work := $(CURDIR)/build/checks
partition_check_results ?= $(partition_results)
partition_check_logs ?= $(check_work)/$(partition)
top_check_def ?= $(top_results)/3_place.def
top_check_database ?= $(top_results)/6_final.odb
top_check_logs ?= $(check_work)/$(top)

check_folders = LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1)/objects

# calls back into the makefile that includes this one
check_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-placed check-routed top-check-def top-check-routed checks-routed

check-placed:
	CHECK_STAGE=3_place $(partition_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_partition_targets.tcl \
		RUN_LOG_NAME_STEM=placed RESULTS_DIR=$(abspath $(partition_check_results)) \
		$(call check_folders,$(partition_check_logs))

check-routed:
	CHECK_STAGE=6_final $(partition_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_partition_targets.tcl \
		RUN_LOG_NAME_STEM=routed RESULTS_DIR=$(abspath $(partition_check_results)) \
		$(call check_folders,$(partition_check_logs))

top-check-def:
	CHECK_DEF=$(abspath $(top_check_def)) $(top_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_top_floorplan.tcl \
		RUN_LOG_NAME_STEM=$(basename $(notdir $(top_check_def))) RESULTS_DIR=$(top_check_logs) \
		$(call check_folders,$(top_check_logs))

top-check-routed:
	CHECK_DATABASE=$(abspath $(top_check_database)) $(top_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_top_floorplan.tcl \
		RUN_LOG_NAME_STEM=routed RESULTS_DIR=$(top_check_logs) \
		$(call check_folders,$(top_check_logs))

checks-routed:
	status=0; \
	$(check_make) check-routed || status=1; \
	$(check_make) top-check-routed || status=1; \
	exit $$status

# scan shift through the routed partition alone
.PHONY: partition-scan-test-routed
partition_scan_database ?= $(partition_results)/6_final.odb
partition_scan_work ?= $(scan_work)/$(partition)_routed

partition-scan-test-routed: $(partition_scan_database)
	$(scan_shift) $(partition_scan_work) $(partition)_scan_tb \
		$(partition_scan_database) $(partition_reports)/scan_chains.tsv

# damage a database in place for a planted fault
.PHONY: fault-database
fault_script ?=
fault_database ?=

fault-database:
	test -f "$(fault_script)" && test -f "$(fault_database)"
	FAULT_DATABASE=$(fault_database) $(timing_shell) $(fault_script)

# each own check on a damaged copy of its input in build/faults, which passes only when every
# check fails with its own message
fault_work := $(CURDIR)/build/faults
fault_top_level ?= $(top_level)
fault_partition_level ?= $(partition_level)
expect_failure := tests/faults/expect_failure.sh
own_check_faults := flat-timing four-state scan-shift vt-share clock-report clock-crossing check-placed check-width check-routed \
	check-routed-utilization top-check top-check-routed top-check-routed-utilization eco-disturbance \
	hold-causes arc-gap power-classes

.PHONY: own-check-faults $(addprefix fault-,$(own_check_faults))

own-check-faults:
	status=0; \
	for check in $(own_check_faults); do \
		$(check_make) fault-$$check || status=1; \
	done; \
	exit $$status

fault-flat-timing:
	rm -rf $(fault_work)/flat_timing
	mkdir -p $(fault_work)/flat_timing/constraints
	cp $(top_sdc) $(fault_work)/flat_timing/constraints/$(top).sdc
	patch -s -p1 -d $(fault_work)/flat_timing <tests/faults/unconstrained_dci.patch
	$(expect_failure) $(fault_work)/flat_timing.log 'unconstrained endpoints' \
		$(check_make) flat-timing timing_corners=slow \
		top_sdc=$(fault_work)/flat_timing/constraints/$(top).sdc flat_timing_dir=$(fault_work)/flat_timing/reports \
		top_level=$(fault_top_level) partition_level=$(fault_partition_level)

fault-four-state:
	rm -rf $(fault_work)/four_state
	mkdir -p $(fault_work)/four_state/rtl/decoder
	cp rtl/decoder/$(partition).sv $(fault_work)/four_state/rtl/decoder/
	patch -s -p1 -d $(fault_work)/four_state <tests/faults/ungated_result_reset.patch
	sed -e 's|^|$(CURDIR)/|' -e 's|^$(CURDIR)/rtl/decoder/$(partition).sv$$|$(fault_work)/four_state/rtl/decoder/$(partition).sv|' \
		$(four_state_partition_files) >$(fault_work)/four_state/partition.f
	grep -q '^$(fault_work)/four_state/rtl/decoder/$(partition).sv$$' $(fault_work)/four_state/partition.f
	$(expect_failure) $(fault_work)/four_state.log 'unknown control output' \
		$(check_make) four-state four_state_partition_files=$(fault_work)/four_state/partition.f

fault-scan-shift:
	rm -rf $(fault_work)/scan_shift
	mkdir -p $(fault_work)/scan_shift
	cp $(partition_results)/6_final.odb $(fault_work)/scan_shift/
	$(check_make) fault-database fault_script=tests/faults/skip_scan_flop.tcl \
		fault_database=$(fault_work)/scan_shift/6_final.odb
	$(expect_failure) $(fault_work)/scan_shift.log 'shifts like 1256 flops' \
		$(check_make) partition-scan-test-routed \
		partition_scan_database=$(fault_work)/scan_shift/6_final.odb partition_scan_work=$(fault_work)/scan_shift/work

fault-vt-share:
	rm -rf $(fault_work)/vt_share
	mkdir -p $(fault_work)/vt_share
	cp $(partition_results)/6_final.odb $(fault_work)/vt_share/
	$(check_make) fault-database fault_script=tests/faults/slvt_swap.tcl \
		fault_database=$(fault_work)/vt_share/6_final.odb
	$(expect_failure) $(fault_work)/vt_share.log 'FAIL SLVT share' \
		$(check_make) vt-share vt_databases=$(fault_work)/vt_share/6_final.odb

fault-clock-report:
	rm -rf $(fault_work)/clock_report
	mkdir -p $(fault_work)/clock_report
	cp $(partition_results)/6_final.odb $(fault_work)/clock_report/
	$(check_make) fault-database fault_script=tests/faults/late_clock_branch.tcl \
		fault_database=$(fault_work)/clock_report/6_final.odb
	$(expect_failure) $(fault_work)/clock_report.log 'skew of the registers of $(partition)' \
		$(check_make) clock-report timing_corners=slow \
		clock_database=$(fault_work)/clock_report/6_final.odb clock_sdc=constraints/$(partition).sdc \
		clock_spef=$(partition_results)/6_final.spef clock_report_dir=$(fault_work)/clock_report/reports

fault-clock-crossing:
	rm -rf $(fault_work)/clock_crossing
	mkdir -p $(fault_work)/clock_crossing/layout
	cp $(fault_top_level)/layout/final.v $(fault_work)/clock_crossing/layout/
	ln -s $(abspath $(fault_top_level)/parasitics) $(fault_work)/clock_crossing/parasitics
	tests/faults/slow_axi_root.sh $(fault_work)/clock_crossing/layout/final.v
	$(expect_failure) $(fault_work)/clock_crossing.log 'clk to axi_clk at slow: launch and capture registers differ' \
		$(check_make) clock-report timing_corners=slow top_level=$(fault_work)/clock_crossing \
		partition_level=$(fault_partition_level) clock_report_dir=$(fault_work)/clock_crossing/reports

fault-check-placed:
	rm -rf $(fault_work)/check_placed
	mkdir -p $(fault_work)/check_placed
	cp $(partition_results)/3_place.odb $(partition_results)/3_place.sdc $(fault_work)/check_placed/
	$(check_make) fault-database fault_script=tests/faults/turn_path_memory.tcl \
		fault_database=$(fault_work)/check_placed/3_place.odb
	$(expect_failure) $(fault_work)/check_placed.log 'does not face the centre' \
		$(check_make) check-placed partition_check_results=$(fault_work)/check_placed \
		partition_check_logs=$(fault_work)/check_placed/logs

fault-check-width:
	rm -rf $(fault_work)/check_width
	mkdir -p $(fault_work)/check_width
	cp $(partition_results)/3_place.odb $(partition_results)/3_place.sdc $(fault_work)/check_width/
	$(check_make) fault-database fault_script=tests/faults/wide_partition.tcl \
		fault_database=$(fault_work)/check_width/3_place.odb
	$(expect_failure) $(fault_work)/check_width.log "wider than the" \
		$(check_make) check-placed partition_check_results=$(fault_work)/check_width \
		partition_check_logs=$(fault_work)/check_width/logs

fault-check-routed:
	rm -rf $(fault_work)/check_routed
	mkdir -p $(fault_work)/check_routed
	cp $(partition_results)/6_final.odb $(partition_results)/6_final.sdc $(fault_work)/check_routed/
	$(check_make) fault-database fault_script=tests/faults/high_wire.tcl \
		fault_database=$(fault_work)/check_routed/6_final.odb
	$(expect_failure) $(fault_work)/check_routed.log 'is routed on M7' \
		$(check_make) check-routed partition_check_results=$(fault_work)/check_routed \
		partition_check_logs=$(fault_work)/check_routed/logs

fault-check-routed-utilization:
	rm -rf $(fault_work)/check_routed_utilization
	mkdir -p $(fault_work)/check_routed_utilization
	cp $(partition_results)/6_final.odb $(partition_results)/6_final.sdc $(fault_work)/check_routed_utilization/
	FAULT_AREA=120 $(check_make) fault-database fault_script=tests/faults/extra_cells.tcl \
		fault_database=$(fault_work)/check_routed_utilization/6_final.odb
	$(expect_failure) $(fault_work)/check_routed_utilization.log 'is not 52.0% within 0.5 points' \
		$(check_make) check-routed partition_check_results=$(fault_work)/check_routed_utilization \
		partition_check_logs=$(fault_work)/check_routed_utilization/logs

fault-top-check:
	rm -rf $(fault_work)/top_check
	mkdir -p $(fault_work)/top_check
	cp $(top_check_def) $(fault_work)/top_check/3_place.def
	tests/faults/turn_decoder.sh $(fault_work)/top_check/3_place.def
	$(expect_failure) $(fault_work)/top_check.log 'u_decoder3 is in R0, not MX' \
		$(check_make) top-check-def top_check_def=$(fault_work)/top_check/3_place.def \
		top_check_logs=$(fault_work)/top_check/logs

fault-top-check-routed:
	rm -rf $(fault_work)/top_check_routed
	mkdir -p $(fault_work)/top_check_routed
	cp $(top_check_database) $(fault_work)/top_check_routed/6_final.odb
	$(check_make) fault-database fault_script=tests/faults/wire_over_decoder.tcl \
		fault_database=$(fault_work)/top_check_routed/6_final.odb
	$(expect_failure) $(fault_work)/top_check_routed.log 'crosses u_decoder0 on M5' \
		$(check_make) top-check-routed top_check_database=$(fault_work)/top_check_routed/6_final.odb \
		top_check_logs=$(fault_work)/top_check_routed/logs

fault-top-check-routed-utilization:
	rm -rf $(fault_work)/top_check_routed_utilization
	mkdir -p $(fault_work)/top_check_routed_utilization
	cp $(top_check_database) $(fault_work)/top_check_routed_utilization/6_final.odb
	FAULT_AREA=1100 $(check_make) fault-database fault_script=tests/faults/extra_cells.tcl \
		fault_database=$(fault_work)/top_check_routed_utilization/6_final.odb
	$(expect_failure) $(fault_work)/top_check_routed_utilization.log 'not 52.0% within 0.5 points' \
		$(check_make) top-check-routed top_check_database=$(fault_work)/top_check_routed_utilization/6_final.odb \
		top_check_logs=$(fault_work)/top_check_routed_utilization/logs

fault-eco-disturbance:
	rm -rf $(fault_work)/eco_disturbance
	mkdir -p $(fault_work)/eco_disturbance
	cp $(partition_b)/final.def $(fault_work)/eco_disturbance/final.def
	$(PYTHON) tests/faults/move_cells.py $(fault_work)/eco_disturbance/final.def
	$(expect_failure) $(fault_work)/eco_disturbance.log 'OVER 6%' \
		$(PYTHON) eco/disturbance.py $(partition_final)/final.def $(fault_work)/eco_disturbance/final.def \
		--name $(partition)

# a partition's report without one of the figures that the classes are read from
fault-power-classes:
	rm -rf $(fault_work)/power_classes
	mkdir -p $(fault_work)/power_classes/$(partition)
	ln -s $(abspath $(fault_partition_level)/power) $(fault_work)/power_classes/$(partition)/power
	$(PYTHON) -c 'import json, sys; report = json.load(sys.stdin); del report["figures"]["clock_power_mw"]; json.dump(report, sys.stdout)' \
		<$(fault_partition_level)/report.json >$(fault_work)/power_classes/$(partition)/report.json
	$(expect_failure) $(fault_work)/power_classes.log 'no figure clock_power_mw' \
		$(check_make) power-classes power_folders=$(fault_work)/power_classes/$(partition) \
		power_classes_file=$(fault_work)/power_classes/classes.txt
