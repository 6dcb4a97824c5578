# numpy is held to one thread in each worker, so that a study of three workers takes exactly
# three processors
studies_dir := build/studies
study = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	/usr/bin/time -f 'wall time %e s' -a -o $(studies_dir)/$(1).txt \
	/usr/bin/python3 -m model.study_$(1) $(2) > $(studies_dir)/$(1).txt

.PHONY: studies

# one recipe, so that a parallel make never runs two studies at once
studies:
	mkdir -p $(studies_dir)
	$(call study,false_alarm,--decodes 500000 --processes 3)
	$(call study,bler,--blocks 200000 --processes 3)
	$(call study,schedule)
