# lockstep simulation of revision C0 against revision C1, with the functions of
# scripts/lockstep.mk: C0's RTL first, C1's second, C0's testbench driven from
# C1's outputs. QUERY_HOLD is never set, so every output must match in every cycle.
#
# The wrapper drives ahb_hwdata[23] 0 into both engines on every transfer.
# C1 reads that bit only on a CONFIG write and C0 never does, so every CONFIG
# write reaches both with the hold off. Run ahb writes all ones to CONFIG,
# which would set the hold in C1 alone. Left out are C1's own hold checks in
# its testbench.

LOCKSTEP_C1_DIR := $(BUILD)/lockstep_c1
LOCKSTEP_C1_RUNS ?= workload saturate stream_offsets radius corrupt ahb core_reset fabric_reset both_resets config \
	backpressure late_accept
LOCKSTEP_C1_SEEDS ?= 1 2 3
LOCKSTEP_C1_NETLIST ?= build/flow/results/asap7/nse_engine/c1/6_final.v
LOCKSTEP_C1_NETLIST_RUNS ?= workload core_reset fabric_reset both_resets
LOCKSTEP_C1_NETLIST_SEEDS ?= 1

LOCKSTEP_C1_LOGS := $(LOCKSTEP_C1_DIR)/logs
LOCKSTEP_C1_REGFILE := $(C0_TREE)/models/fakeregfile_128x64.v
LOCKSTEP_C1_LIBRARY = $(SIM_CELL_MODEL) $(SIM_RAM_MODEL) $(LOCKSTEP_C1_REGFILE)
LOCKSTEP_C1_TIE := --tie 'ahb_hwdata[23]=0'
LOCKSTEP_C1_WRAPPING := --first c0_nse_engine --second c1_nse_engine --names c0,c1 $(LOCKSTEP_CLOCKS) $(LOCKSTEP_DOMAINS)
LOCKSTEP_C1_WRAPPER := $(LOCKSTEP_C1_DIR)/nse_engine_lockstep.sv

.PHONY: lockstep-c1 lockstep-c1-sim4 lockstep-c1-netlist lockstep-c1-fault lockstep-c1-identical lockstep-c1-untied \
	lockstep-c1-script-tests lockstep-c1-self-test lockstep-c1-sources

# $(call lockstep_c1_runs,LABEL,RUNS,SEEDS,COMMAND[,RUNNER OPTIONS])
lockstep_c1_runs = $(LOCKSTEP_PYTHON) $(LOCKSTEP_RUNNER) --label $(1) --logs $(LOCKSTEP_C1_LOGS) --jobs $(LOCKSTEP_JOBS) \
	--timeout $(LOCKSTEP_TIMEOUT) --runs "$(2)" --seeds "$(3)" $(5) --command "$(4)"

# one set of models serves both engines
$(LOCKSTEP_C1_DIR)/trees.ok: $(C0_TREE)/design.json $(C1_TREE)/design.json
	mkdir -p $(LOCKSTEP_C1_DIR)
	diff -r $(C0_TREE)/models $(C1_TREE)/models
	touch $@

$(LOCKSTEP_C1_DIR)/c0/done: $(C0_TREE)/design.json $(LOCKSTEP_RENAME) $(SIM_CELL_MODEL) $(SIM_RAM_MODEL)
	$(call lockstep_rename,c0_,$(LOCKSTEP_C1_DIR)/c0,$(sort $(wildcard $(C0_TREE)/rtl/*.v)),$(LOCKSTEP_C1_LIBRARY))
	touch $@

$(LOCKSTEP_C1_DIR)/c1/done: $(C1_TREE)/design.json $(LOCKSTEP_RENAME) $(SIM_CELL_MODEL) $(SIM_RAM_MODEL)
	$(call lockstep_rename,c1_,$(LOCKSTEP_C1_DIR)/c1,$(sort $(wildcard $(C1_TREE)/rtl/*.v)),$(LOCKSTEP_C1_LIBRARY))
	touch $@

$(LOCKSTEP_C1_WRAPPER): $(C0_TREE)/design.json $(C1_TREE)/design.json $(LOCKSTEP_WRAPPER)
	mkdir -p $(LOCKSTEP_C1_DIR)
	$(LOCKSTEP_PYTHON) $(LOCKSTEP_WRAPPER) --ports $(C0_TREE)/rtl/nse_engine.v --same-ports $(C1_TREE)/rtl/nse_engine.v \
		--out $@ $(LOCKSTEP_C1_WRAPPING) $(LOCKSTEP_C1_TIE)

lockstep-c1-sources: $(LOCKSTEP_C1_DIR)/trees.ok $(LOCKSTEP_C1_DIR)/c0/done $(LOCKSTEP_C1_DIR)/c1/done $(LOCKSTEP_C1_WRAPPER)

# four-state simulator
lockstep-c1-sim4: lockstep-c1-sources
	@$(call lockstep_files,$(LOCKSTEP_C1_DIR)/sim4/files.f,$(LOCKSTEP_C1_WRAPPER),$(LOCKSTEP_C1_DIR)/c0,$(LOCKSTEP_C1_DIR)/c1,$(LOCKSTEP_C1_LIBRARY))
	@$(call lockstep_c1_runs,sim4,$(LOCKSTEP_C1_RUNS),$(LOCKSTEP_C1_SEEDS),$(call lockstep_sim4_command,$(LOCKSTEP_C1_DIR)/sim4/files.f,$(LOCKSTEP_C1_DIR)/sim4))

# Verilator, built once
LOCKSTEP_C1_VERILATOR := $(LOCKSTEP_C1_DIR)/verilator/obj/Vnse_engine_tb

$(LOCKSTEP_C1_VERILATOR): $(LOCKSTEP_C1_DIR)/trees.ok $(LOCKSTEP_C1_DIR)/c0/done $(LOCKSTEP_C1_DIR)/c1/done $(LOCKSTEP_C1_WRAPPER)
	rm -rf $(LOCKSTEP_C1_DIR)/verilator
	mkdir -p $(LOCKSTEP_C1_DIR)/verilator/obj
	$(call lockstep_files,$(LOCKSTEP_C1_DIR)/verilator/files.f,$(LOCKSTEP_C1_WRAPPER),$(LOCKSTEP_C1_DIR)/c0,$(LOCKSTEP_C1_DIR)/c1,$(LOCKSTEP_C1_LIBRARY))
	$(call lockstep_verilate,$(LOCKSTEP_C1_DIR)/verilator/obj,$(LOCKSTEP_C1_DIR)/verilator/files.f)

lockstep-c1: $(LOCKSTEP_C1_VERILATOR)
	@$(call lockstep_verilator_runs,$<,verilator,$(LOCKSTEP_C1_RUNS),$(LOCKSTEP_C1_SEEDS),,$(LOCKSTEP_C1_LOGS))

# C0's RTL against C1's routed netlist, with the cells of the project's checks
LOCKSTEP_C1_NETLIST_DIR := $(LOCKSTEP_C1_DIR)/netlist
LOCKSTEP_C1_NETLIST_LIBRARY = $(CHECK_CELLS) $(SIM_RAM_MODEL) $(LOCKSTEP_C1_REGFILE)

lockstep-c1-netlist: $(LOCKSTEP_C1_DIR)/trees.ok $(LOCKSTEP_C1_DIR)/c0/done
	@test -s $(LOCKSTEP_C1_NETLIST) || { echo "FAIL lockstep C1 netlist: $(LOCKSTEP_C1_NETLIST) is missing" \
		"(C1's routed netlist; set LOCKSTEP_C1_NETLIST to run against another)"; exit 1; }
	@$(MAKE) --no-print-directory $(CHECK_CELLS) $(SIM_RAM_MODEL)
	@rm -rf $(LOCKSTEP_C1_NETLIST_DIR) && mkdir -p $(LOCKSTEP_C1_NETLIST_DIR)
	@$(call lockstep_rename,c1_,$(LOCKSTEP_C1_NETLIST_DIR)/c1,$(LOCKSTEP_C1_NETLIST),$(LOCKSTEP_C1_NETLIST_LIBRARY))
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_WRAPPER) --ports $(C0_TREE)/rtl/nse_engine.v --same-ports $(C1_TREE)/rtl/nse_engine.v \
		--same-ports $(LOCKSTEP_C1_NETLIST) --second-netlist --power-up-unknown --skip scan_out \
		--settle-ns $(LOCKSTEP_NETLIST_SETTLE_NS) --out $(LOCKSTEP_C1_NETLIST_DIR)/nse_engine_lockstep.sv \
		$(LOCKSTEP_C1_WRAPPING) $(LOCKSTEP_C1_TIE)
	@$(call lockstep_files,$(LOCKSTEP_C1_NETLIST_DIR)/files.f,$(LOCKSTEP_C1_NETLIST_DIR)/nse_engine_lockstep.sv,$(LOCKSTEP_C1_DIR)/c0,$(LOCKSTEP_C1_NETLIST_DIR)/c1,$(LOCKSTEP_C1_NETLIST_LIBRARY))
	@echo "lockstep C1 netlist: $(LOCKSTEP_C1_NETLIST) against C0's RTL"
	@$(call lockstep_c1_runs,netlist,$(LOCKSTEP_C1_NETLIST_RUNS),$(LOCKSTEP_C1_NETLIST_SEEDS),$(call lockstep_netlist_command,$(LOCKSTEP_C1_NETLIST_DIR)/files.f,$(LOCKSTEP_C1_NETLIST_DIR)))

# self-test runs, one run and seed each in the four-state simulator
LOCKSTEP_C1_SELF_RUN ?= workload
LOCKSTEP_C1_SELF_SEED ?= 1

# $(call lockstep_c1_self_run,DIR,WRAPPER,FIRST_DIR,SECOND_DIR,LABEL,RUN[,RUNNER OPTIONS])
lockstep_c1_self_run = $(call lockstep_files,$(1)/files.f,$(2),$(3),$(4),$(LOCKSTEP_C1_LIBRARY)) && \
	$(call lockstep_c1_runs,$(5),$(6),$(LOCKSTEP_C1_SELF_SEED),$(call lockstep_sim4_command,$(1)/files.f,$(1)),$(7))

# the fault: C1's copy of bit 23 at 1 for one core cycle while queries stream.
# Edge 4487 of workload seed 1 comes just before query_ready rises for a
# single cycle, where the testbench's own ready check allows either value, so
# the run ends with BENCH PASS and only the comparison sees the fault. At a
# cycle where that check applies, the testbench stops half a cycle before the
# comparison.
LOCKSTEP_C1_FAULT_DIR := $(LOCKSTEP_C1_DIR)/fault
LOCKSTEP_C1_FAULT_FILE ?= rtl/nse_config_cdc.v
LOCKSTEP_C1_FAULT_SIGNAL ?= cfg_query_hold
LOCKSTEP_C1_FAULT_CYCLE ?= 4487

lockstep-c1-fault: lockstep-c1-sources
	@rm -rf $(LOCKSTEP_C1_FAULT_DIR) && mkdir -p $(LOCKSTEP_C1_FAULT_DIR)
	@cp -r $(C1_TREE)/rtl $(LOCKSTEP_C1_FAULT_DIR)/rtl
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_FAULT) --stuck-high $(LOCKSTEP_C1_FAULT_CYCLE) --clock clk_core \
		$(LOCKSTEP_C1_FAULT_DIR)/$(LOCKSTEP_C1_FAULT_FILE) $(LOCKSTEP_C1_FAULT_SIGNAL) \
		|| { echo "FAIL lockstep C1 fault: not planted in $(C1_TREE)/$(LOCKSTEP_C1_FAULT_FILE)"; exit 1; }
	@$(call lockstep_rename,c1_,$(LOCKSTEP_C1_FAULT_DIR)/c1,$(LOCKSTEP_C1_FAULT_DIR)/rtl/*.v,$(LOCKSTEP_C1_LIBRARY))
	@$(call lockstep_c1_self_run,$(LOCKSTEP_C1_FAULT_DIR),$(LOCKSTEP_C1_WRAPPER),$(LOCKSTEP_C1_DIR)/c0,$(LOCKSTEP_C1_FAULT_DIR)/c1,fault,$(LOCKSTEP_C1_SELF_RUN),--expect-fail "LOCKSTEP FAIL")

# C1 against a copy of C1 in the first engine's place, through the tie, which must pass
LOCKSTEP_C1_IDENTICAL_DIR := $(LOCKSTEP_C1_DIR)/identical

lockstep-c1-identical: lockstep-c1-sources
	@rm -rf $(LOCKSTEP_C1_IDENTICAL_DIR) && mkdir -p $(LOCKSTEP_C1_IDENTICAL_DIR)
	@$(call lockstep_rename,c0_,$(LOCKSTEP_C1_IDENTICAL_DIR)/c0,$(sort $(wildcard $(C1_TREE)/rtl/*.v)),$(LOCKSTEP_C1_LIBRARY))
	@$(call lockstep_c1_self_run,$(LOCKSTEP_C1_IDENTICAL_DIR),$(LOCKSTEP_C1_WRAPPER),$(LOCKSTEP_C1_IDENTICAL_DIR)/c0,$(LOCKSTEP_C1_DIR)/c1,identical,$(LOCKSTEP_C1_SELF_RUN))

# without the tie, run ahb's write of all ones to CONFIG sets the hold in C1
# alone, so the run must fail. This shows that the second engine is C1's RTL.
LOCKSTEP_C1_UNTIED_DIR := $(LOCKSTEP_C1_DIR)/untied
LOCKSTEP_C1_UNTIED_RUN ?= ahb

lockstep-c1-untied: lockstep-c1-sources
	@rm -rf $(LOCKSTEP_C1_UNTIED_DIR) && mkdir -p $(LOCKSTEP_C1_UNTIED_DIR)
	@$(LOCKSTEP_PYTHON) $(LOCKSTEP_WRAPPER) --ports $(C0_TREE)/rtl/nse_engine.v --same-ports $(C1_TREE)/rtl/nse_engine.v \
		--out $(LOCKSTEP_C1_UNTIED_DIR)/nse_engine_lockstep.sv $(LOCKSTEP_C1_WRAPPING)
	@$(call lockstep_c1_self_run,$(LOCKSTEP_C1_UNTIED_DIR),$(LOCKSTEP_C1_UNTIED_DIR)/nse_engine_lockstep.sv,$(LOCKSTEP_C1_DIR)/c0,$(LOCKSTEP_C1_DIR)/c1,untied,$(LOCKSTEP_C1_UNTIED_RUN),--expect-fail "LOCKSTEP FAIL")

lockstep-c1-script-tests:
	@PYTHON=$(LOCKSTEP_PYTHON) LOCKSTEP_TEST_WORK=$(LOCKSTEP_C1_DIR)/script_tests sh tests/lockstep/test_lockstep_scripts.sh

lockstep-c1-self-test: lockstep-c1-script-tests lockstep-c1-identical lockstep-c1-fault lockstep-c1-untied
