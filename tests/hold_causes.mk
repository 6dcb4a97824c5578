# hold buffers of both routed levels by clock pair and cause, from the sign-off netlists and FF
# parasitics in func mode, with the partition read through its fast view at the top
hold_causes_dir ?= build/timing/hold_causes
hold_causes_top_dir ?= build/signoff/$(top)
hold_causes_partition_dir ?= build/signoff/$(partition)
hold_causes_top_sdc ?= $(top_sdc)
hold_causes_partition_sdc ?= $(partition_sdc)
hold_causes_views ?= $(partition_views)
hold_causes = PLATFORM_DIR=$(platform_dir) HOLD_VIEWS=$(hold_causes_views) HOLD_REPORT=$(hold_causes_dir)/$(1).txt \
	HOLD_LEVEL=$(1) HOLD_LEVEL_DIR=$(2) HOLD_SDC=$(3) HOLD_PARTITIONS='$(4)' \
	$(timing_shell) tests/timing/hold_causes.tcl >$(hold_causes_dir)/$(1).log 2>&1 \
	|| { tail -n 3 $(hold_causes_dir)/$(1).log; exit 1; }

.PHONY: hold-causes hold-causes-top hold-causes-partition fault-hold-causes

hold-causes: hold-causes-top hold-causes-partition

hold-causes-top:
	mkdir -p $(hold_causes_dir)
	$(call hold_causes,$(top),$(hold_causes_top_dir),$(hold_causes_top_sdc),$(partition))

hold-causes-partition:
	mkdir -p $(hold_causes_dir)
	$(call hold_causes,$(partition),$(hold_causes_partition_dir),$(hold_causes_partition_sdc),)

# the top's netlist with its first hold buffer renamed, which the parasitics then no longer name
hold_causes_fault ?= $(CURDIR)/build/faults/hold_causes

fault-hold-causes:
	rm -rf $(hold_causes_fault)
	mkdir -p $(hold_causes_fault)/layout
	buffer=$$(sed -n 's/^ *[A-Za-z0-9_]* \(hold[0-9]*\) (.*/\1/p' $(hold_causes_top_dir)/layout/final.v | head -n 1); \
	test -n "$$buffer" || { echo "no hold buffer in $(hold_causes_top_dir)/layout/final.v"; exit 1; }; \
	sed -e "s/^\( *[A-Za-z0-9_]* \)$$buffer (/\1$${buffer}_moved (/" $(hold_causes_top_dir)/layout/final.v \
		>$(hold_causes_fault)/layout/final.v && \
	grep -q " $${buffer}_moved (" $(hold_causes_fault)/layout/final.v && \
	ln -s $(abspath $(hold_causes_top_dir)/parasitics) $(hold_causes_fault)/parasitics && \
	$(expect_failure) $(hold_causes_fault).log "hold buffer $${buffer}_moved: $${buffer}_moved/Y has no parasitics" \
		$(check_make) hold-causes-top hold_causes_top_dir=$(hold_causes_fault) hold_causes_dir=$(hold_causes_fault)/reports
