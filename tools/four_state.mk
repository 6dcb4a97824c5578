simulator_program := poppy

# four-state run from an unknown start, failing on any $error
four_state_seed ?= 1
four_state_sim = $(simulator_program) sim --seed $(four_state_seed) --threads 2 --build-threads 2 \
	--timescale 1ns/1ps -nospecify -v $(clock_gate_model)
