synthesis_program := gatesyn
router_program := laypnr

# the stock flow runs its OpenROAD steps and the project's hooks in the router
flow_programs = OPENROAD_EXE=$(shell command -v $(router_program)) PLATFORM_TCL=$(CURDIR)/tools/router_stage.tcl

# synthesis runs in the flow's environment, which hands the script its libraries, sources and folders
synthesize = run-yosys YOSYS_EXE=$(shell command -v $(synthesis_program)) RUN_YOSYS_ARGS=$(CURDIR)/tools/synth.tcl
