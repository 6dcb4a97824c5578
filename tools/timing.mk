# the project's timing scripts run in the router's Tcl shell, which takes OpenROAD's commands;
# an error in a script ends it with exit code 1
timing_shell = $(shell command -v $(router_program)) -no_splash -exit
