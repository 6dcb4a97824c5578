# testbench run of one level, failing on any $error
bench_sim = $(simulator_program) sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
	-v $(clock_gate_model)
