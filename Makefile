FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
.SHELLFLAGS := -o pipefail -c

include tools/flow.mk
include tools/equivalence.mk

# partition
partition := polar_list_decoder
partition_work := $(CURDIR)/build/$(partition)
partition_results := $(partition_work)/results/asap7/$(partition)/base
partition_logs := $(partition_work)/logs/asap7/$(partition)/base
partition_reports := $(partition_work)/reports/asap7/$(partition)/base
partition_netlist := $(partition_results)/1_2_yosys.v
partition_synthesized := $(partition_results)/1_synth.odb
partition_sources := $(or $(VERILOG_FILES),$(wildcard rtl/decoder/*.sv rtl/common/*.sv))
partition_sdc ?= constraints/$(partition).sdc

# the flow's list of barred cells, with DFFHQx4, which has no scan twin
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# fillers of each threshold voltage and no decap, since fill goes in after detailed routing, where
# the decap cells' M1 shapes can break spacing to the wires; like the barred cells, the list must
# come from make's command line
partition_fill := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(partition)/config.mk \
	WORK_HOME=$(partition_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(flow_dont_use)' \
	FILL_CELLS='$(partition_fill)' \
	$(flow_programs) \
	-o $(partition_netlist) -o $(partition_results)/1_2_yosys.sdc

.PHONY: ci synth floorplan place cts route final gds views partition-picture partition-routed-picture pictures check-floorplan equiv-place clean-partition

ci:
	tests/ci_steps.sh

synth: $(partition_synthesized)

# the flow takes the netlist as given, so the database is made again here whenever synthesis runs
$(partition_synthesized): $(partition_sources) $(partition_sdc) tools/synth.tcl flow/$(partition)/config.mk
	mkdir -p $(partition_results) $(partition_logs) $(partition_reports)
	$(partition_flow) $(synthesize) 2>&1 | tee $(partition_logs)/1_2_yosys.log
	cp $(partition_sdc) $(partition_results)/1_2_yosys.sdc
	$(partition_flow) do-1_synth
	mkdir -p $(partition_work)/synth
	cp $(partition_netlist) $(partition_work)/synth/netlist.v

floorplan: synth
	$(partition_flow) floorplan

place: floorplan
	$(partition_flow) place
	$(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed
	$(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed
	mkdir -p $(partition_work)/place
	cp $(partition_results)/3_place.def $(partition_work)/place/placed.def

# the later stages start from the placed database as it stands, without placing again
partition_placed := $(partition_results)/3_place.odb
partition_final := $(partition_work)/final

$(partition_placed):
	$(MAKE) --no-print-directory place

cts: $(partition_placed)
	$(partition_flow) cts
	REPORT_STAGE=4_cts $(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_report

route: cts
	$(partition_flow) route
	$(partition_flow) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=5_4_hold

# sign-off reads the final DEF, which the router writes from its own database
final: route
	$(partition_flow) finish
	REPORT_STAGE=6_final $(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage
	mkdir -p $(partition_final)
	cp $(partition_results)/6_final.def $(partition_final)/final.def
	cp $(partition_results)/6_final.gds $(partition_final)/final.gds
	cp $(partition_results)/6_final.v $(partition_final)/final.v

gds: final

# abstract and timing views of the routed partition for the top, one session a corner
partition_views := $(partition_work)/views
view_corners := slow fast typical
partition_libs := $(foreach corner,$(view_corners),$(partition_views)/$(partition)_$(corner).lib)

views: $(partition_views)/$(partition).lef $(partition_libs)

$(partition_views)/$(partition).lef $(partition_libs) &: $(partition_results)/6_final.odb flow/common/views.tcl $(partition_sdc)
	for corner in $(view_corners); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(partition_views) VIEW_DATABASE=$(partition_results)/6_final.odb \
		$(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done

$(partition_results)/6_final.odb:
	$(MAKE) --no-print-directory final

# the survivor loop's two cycles and the select's reach to both memory columns
.PHONY: loop-report
loop-report: $(partition_placed)
	$(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_loop.tcl RUN_LOG_NAME_STEM=3_report_loop

check-floorplan: place
	$(partition_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_partition_targets.tcl RUN_LOG_NAME_STEM=3_check_targets

# the placed partition, scan flops included, against its RTL
equiv-place: place
	$(prove_placed)

partition-picture: place
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(partition_results)/3_place.def \
	PICTURE=$(partition_work)/$(partition)_placed.png \
	$(partition_flow) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_picture

partition-routed-picture: $(partition_results)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(partition_final)/final.def \
	PICTURE=$(partition_work)/$(partition)_routed.png PICTURE_HIDDEN_LAYERS='V1 V2 V3 V4 V5' PICTURE_SIGNALS=1 \
	$(partition_flow) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=6_picture

clean-partition:
	rm -rf $(partition_work)

-include flow/pdcch_blind_decoder/stages.mk
include eco/eco.mk
include flow/handoff.mk

# hold buffers of both routed levels by the class of the endpoints that they serve
.PHONY: hold-report
hold-report: $(partition_results)/6_final.odb $(top_results)/6_final.odb
	REPORT_STAGE=6_final $(partition_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_report
	REPORT_STAGE=6_final $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_report

# power of each configuration by class, read from its sign-off folder
power_folders ?= $(addprefix build/signoff/,$(partition) $(top) $(partition)_b $(top)_b)
power_classes_file ?= build/power_classes.txt

.PHONY: power-classes
power-classes:
	mkdir -p $(dir $(power_classes_file))
	$(PYTHON) tests/power_classes.py $(power_folders) | tee $(power_classes_file)

# small copies of the pictures for the records, with PIL from Debian's python3-pil
pictures: partition-picture partition-routed-picture top-picture top-routed-picture
	mkdir -p runs/pictures
	/usr/bin/python3 flow/common/small_picture.py $(partition_work)/$(partition)_placed.png runs/pictures/$(partition)_placed.png 360
	/usr/bin/python3 flow/common/small_picture.py $(partition_work)/$(partition)_routed.png runs/pictures/$(partition)_routed.png 360
	/usr/bin/python3 flow/common/small_picture.py $(top_work)/$(top)_placed.png runs/pictures/$(top)_placed.png 560
	/usr/bin/python3 flow/common/small_picture.py $(top_work)/$(top)_routed.png runs/pictures/$(top)_routed.png 560

include tools/four_state.mk
include tools/bench.mk
include tools/timing.mk

.PHONY: four-state slot-index-check flat-timing flat-timing-placed clock-report vt-share

# four-state simulation of both levels, with no control output unknown after reset
clock_gate_model := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
four_state_partition_files ?= tests/four_state/partition.f
four_state_top_files ?= tests/four_state/top.f

four-state:
	$(four_state_sim) -f $(four_state_partition_files) --top partition_tb
	$(four_state_sim) -f $(four_state_top_files) --top top_tb

# both testbenches with the slot index checker bound into every decoder, one run for each plusargs
# entry of the level's design description, or the single run that index_check_run gives
index_check_levels ?= $(partition) $(top)
index_check_run ?=
index_check_work := build/index_check
bench_files := import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"])
bench_runs := import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")

slot-index-check:
	status=0; \
	for level in $(index_check_levels); do \
		mkdir -p $(index_check_work)/$$level; \
		files=$$($(PYTHON) -c '$(bench_files)' designs/$$level.json) || exit 1; \
		runs=$$($(PYTHON) -c '$(bench_runs)' designs/$$level.json) || exit 1; \
		[ -z "$(index_check_run)" ] || runs="$(index_check_run)"; \
		while read -r run; do \
			log=$(index_check_work)/$$level/$$(echo "$${run#+}" | tr -c 'a-z0-9\n' _).log; \
			if $(bench_sim) $$files tb/slot_index_checker.sv --top $${level}_tb $$run >$$log 2>&1 \
				&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
				echo "PASS $$level $$run"; \
			else \
				echo "FAIL $$level $$run, log $$log"; \
				grep -m 3 "past the last of" $$log; \
				tail -n 2 $$log; \
				status=1; \
			fi; \
		done <<< "$$runs"; \
	done; \
	exit $$status

# flat timing across both levels, one session a corner, from the netlists and parasitics that
# sign-off writes for each level
platform_dir := $(FLOW_HOME)/platforms/asap7
timing_corners := slow fast
top_level ?= build/signoff/$(top)
partition_level ?= build/signoff/$(partition)
flat_clock_tree ?= 1
flat_timing_dir ?= build/timing/flat

flat-timing:
	mkdir -p $(flat_timing_dir)
	status=0; \
	for corner in $(timing_corners); do \
		PLATFORM_DIR=$(platform_dir) TIMING_CORNER=$$corner TIMING_MODES='func scan_shift' \
		TOP_NAME=$(top) PARTITION_NAME=$(partition) \
		TOP_LEVEL_DIR=$(top_level) PARTITION_LEVEL_DIR=$(partition_level) TOP_SDC=$(top_sdc) \
		CLOCK_TREE_BUILT=$(flat_clock_tree) REPORT_DIR=$(flat_timing_dir) \
		$(timing_shell) tests/timing/flat_timing.tcl 2>&1 | tee $(flat_timing_dir)/$$corner.log || status=1; \
	done; \
	exit $$status

# the same before routing, from both placed levels with parasitics estimated from placement and
# ideal clocks
placed_levels := build/timing/placed

flat-timing-placed:
	for level in $(partition) $(top); do \
		for corner in $(timing_corners); do \
			mkdir -p $(placed_levels)/$$level; \
			PLATFORM_DIR=$(platform_dir) TIMING_CORNER=$$corner LEVEL_DIR=$(placed_levels)/$$level \
			PLACED_DATABASE=build/$$level/results/asap7/$$level/base/3_place.odb \
			$(timing_shell) tests/timing/estimate_parasitics.tcl >$(placed_levels)/$$level/$$corner.log 2>&1 \
				|| { tail -n 5 $(placed_levels)/$$level/$$corner.log; exit 1; }; \
		done; \
	done
	$(MAKE) --no-print-directory flat-timing top_level=$(placed_levels)/$(top) \
		partition_level=$(placed_levels)/$(partition) flat_clock_tree=0 flat_timing_dir=build/timing/flat_placed

# clock arrivals across both levels, or in one level's database when clock_database and
# clock_sdc name it (clock_spef too, once it is routed)
clock_database ?=
clock_sdc ?=
clock_spef ?=
clock_report_dir ?= build/timing/clocks

clock-report:
	mkdir -p $(clock_report_dir)
	status=0; \
	for corner in $(timing_corners); do \
		PLATFORM_DIR=$(platform_dir) TIMING_CORNER=$$corner TOP_NAME=$(top) PARTITION_NAME=$(partition) \
		TOP_LEVEL_DIR=$(top_level) PARTITION_LEVEL_DIR=$(partition_level) TOP_SDC=$(top_sdc) \
		CLOCK_DATABASE=$(clock_database) CLOCK_SDC=$(clock_sdc) CLOCK_SPEF=$(clock_spef) \
		REPORT_DIR=$(clock_report_dir) \
		$(timing_shell) tests/timing/clock_report.tcl 2>&1 | tee $(clock_report_dir)/$$corner.log || status=1; \
	done; \
	exit $$status

# The base closure keeps the SLVT share at 25% to leave room for the B-stepping, whose ECO
# rounds may take it to 35%.
slvt_limit ?= 25
vt_databases ?= $(partition_results)/6_final.odb $(top_results)/6_final.odb

vt-share:
	status=0; \
	for database in $(vt_databases); do \
		VT_DATABASE=$$database SLVT_LIMIT_PCT=$(slvt_limit) $(timing_shell) tests/timing/vt_share.tcl || status=1; \
	done; \
	exit $$status

# scan shift through every chain of the placed partition, and of the placed top with the
# routed partition, whose views the top is built from, in each copy
scan_work := $(CURDIR)/build/scan
scan_shift = CELL_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/stdcell tools/scan_shift.sh

.PHONY: scan-test top-scan-test

scan-test: place
	$(scan_shift) $(scan_work)/$(partition) $(partition)_scan_tb \
		$(partition_results)/3_place.odb $(partition_reports)/scan_chains.tsv

top-scan-test: $(top_results)/3_place.odb $(partition_results)/6_final.odb
	$(scan_shift) $(scan_work)/$(top) $(top)_scan_tb \
		$(top_results)/3_place.odb $(top_reports)/scan_chains.tsv \
		$(partition_results)/6_final.odb $(partition_reports)/scan_chains.tsv

# every revision of every level from a clean checkout to GDS, the sign-off command on each,
# the project's own checks that it does not make, and the hand-off views; every step runs and
# any failure fails the target, and is the next piece of work
.PHONY: signoff release own-checks
own_checks := four-state scan-test-routed flat-timing clock-report vt-share checks-routed hold-causes arc-gap

own-checks:
	status=0; \
	for check in $(own_checks); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff: final views top-final
	status=0; \
	signoff run signoff/$(partition).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(top).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	$(MAKE) --no-print-directory signoff-c || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# the release bars on all five configurations, once make signoff has built them
release:
	status=0; \
	for config in $(partition) $(top) $(partition)_b $(top)_b $(top)_c; do \
		signoff run signoff/$$config.toml -j $(NUM_CORES) --release || status=1; \
	done; \
	exit $$status

# the same shift through the routed databases of both levels
.PHONY: scan-test-routed
scan-test-routed: $(top_results)/6_final.odb $(partition_results)/6_final.odb
	$(scan_shift) $(scan_work)/$(partition)_routed $(partition)_scan_tb \
		$(partition_results)/6_final.odb $(partition_reports)/scan_chains.tsv
	$(scan_shift) $(scan_work)/$(top)_routed $(top)_scan_tb \
		$(top_results)/6_final.odb $(top_reports)/scan_chains.tsv \
		$(partition_results)/6_final.odb $(partition_reports)/scan_chains.tsv

include tests/checks.mk
include tests/hold_causes.mk
include tests/arc_gap.mk
include model/studies.mk
include l8.mk
include c.mk
