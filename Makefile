FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
SHELL := /bin/bash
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

# the flow's list of barred cells, with DFFHQx4, which has no scan twin
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(partition)/config.mk \
	WORK_HOME=$(partition_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(flow_dont_use)' \
	$(flow_programs) \
	-o $(partition_netlist) -o $(partition_results)/1_2_yosys.sdc

.PHONY: ci synth floorplan place cts partition-picture pictures check-floorplan equiv-place clean-partition

ci:
	tests/ci_steps.sh

synth: $(partition_synthesized)

# the flow takes the netlist as given, so the database is made again here whenever synthesis runs
$(partition_synthesized): $(partition_sources) constraints/$(partition).sdc tools/synth.tcl flow/$(partition)/config.mk
	mkdir -p $(partition_results) $(partition_logs) $(partition_reports)
	$(partition_flow) $(synthesize) 2>&1 | tee $(partition_logs)/1_2_yosys.log
	cp constraints/$(partition).sdc $(partition_results)/1_2_yosys.sdc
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

cts: place
	$(partition_flow) cts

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

clean-partition:
	rm -rf $(partition_work)

-include flow/pdcch_blind_decoder/stages.mk

# small copies of the placed pictures for the records; PIL comes with the system's Python
pictures: partition-picture top-picture
	mkdir -p runs/pictures
	/usr/bin/python3 flow/common/small_picture.py $(partition_work)/$(partition)_placed.png runs/pictures/$(partition)_placed.png 360
	/usr/bin/python3 flow/common/small_picture.py $(top_work)/$(top)_placed.png runs/pictures/$(top)_placed.png 560
