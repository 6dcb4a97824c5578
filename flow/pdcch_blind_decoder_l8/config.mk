include $(dir $(lastword $(MAKEFILE_LIST)))../pdcch_blind_decoder/config.mk

export DESIGN_NAME = pdcch_blind_decoder_l8
export DESIGN_NICKNAME = pdcch_blind_decoder_l8
export PARTITION_NAME = polar_list_decoder_l8

# floorplan
# a 459 um square, less the northeast quarter, for 52% utilization over the L with four
# partitions of 108.0 x 169.02 um
export DIE_AREA = 0 0 459.0 459.0
export CORE_AREA = 1.08 1.08 457.92 457.92
