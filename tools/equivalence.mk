# a passing proof of the placed partition takes under half a minute on eight threads; past the
# budget the checker gives no answer, which fails like a difference
equivalence_wall_s ?= 300

equivalence_work = $(CURDIR)/build/equiv/$(partition)

# the reference is read with the libraries that synthesis used
prove_placed = TOP=$(partition) THREADS=$(NUM_CORES) WALL_S=$(equivalence_wall_s) \
	LIBS="$$($(partition_flow) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	tools/equiv_place.sh $(equivalence_work) $(partition_results)/3_place.odb \
		$(partition_results)/1_2_stages $(abspath $(partition_sources))
