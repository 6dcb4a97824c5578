include $(dir $(lastword $(MAKEFILE_LIST)))../polar_list_decoder/config.mk

export DESIGN_NAME = polar_list_decoder_l8
export DESIGN_NICKNAME = polar_list_decoder_l8

# sources
export VERILOG_FILES := $(filter-out %/polar_list_decoder.sv,$(VERILOG_FILES)) \
                        $(project_dir)/rtl/l8/polar_list_decoder_l8.sv

# floorplan
# 1,940 sites by 630 rows, with 1.08 um from die to core on every side; sized from the routed
# trial (6,933 um2 of cells and taps, 2,154 um2 of regfiles) for 52% utilization. The width puts
# the pin edges of the east column and of the channel buffer 2.1 and 3.5 um past a pair of M5
# straps: at 2,000 sites a strap stood on both pin edges, and the router shorted a channel buffer
# pin to the supply via beside it.
# two copies side by side with a 5.4 um channel in the 227.34 um that the top's 459 um L leaves
# beside the notch
export PARTITION_MAX_WIDTH = 110.97
export DIE_AREA = 0 0 104.76 172.26
export CORE_AREA = 1.08 1.08 103.68 171.18
