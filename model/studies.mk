# numpy is held to one thread in each worker, so that a study of three workers takes exactly
# three processors
studies_dir := build/studies
studies_l8_dir := build/studies_l8
study = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	/usr/bin/time -f 'wall time %e s' -a -o $(or $(3),$(studies_dir))/$(1).txt \
	/usr/bin/python3 -m model.study_$(1) $(2) > $(or $(3),$(studies_dir))/$(1).txt

.PHONY: studies studies-l8

# one recipe, so that a parallel make never runs two studies at once
studies:
	mkdir -p $(studies_dir)
	$(call study,false_alarm,--decodes 500000 --processes 3)
	$(call study,bler,--blocks 200000 --processes 3)
	$(call study,schedule)

# the list-8 derivative, with the same seeds and counts
studies_l8_decodes ?= 500000
studies_l8_blocks ?= 200000

studies-l8:
	mkdir -p $(studies_l8_dir)
	$(call study,false_alarm,--decodes $(studies_l8_decodes) --processes 3 --list-size 8,$(studies_l8_dir))
	$(call study,bler,--blocks $(studies_l8_blocks) --processes 3 --list-size 8,$(studies_l8_dir))
	$(call study,schedule,--list-size 8,$(studies_l8_dir))
