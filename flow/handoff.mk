# views for chip integration, for each level and revision: GDS, LEF, Liberty for each corner,
# the final netlist, SPEF for each corner from the sign-off run, and SDC for each mode
handoff_dir := $(CURDIR)/build/handoff
handoff_modes := func scan_shift
spef_corners := SS TT FF

.PHONY: handoff handoff-base handoff-b

# $(1) flow command with its variables, $(2) folder, $(3) final database, $(4) final folder,
# $(5) views folder, $(6) sign-off folder, $(7) design name
define handoff_level
	rm -rf $(2)
	mkdir -p $(2)
	cp $(4)/final.gds $(2)/$(7).gds
	cp $(4)/final.v $(2)/$(7).v
	cp $(5)/$(7).lef $(2)/$(7).lef
	for corner in $(view_corners); do cp $(5)/$(7)_$$corner.lib $(2)/ || exit 1; done
	for corner in $(spef_corners); do cp $(6)/parasitics/$$corner.spef $(2)/$(7)_$$corner.spef || exit 1; done
	for mode in $(handoff_modes); do \
		SIGNOFF_MODE=$$mode HANDOFF_DATABASE=$(3) HANDOFF_SDC=$(2)/$(7)_$$mode.sdc \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_$$mode || exit 1; \
	done
endef

# the top's own abstract and timing views, one session a corner, with the partitions by theirs
# $(1) flow command with its variables, $(2) views folder, $(3) final database
define top_views
	for corner in $(view_corners); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(2) VIEW_DATABASE=$(3) \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
endef

handoff-base:
	$(call top_views,$(top_flow),$(top_work)/views,$(top_results)/6_final.odb)
	$(call handoff_level,$(partition_flow),$(handoff_dir)/base/$(partition),$(partition_results)/6_final.odb,$(partition_final),$(partition_views),build/signoff/$(partition),$(partition))
	$(call handoff_level,$(top_flow),$(handoff_dir)/base/$(top),$(top_results)/6_final.odb,$(top_final),$(top_work)/views,build/signoff/$(top),$(top))

handoff-b:
	$(call top_views,$(top_flow) FLOW_VARIANT=eco$(top_eco_rounds) SDC_FILE=$(top_eco_sdc) $(top_eco_flow_variables),$(top_work)/views_b,$(top_eco_last)/6_final.odb)
	$(call handoff_level,$(partition_flow) FLOW_VARIANT=eco$(partition_eco_rounds) SDC_FILE=$(partition_eco_sdc),$(handoff_dir)/b/$(partition),$(partition_eco_last)/6_final.odb,$(partition_b),$(partition_b_views),build/signoff/$(partition)_b,$(partition))
	$(call handoff_level,$(top_flow) FLOW_VARIANT=eco$(top_eco_rounds) SDC_FILE=$(top_eco_sdc) $(top_eco_flow_variables),$(handoff_dir)/b/$(top),$(top_eco_last)/6_final.odb,$(top_b),$(top_work)/views_b,build/signoff/$(top)_b,$(top))

handoff: handoff-base handoff-b handoff-c
