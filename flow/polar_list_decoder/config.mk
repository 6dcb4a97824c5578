project_dir := $(abspath $(dir $(DESIGN_CONFIG))/../..)
partition_dir := $(project_dir)/flow/polar_list_decoder

export PLATFORM = asap7
export DESIGN_NAME = polar_list_decoder
export DESIGN_NICKNAME = polar_list_decoder

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(project_dir)/rtl/decoder/*.sv)) \
                        $(project_dir)/rtl/common/clock_gate.sv \
                        $(project_dir)/rtl/common/regfile_64x64.sv \
                        $(project_dir)/rtl/common/regfile_128x64.sv
export SDC_FILE = $(project_dir)/constraints/polar_list_decoder.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
regfile_names = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(regfile_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(regfile_names),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# 1600 sites by 471 rows, with 1.08 um from die to core on every side; sized from the routed
# partition (5,712 um2 of cells, taps and regfiles) for 52% utilization
export DIE_AREA = 0 0 88.56 129.33
export CORE_AREA = 1.08 1.08 87.48 128.25
# two copies side by side with a 5.4 um channel in the 186.84 um that the top's 378 um L leaves
# beside the notch
export PARTITION_MAX_WIDTH = 90.72
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(partition_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(project_dir)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(partition_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(partition_dir)/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(project_dir)/flow/common/scan_stitch.tcl

# clock tree
# port registers must sit within 30 ps of the mean arrival, so that is the bound on all skew
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
include $(project_dir)/tools/router.mk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(partition_dir)/pre_cts.tcl
export POST_CTS_TCL = $(partition_dir)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(project_dir)/flow/common/global_route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(project_dir)/flow/common/route_repair.tcl
# Hold is repaired once the routes are extracted, so routing takes nothing off the aim. Sign-off
# read 1.1 to 1.3 ps less than the repair's session in the runs of release 1.2, and flat timing
# read the copies within 0.1 ps of the partition's own run. The margin stays at 5 ps, which
# keeps 3.8 ps at sign-off.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
