# top level, with the four decoder copies as hardened macros
top := pdcch_blind_decoder
top_work := $(CURDIR)/build/$(top)
top_results := $(top_work)/results/asap7/$(top)/base
top_logs := $(top_work)/logs/asap7/$(top)/base
top_reports := $(top_work)/reports/asap7/$(top)/base
top_netlist := $(top_results)/1_2_yosys.v
top_synthesized := $(top_results)/1_synth.odb
top_sources ?= $(wildcard rtl/top/*.sv rtl/extractor/*.sv) rtl/common/clock_gate.sv rtl/common/sram_256x64.sv
top_sdc ?= constraints/$(top).sdc

top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(top)/config.mk \
	WORK_HOME=$(top_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(flow_dont_use)' \
	VERILOG_FILES='$(abspath $(top_sources))' \
	SDC_FILE=$(abspath $(top_sdc)) \
	PARTITION_VIEWS=$(partition_views) \
	PARTITION_GDS=$(partition_final)/final.gds \
	FILL_CELLS='$(partition_fill)' \
	$(flow_programs) \
	-o $(top_netlist) -o $(top_results)/1_2_yosys.sdc

.PHONY: top-views top-synth top-floorplan top-place top-check-placed top-check top-picture top-feeds clean-top
.PHONY: top-cts top-route top-final top-routed-picture

# partition views, which the partition's own stages make from its routed database
top-views: $(partition_views)/$(partition).lef $(partition_libs)

# synthesis against the slow views; the database is made again whenever synthesis runs
top-synth: $(top_synthesized)

$(top_synthesized): $(top_sources) $(top_sdc) $(partition_views)/$(partition).lef $(partition_libs) tools/synth.tcl flow/$(top)/config.mk
	mkdir -p $(top_results) $(top_logs) $(top_reports)
	$(top_flow) $(synthesize) 2>&1 | tee $(top_logs)/1_2_yosys.log
	cp $(top_sdc) $(top_results)/1_2_yosys.sdc
	$(top_flow) do-1_synth
	mkdir -p $(top_work)/synth
	cp $(top_netlist) $(top_work)/synth/netlist.v

top-floorplan: top-synth
	$(top_flow) floorplan

top-place: top-floorplan
	$(top_flow) place
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed
	mkdir -p $(top_work)/place
	cp $(top_results)/3_place.def $(top_work)/place/placed.def

# the partitions' scan outputs have no timing arc until the chains are stitched, so this check
# fails at the top on scan_out[15:0] until then
top-check-placed: $(top_results)/3_place.odb
	CONSTRAINTS_FILE=$(abspath $(top_sdc)) \
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed

$(top_results)/3_place.odb:
	$(MAKE) --no-print-directory top-place

top-check: $(top_results)/3_place.odb
	CHECK_DEF=$(top_results)/3_place.def \
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/tests/check_top_floorplan.tcl RUN_LOG_NAME_STEM=3_check_top_floorplan

top-picture: $(top_results)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(top_results)/3_place.def \
	PICTURE=$(top_work)/$(top)_placed.png \
	$(top_flow) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/pdcch_blind_decoder/image.tcl RUN_LOG_NAME_STEM=3_picture

# feed points for the static IR-drop check, where the parent's M8 straps cross the M7 straps
top-feeds: $(top_results)/3_place.odb
	DEF_FILE=$(top_results)/3_place.def FEED_POINTS=$(top_work)/place/power_sources.toml \
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/pdcch_blind_decoder/feed_points.tcl RUN_LOG_NAME_STEM=3_feed_points

# the later stages start from the placed database as it stands, without placing again
top_final := $(top_work)/final

top-cts: $(top_results)/3_place.odb
	$(top_flow) cts
	REPORT_STAGE=4_cts $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=4_report

top-route: top-cts
	$(top_flow) route
	$(top_flow) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=5_4_hold

# the partition copies' GDS is merged into the top's, and sign-off reads the final DEF
top-final: top-route $(partition_final)/final.gds
	$(top_flow) finish
	REPORT_STAGE=6_final $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage
	mkdir -p $(top_final)
	cp $(top_results)/6_final.def $(top_final)/final.def
	cp $(top_results)/6_final.gds $(top_final)/final.gds
	cp $(top_results)/6_final.v $(top_final)/final.v
	cp $(top_results)/6_final_report.spef $(top_final)/final.spef

$(top_results)/6_final.odb:
	$(MAKE) --no-print-directory top-final

top-routed-picture: $(top_results)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(top_final)/final.def \
	PICTURE=$(top_work)/$(top)_routed.png PICTURE_HIDDEN_LAYERS='M1 M2 V1 V2 V3 V4 V5 V6' PICTURE_SIGNALS=1 \
	$(top_flow) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=6_picture

clean-top:
	rm -rf $(top_work)
