# lockstep simulation of revision B0 against revision C0: both engines on the
# same inputs inside a wrapper with the engine's name and ports, the locked
# testbench driven from C0's outputs, every output of the two compared with
# !== just before each rising edge of both clocks
#
#   make lockstep           every run for the seeds LOCKSTEP_SEEDS, two-state (Verilator)
#   make lockstep-sim4      every run for seed 1 in the four-state simulator
#   make lockstep-netlist   C0's engine from a routed netlist, in the four-state simulator
#   make lockstep-fault     a copy of C0 with one clock gate's enable a cycle late must fail
#   make lockstep-self-test the fault above, B0 against an identical copy of B0, and the
#                           scripts' own tests on bad inputs
#
# The simulator's command lines are in tools/lockstep.mk.

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_RUNS ?= workload saturate stream_offsets radius corrupt ahb core_reset fabric_reset both_resets config backpressure \
	late_accept
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_SIM4_SEEDS ?= $(LOCKSTEP_SEEDS)
LOCKSTEP_JOBS ?= 6
LOCKSTEP_BUILD_JOBS ?= 6
LOCKSTEP_TIMEOUT ?= 3600
LOCKSTEP_PERIOD_NS ?= 1.1111
LOCKSTEP_NETLIST_RUNS ?= workload core_reset fabric_reset both_resets
LOCKSTEP_NETLIST ?= build/flow/results/asap7/nse_engine/c0/6_final.v
LOCKSTEP_NETLIST_SEEDS ?= 1
# a netlist's flops switch 20 ps after their edge in the cell models; an output
# is compared at the other clock's edge only when its own clock rose longer ago
LOCKSTEP_NETLIST_SETTLE_NS ?= 0.1
LOCKSTEP_FAULT_RUN ?= workload
LOCKSTEP_FAULT_SEED ?= 1
LOCKSTEP_PYTHON ?= $(PYTHON)

LOCKSTEP_RENAME := scripts/lockstep_rename.py
LOCKSTEP_WRAPPER := scripts/lockstep_wrapper.py
LOCKSTEP_RUNNER := scripts/lockstep_runs.py
LOCKSTEP_FAULT := scripts/lockstep_fault.py

# the kit's cells and macros keep their names: the clock gate cell and the bank
# model of the simulation (tools/sim.mk), and the register file model
LOCKSTEP_REGFILE := $(B0_TREE)/models/fakeregfile_128x64.v
LOCKSTEP_LIBRARY = $(SIM_CELL_MODEL) $(SIM_RAM_MODEL) $(LOCKSTEP_REGFILE)
LOCKSTEP_CLOCKS := --clock clk_core --clock clk_fabric
LOCKSTEP_DOMAINS := --domain clk_core=query_ready,load_ready,result_valid,result_data \
	--domain clk_fabric=ahb_hrdata,ahb_hreadyout,ahb_hresp
LOCKSTEP_BENCH = $(C0_TREE)/tb/nse_engine_tb.sv

.PHONY: lockstep lockstep-sim4 lockstep-netlist lockstep-fault lockstep-self-test lockstep-identical \
	lockstep-script-tests lockstep-sources

# $(call lockstep_rename,PREFIX,OUT,SOURCES,LIBRARY): a renamed copy, checked complete
lockstep_rename = rm -rf $(2) && $(LOCKSTEP_PYTHON) $(LOCKSTEP_RENAME) --prefix $(1) --top nse_engine --out $(2) \
	$(addprefix --library ,$(4)) $(3)

# the two trees' benches and models must be the same, since one of each is elaborated
$(LOCKSTEP_DIR)/trees.ok: $(B0_TREE)/design.json $(C0_TREE)/design.json
	mkdir -p $(LOCKSTEP_DIR)
	cmp $(B0_TREE)/tb/nse_engine_tb.sv $(C0_TREE)/tb/nse_engine_tb.sv
	diff -r $(B0_TREE)/models $(C0_TREE)/models
	for header in $(B0_TREE)/tb/*.svh; do cmp $$header $(C0_TREE)/tb/$$(basename $$header) || exit 1; done
	touch $@

$(LOCKSTEP_DIR)/b0/done: $(B0_TREE)/design.json $(LOCKSTEP_RENAME) $(SIM_CELL_MODEL) $(SIM_RAM_MODEL)
	$(call lockstep_rename,b0_,$(LOCKSTEP_DIR)/b0,$(sort $(wildcard $(B0_TREE)/rtl/*.v)),$(LOCKSTEP_LIBRARY))
	touch $@

$(LOCKSTEP_DIR)/c0/done: $(C0_TREE)/design.json $(LOCKSTEP_RENAME) $(SIM_CELL_MODEL) $(SIM_RAM_MODEL)
	$(call lockstep_rename,c0_,$(LOCKSTEP_DIR)/c0,$(sort $(wildcard $(C0_TREE)/rtl/*.v)),$(LOCKSTEP_LIBRARY))
	touch $@

$(LOCKSTEP_DIR)/nse_engine_lockstep.sv: $(B0_TREE)/design.json $(C0_TREE)/design.json $(LOCKSTEP_WRAPPER)
	mkdir -p $(LOCKSTEP_DIR)
	$(LOCKSTEP_PYTHON) $(LOCKSTEP_WRAPPER) --ports $(B0_TREE)/rtl/nse_engine.v --same-ports $(C0_TREE)/rtl/nse_engine.v \
		--out $@ $(LOCKSTEP_CLOCKS) $(LOCKSTEP_DOMAINS)

# $(call lockstep_files,LIST,WRAPPER,FIRST_DIR,SECOND_DIR[,LIBRARY])
lockstep_files = mkdir -p $(dir $(1)) && printf '%s\n' $(or $(5),$(LOCKSTEP_LIBRARY)) $(2) $(3)/*.v $(4)/*.v $(LOCKSTEP_BENCH) > $(1)

# $(call lockstep_verilate,DIR,FILE_LIST): the bench with the wrapper, built once in DIR
lockstep_verilate = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module nse_engine_tb -I$(C0_TREE)/tb -Mdir $(1) -j $(LOCKSTEP_BUILD_JOBS) -f $(2) > $(1)/../verilator_build.log 2>&1 \
	|| { tail -n 30 $(1)/../verilator_build.log; exit 1; }

# $(call lockstep_verilator_runs,BINARY,LABEL,RUNS,SEEDS[,RUNNER OPTIONS[,LOG_DIR]])
lockstep_verilator_runs = $(LOCKSTEP_PYTHON) $(LOCKSTEP_RUNNER) --label $(2) --logs $(or $(6),$(LOCKSTEP_DIR)/logs) \
	--jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT) --runs "$(3)" --seeds "$(4)" $(5) \
	--command "$(1) +test={run} +seed={seed} +period_ns=$(LOCKSTEP_PERIOD_NS) +verilator+error+limit+1000"

LOCKSTEP_VERILATOR := $(LOCKSTEP_DIR)/verilator/obj/Vnse_engine_tb

lockstep-sources: $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(LOCKSTEP_DIR)/c0/done $(LOCKSTEP_DIR)/nse_engine_lockstep.sv

$(LOCKSTEP_VERILATOR): $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(LOCKSTEP_DIR)/c0/done \
		$(LOCKSTEP_DIR)/nse_engine_lockstep.sv
	rm -rf $(LOCKSTEP_DIR)/verilator
	mkdir -p $(LOCKSTEP_DIR)/verilator/obj
	$(call lockstep_files,$(LOCKSTEP_DIR)/verilator/files.f,$(LOCKSTEP_DIR)/nse_engine_lockstep.sv,$(LOCKSTEP_DIR)/b0,$(LOCKSTEP_DIR)/c0)
	$(call lockstep_verilate,$(LOCKSTEP_DIR)/verilator/obj,$(LOCKSTEP_DIR)/verilator/files.f)

lockstep: $(LOCKSTEP_VERILATOR)
	@$(call lockstep_verilator_runs,$<,verilator,$(LOCKSTEP_RUNS),$(LOCKSTEP_SEEDS))

# four-state simulator, the same sources
lockstep-sim4: $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(LOCKSTEP_DIR)/c0/done $(LOCKSTEP_DIR)/nse_engine_lockstep.sv
	@mkdir -p $(LOCKSTEP_DIR)/sim4
	@$(call lockstep_files,$(LOCKSTEP_DIR)/sim4/files.f,$(LOCKSTEP_DIR)/nse_engine_lockstep.sv,$(LOCKSTEP_DIR)/b0,$(LOCKSTEP_DIR)/c0)
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_RUNNER) --label sim4 --logs $(LOCKSTEP_DIR)/logs --jobs $(LOCKSTEP_JOBS) \
		--timeout $(LOCKSTEP_TIMEOUT) --runs "$(LOCKSTEP_RUNS)" --seeds "$(LOCKSTEP_SIM4_SEEDS)" \
		--command "$(call lockstep_sim4_command,$(LOCKSTEP_DIR)/sim4/files.f,$(LOCKSTEP_DIR)/sim4)"

# C0's engine from a gate-level netlist, with the kit's cell models of the
# project's checks (scripts/checks.mk), in the four-state simulator
LOCKSTEP_NETLIST_DIR := $(LOCKSTEP_DIR)/netlist
LOCKSTEP_NETLIST_LIBRARY = $(CHECK_CELLS) $(SIM_RAM_MODEL) $(LOCKSTEP_REGFILE)

lockstep-netlist: $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(CHECK_CELLS) $(SIM_RAM_MODEL)
	@test -s $(LOCKSTEP_NETLIST) || { echo "FAIL lockstep netlist: $(LOCKSTEP_NETLIST) is missing"; exit 1; }
	@rm -rf $(LOCKSTEP_NETLIST_DIR) && mkdir -p $(LOCKSTEP_NETLIST_DIR)
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_RENAME) --prefix c0_ --top nse_engine --out $(LOCKSTEP_NETLIST_DIR)/c0 \
		$(addprefix --library ,$(LOCKSTEP_NETLIST_LIBRARY)) $(LOCKSTEP_NETLIST)
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_WRAPPER) --ports $(B0_TREE)/rtl/nse_engine.v --same-ports $(C0_TREE)/rtl/nse_engine.v \
		--same-ports $(LOCKSTEP_NETLIST) --second-netlist --power-up-unknown --skip scan_out --settle-ns $(LOCKSTEP_NETLIST_SETTLE_NS) \
		--out $(LOCKSTEP_NETLIST_DIR)/nse_engine_lockstep.sv $(LOCKSTEP_CLOCKS) $(LOCKSTEP_DOMAINS)
	@printf '%s\n' $(LOCKSTEP_NETLIST_LIBRARY) $(LOCKSTEP_NETLIST_DIR)/nse_engine_lockstep.sv $(LOCKSTEP_DIR)/b0/*.v \
		$(LOCKSTEP_NETLIST_DIR)/c0/*.v $(LOCKSTEP_BENCH) > $(LOCKSTEP_NETLIST_DIR)/files.f
	@echo "lockstep netlist: $(LOCKSTEP_NETLIST) against B0's RTL"
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_RUNNER) --label netlist --logs $(LOCKSTEP_DIR)/logs --jobs $(LOCKSTEP_JOBS) \
		--timeout $(LOCKSTEP_TIMEOUT) --runs "$(LOCKSTEP_NETLIST_RUNS)" --seeds "$(LOCKSTEP_NETLIST_SEEDS)" \
		--command "$(call lockstep_netlist_command,$(LOCKSTEP_NETLIST_DIR)/files.f,$(LOCKSTEP_NETLIST_DIR))"

# the self-test runs (the fault and the identical copies) go to the four-state
# simulator by default, which builds in seconds where Verilator takes about 16
# minutes for the bench; LOCKSTEP_SELF_SIM=verilator builds them in Verilator
LOCKSTEP_SELF_SIM ?= sim4

# $(call lockstep_self_run,DIR,SECOND_DIR,LABEL,RUNNER OPTIONS): one run of the wrapper with the
# second engine from SECOND_DIR, in the simulator of LOCKSTEP_SELF_SIM
lockstep_self_run = $(call lockstep_files,$(1)/files.f,$(LOCKSTEP_DIR)/nse_engine_lockstep.sv,$(LOCKSTEP_DIR)/b0,$(2)) && \
	$(if $(filter verilator,$(LOCKSTEP_SELF_SIM)), \
	  mkdir -p $(1)/obj && $(call lockstep_verilate,$(1)/obj,$(1)/files.f) && \
	  $(call lockstep_verilator_runs,$(1)/obj/Vnse_engine_tb,$(3)_verilator,$(LOCKSTEP_FAULT_RUN),$(LOCKSTEP_FAULT_SEED),$(4)), \
	  $(LOCKSTEP_PYTHON) $(LOCKSTEP_RUNNER) --label $(3)_sim4 --logs $(LOCKSTEP_DIR)/logs --timeout $(LOCKSTEP_TIMEOUT) \
	    --runs "$(LOCKSTEP_FAULT_RUN)" --seeds "$(LOCKSTEP_FAULT_SEED)" $(4) \
	    --command "$(call lockstep_sim4_command,$(1)/files.f,$(1))")

# the fault: a copy of a tree (C0's by default) with one clock gate's enable a
# cycle late, which the lockstep run must catch
LOCKSTEP_FAULT_DIR := $(LOCKSTEP_DIR)/fault
LOCKSTEP_FAULT_TREE ?= $(C0_TREE)
LOCKSTEP_FAULT_FILE ?= rtl/nse_lane_context.v
LOCKSTEP_FAULT_ENABLE ?= count_enable
LOCKSTEP_FAULT_LABEL ?= fault

lockstep-fault: $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(LOCKSTEP_DIR)/nse_engine_lockstep.sv
	@rm -rf $(LOCKSTEP_FAULT_DIR) && mkdir -p $(LOCKSTEP_FAULT_DIR)
	@cp -r $(LOCKSTEP_FAULT_TREE)/rtl $(LOCKSTEP_FAULT_DIR)/rtl
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_FAULT) $(LOCKSTEP_FAULT_DIR)/$(LOCKSTEP_FAULT_FILE) '$(LOCKSTEP_FAULT_ENABLE)' \
		|| { echo "FAIL lockstep fault: not planted in $(LOCKSTEP_FAULT_TREE)/$(LOCKSTEP_FAULT_FILE)"; exit 1; }
	@$(call lockstep_rename,c0_,$(LOCKSTEP_FAULT_DIR)/c0,$(LOCKSTEP_FAULT_DIR)/rtl/*.v,$(LOCKSTEP_LIBRARY))
	@$(call lockstep_self_run,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_DIR)/c0,$(LOCKSTEP_FAULT_LABEL),--expect-fail "LOCKSTEP FAIL")

# B0 against a copy of B0 renamed as the second engine, which must pass
LOCKSTEP_IDENTICAL_DIR := $(LOCKSTEP_DIR)/identical

lockstep-identical: $(LOCKSTEP_DIR)/trees.ok $(LOCKSTEP_DIR)/b0/done $(LOCKSTEP_DIR)/nse_engine_lockstep.sv
	@rm -rf $(LOCKSTEP_IDENTICAL_DIR) && mkdir -p $(LOCKSTEP_IDENTICAL_DIR)
	@$(call lockstep_rename,c0_,$(LOCKSTEP_IDENTICAL_DIR)/c0,$(sort $(wildcard $(B0_TREE)/rtl/*.v)),$(LOCKSTEP_LIBRARY))
	@$(call lockstep_self_run,$(LOCKSTEP_IDENTICAL_DIR),$(LOCKSTEP_IDENTICAL_DIR)/c0,identical)

# the scripts on small bad inputs: each must fail with its message
lockstep-script-tests:
	@PYTHON=$(LOCKSTEP_PYTHON) sh tests/lockstep/test_lockstep_scripts.sh

# the comparator's self-test: the scripts' tests, identical copies pass, the
# fault in C0 fails, and the fault in B0's gate of the context fails
lockstep-self-test: lockstep-script-tests lockstep-identical lockstep-fault
	@$(MAKE) --no-print-directory lockstep-fault LOCKSTEP_FAULT_TREE=$(B0_TREE) LOCKSTEP_FAULT_ENABLE=context_enable \
		LOCKSTEP_FAULT_DIR=$(LOCKSTEP_DIR)/fault_b0 LOCKSTEP_FAULT_LABEL=fault_b0
