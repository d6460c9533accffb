# gate-level runs of the project's own checks: four states, no cell timing
CHECK_SIM_THREADS ?= 4

# $(call check_simulate,FILE_LIST,TOP,PLUSARGS,LOG)
check_simulate = poppy sim -f $(1) --top $(2) --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps -nospecify \
	$(3) > $(4) 2>&1
