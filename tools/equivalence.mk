# a passing proof takes seconds, but one changed gate of the placed partition showed only in a
# trace of 102 cycles, found after 100 s on three threads; past the budget the checker gives no
# answer, which fails like a difference but names no point
equivalence_wall_s ?= 300

equivalence_work ?= $(CURDIR)/build/equiv_place/$(partition)

# the reference is read with the libraries that synthesis used
prove_placed = TOP=$(partition) THREADS=$(NUM_CORES) WALL_S=$(equivalence_wall_s) \
	LIBS="$$($(partition_flow) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	tools/equiv_place.sh $(equivalence_work) $(partition_results)/3_place.odb \
		$(partition_results)/1_2_stages $(abspath $(partition_sources))

# ECO rounds
# each level's routed database against its frozen one, or against a netlist; the candidate has
# no default, so that a round names the database that it proves
partition_eco_reference ?= $(partition_results)/6_final.odb
partition_eco_candidate ?=
top_eco_reference ?= $(top_results)/6_final.odb
top_eco_candidate ?=
equivalence_eco_work ?= $(CURDIR)/build/equiv_eco

# arguments: level, reference, candidate, the level's flow call, clocks
prove_eco = TOP=$(1) THREADS=$(NUM_CORES) WALL_S=$(equivalence_wall_s) CLOCKS='$(5)' \
	LIBS="$$($(4) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	tools/equiv_eco.sh $(equivalence_eco_work)/$(1) $(2) $(3)

.PHONY: equiv-eco equiv-eco-partition equiv-eco-top

equiv-eco: equiv-eco-partition equiv-eco-top

equiv-eco-partition:
	$(call prove_eco,$(partition),$(partition_eco_reference),$(partition_eco_candidate),$(partition_flow),clk)

# the four decoder copies are boxes, read from the partition's slow timing view
equiv-eco-top:
	$(call prove_eco,$(top),$(top_eco_reference),$(top_eco_candidate),$(top_flow),clk axi_clk)

# functional ECO: the routed database against the synthesis of the changed RTL
# arguments: level, synthesized netlist, candidate, the level's flow call, clocks
prove_functional = TOP=$(1) THREADS=$(NUM_CORES) WALL_S=$(equivalence_wall_s) CLOCKS='$(5)' \
	LIBS="$$($(4) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	tools/equiv_functional.sh $(equivalence_eco_work)/$(1)_functional $(2) $(3)

# this file comes ahead of the first target of the Makefile, whose default goal stays as it was
.DEFAULT_GOAL :=
