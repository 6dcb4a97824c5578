project_dir := $(abspath $(dir $(DESIGN_CONFIG))/../..)
top_dir := $(project_dir)/flow/pdcch_blind_decoder

export PLATFORM = asap7
export DESIGN_NAME = pdcch_blind_decoder
export DESIGN_NICKNAME = pdcch_blind_decoder

# sources and constraints
# the decoder is a hardened partition here, read through its views
export VERILOG_FILES ?= $(sort $(wildcard $(project_dir)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(project_dir)/rtl/extractor/*.sv)) \
                        $(project_dir)/rtl/common/clock_gate.sv \
                        $(project_dir)/rtl/common/sram_256x64.sv
export SDC_FILE ?= $(project_dir)/constraints/pdcch_blind_decoder.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export PARTITION_NAME ?= polar_list_decoder
export PARTITION_VIEWS ?= $(project_dir)/build/$(PARTITION_NAME)/views
bank_lef = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
bank_lib = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(bank_lef) $(PARTITION_VIEWS)/$(PARTITION_NAME).lef
export ADDITIONAL_LIBS = $(bank_lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(bank_lib) $(PARTITION_VIEWS)/$(PARTITION_NAME)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(bank_lib) $(PARTITION_VIEWS)/$(PARTITION_NAME)_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# a 378 um square, less the northeast quarter
export DIE_AREA = 0 0 378.0 378.0
export CORE_AREA = 1.08 1.08 376.92 376.92
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(top_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(top_dir)/floorplan.tcl
export SCAN_SWAP_TCL = $(project_dir)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(top_dir)/rows.tcl
export PDN_TCL = $(top_dir)/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(project_dir)/flow/common/scan_stitch.tcl

# clock tree
# port registers must sit within 5% of the period of the mean arrival, and the bound on all
# skew is the partition's 30 ps
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
include $(project_dir)/tools/router.mk
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE ?= $(SDC_FILE)
export PRE_CTS_TCL = $(top_dir)/pre_cts.tcl
export POST_CTS_TCL = $(top_dir)/post_cts.tcl
# No repair at global routing: setup is met by over 50 ps without it, and the design rules and hold
# are repaired on the extracted routes. One of its pin swaps made sign-off's simulator drop a
# shared term from its run-time code, although the netlist was correct (run record "Gate-level
# simulation of the top after the repair at global routing").
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(project_dir)/flow/common/route_repair.tcl
# Hold is repaired once the routes are extracted, so routing takes nothing off the aim. In the
# runs of release 1.2 sign-off read 3.1 to 5.8 ps less than the repair's session, most of it on
# the crossings, whose capture clock runs on the clk trunks that sign-off extracts without
# their wider spacing. Flat timing read the top's own ends no worse than sign-off. 8 ps keeps at
# least 2.2 ps at sign-off.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# GDS, with the partition copies merged in
export PARTITION_GDS ?= $(project_dir)/build/$(PARTITION_NAME)/final/final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
