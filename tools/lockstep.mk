# the lockstep simulations (scripts/lockstep.mk, scripts/lockstep_c1.mk) in poppy, four states: command
# templates for the lockstep runner, in which {run} and {seed} are replaced

LOCKSTEP_SIM4_THREADS ?= 2

# $(call lockstep_sim4_command,FILE_LIST,WORK_DIR): the RTL of both revisions (B0 and C0, or C0 and C1)
lockstep_sim4_command = poppy sim -f $(1) -I$(C0_TREE)/tb --top nse_engine_tb --seed {seed} \
	--threads $(LOCKSTEP_SIM4_THREADS) --timescale 1ns/1ps +test={run} +seed={seed} +period_ns=$(LOCKSTEP_PERIOD_NS)

# $(call lockstep_netlist_command,FILE_LIST,WORK_DIR): one revision's RTL and the next one's netlist, no cell timing,
# as the project's gate-level checks run (tools/checks.mk)
lockstep_netlist_command = poppy sim -f $(1) -I$(C0_TREE)/tb --top nse_engine_tb --seed {seed} \
	--threads $(LOCKSTEP_SIM4_THREADS) --timescale 1ns/1ps -nospecify +test={run} +seed={seed} \
	+period_ns=$(LOCKSTEP_PERIOD_NS)
