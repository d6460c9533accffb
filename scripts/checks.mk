CHECK_DIR := $(BUILD)/checks
CHECK_WORK ?= $(CHECK_DIR)
CHECK_RESULTS ?= build/flow/results/asap7/nse_engine/base
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SYNTH_NETLIST ?= build/synth/nse_engine.v
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_MAKE ?= $(MAKE) --no-print-directory
CHECK_REVISION ?= a0

# cell models
# the kit's models of all three threshold voltages in one run-time copy, with
# flop and latch outputs 20 ps late, so that no flop can take its
# neighbour's new value through a clock tree whose buffers switch in zero time
CHECK_KIT_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CHECK_CELLS := $(CHECK_DIR)/cells.v
CHECK_MACROS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v models/fakeregfile_128x64.v

$(CHECK_CELLS): $(CHECK_KIT_CELLS)
	mkdir -p $(CHECK_DIR)
	test -n "$^"
	sed 's/^\tbuf (\(QN*\), \(int_fwire_IQN*\));/\tbuf #(0.02) (\1, \2);/' $^ > $@.rvt
	test $$(grep -c 'buf #(0.02)' $@.rvt) -ge 20
	cp $@.rvt $@
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.rvt >> $@; done
	rm $@.rvt

.PHONY: check check-scan check-xprop check-layout check-faults check-counter-carry

# the checks read the routed results as they stand and build nothing of the layout
check: check-scan check-xprop check-layout

# scan shift through every chain of the final netlist
check-scan: $(CHECK_CELLS)
	@mkdir -p $(CHECK_WORK)/scan
	@for input in $(CHECK_FINAL_NETLIST) $(CHECK_CHAINS); do \
	  test -s $$input || { echo "FAIL scan inputs: $$input is missing"; exit 1; }; \
	done
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_FINAL_NETLIST) tests/scan/scan_shift_tb.sv \
	  > $(CHECK_WORK)/scan/files.f
	@log=$(CHECK_WORK)/scan/run.log; \
	timeout $(CHECK_TIMEOUT) $(call check_simulate,$(CHECK_WORK)/scan/files.f,scan_shift_tb,+chains=$(CHECK_CHAINS),$$log); \
	status=$$?; \
	grep '^PASS\|^FAIL' $$log; \
	grep -qx 'scan shift: 8 passed, 0 failed' $$log && test $$status -eq 0 \
	  || { echo "FAIL scan shift: exit $$status, see $$log"; exit 1; }

# four-state reset of the final and the synthesized netlist
CHECK_XPROP_NETLISTS = final:$(CHECK_FINAL_NETLIST) synthesized:$(CHECK_SYNTH_NETLIST)

check-xprop: $(CHECK_CELLS)
	@mkdir -p $(CHECK_WORK)/xprop
	@failed=0; \
	for entry in $(CHECK_XPROP_NETLISTS); do \
	  label=$${entry%%:*}; \
	  netlist=$${entry#*:}; \
	  log=$(CHECK_WORK)/xprop/$$label.log; \
	  if [ ! -s $$netlist ]; then echo "FAIL $$label netlist: $$netlist is missing"; failed=1; continue; fi; \
	  printf '%s\n' $(CHECK_CELLS) $(CHECK_MACROS) $$netlist tests/xprop/reset_xprop_tb.sv > $(CHECK_WORK)/xprop/$$label.f; \
	  timeout $(CHECK_TIMEOUT) $(call check_simulate,$(CHECK_WORK)/xprop/$$label.f,reset_xprop_tb,+label=$$label,$$log); \
	  status=$$?; \
	  grep '^PASS\|^FAIL' $$log; \
	  grep -qx "reset xprop $$label: 6 passed, 0 failed" $$log && test $$status -eq 0 \
	    || { echo "FAIL reset xprop $$label: exit $$status, see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# layout targets on the final DEF
check-layout:
	@mkdir -p $(CHECK_WORK)
	@log=$(CHECK_WORK)/layout.log; \
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_REVISION=$(CHECK_REVISION) timeout $(CHECK_TIMEOUT) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_layout.tcl > $$log 2>&1; \
	status=$$?; \
	grep '^PASS\|^FAIL' $$log; \
	grep -qx 'layout check: 8 passed, 0 failed' $$log && test $$status -eq 0 \
	  || { echo "FAIL layout check: exit $$status, see $$log"; exit 1; }

# faults
# each fault is planted in a copy under build/checks/faults, and the check
# run on that copy must fail and print the line given
CHECK_FAULT_DIR := $(CHECK_DIR)/faults
CHECK_FAULTS ?= scan_chain_cut ready_without_reset slvt_swap spare_group_removed spare_flop_gated layout_chain_cut m7_track_wire
plant_layout = FLOW_HOME=$(FLOW_HOME) FAULT_KIND=$(1) FAULT_INPUT=$(CHECK_DEF) FAULT_OUTPUT=$(CHECK_FAULT_DIR)/$(2).def \
	openroad -no_init -threads $(CHECK_THREADS) -exit scripts/plant_layout_fault.tcl

fault_scan_chain_cut_plant = tclsh scripts/plant_netlist_fault.tcl scan_cut $(CHECK_FINAL_NETLIST) \
	$(CHECK_FAULT_DIR)/scan_chain_cut.v $(CHECK_CHAINS)
fault_scan_chain_cut_check = check-scan CHECK_FINAL_NETLIST=$(CHECK_FAULT_DIR)/scan_chain_cut.v
fault_scan_chain_cut_says = FAIL scan chain 3

fault_ready_without_reset_plant = tclsh scripts/plant_netlist_fault.tcl ready_unknown $(CHECK_FINAL_NETLIST) \
	$(CHECK_FAULT_DIR)/ready_without_reset.v
fault_ready_without_reset_check = check-xprop CHECK_FINAL_NETLIST=$(CHECK_FAULT_DIR)/ready_without_reset.v
fault_ready_without_reset_says = FAIL final query_ready

fault_slvt_swap_plant = $(call plant_layout,slvt,slvt_swap)
fault_slvt_swap_check = check-layout CHECK_DEF=$(CHECK_FAULT_DIR)/slvt_swap.def
fault_slvt_swap_says = FAIL slvt_share

fault_spare_group_removed_plant = $(call plant_layout,spare_group,spare_group_removed)
fault_spare_group_removed_check = check-layout CHECK_DEF=$(CHECK_FAULT_DIR)/spare_group_removed.def
fault_spare_group_removed_says = FAIL spare_reach

fault_spare_flop_gated_plant = $(call plant_layout,spare_gated,spare_flop_gated)
fault_spare_flop_gated_check = check-layout CHECK_DEF=$(CHECK_FAULT_DIR)/spare_flop_gated.def
fault_spare_flop_gated_says = FAIL spare_groups

fault_layout_chain_cut_plant = $(call plant_layout,chain_cut,layout_chain_cut)
fault_layout_chain_cut_check = check-layout CHECK_DEF=$(CHECK_FAULT_DIR)/layout_chain_cut.def
fault_layout_chain_cut_says = FAIL scan_chains

fault_m7_track_wire_plant = $(call plant_layout,m7_wire,m7_track_wire)
fault_m7_track_wire_check = check-layout CHECK_DEF=$(CHECK_FAULT_DIR)/m7_track_wire.def
fault_m7_track_wire_says = FAIL m7_signals

check-faults: $(CHECK_CELLS)
	@mkdir -p $(CHECK_FAULT_DIR)
	@missed=""; \
	$(foreach fault,$(CHECK_FAULTS), \
	  log=$(CHECK_FAULT_DIR)/$(fault).log; \
	  if ! $(fault_$(fault)_plant) > $(CHECK_FAULT_DIR)/$(fault).plant.log 2>&1; then \
	    echo "FAIL fault $(fault): not planted, see $(CHECK_FAULT_DIR)/$(fault).plant.log"; missed="$$missed $(fault)"; \
	  elif $(CHECK_MAKE) $(fault_$(fault)_check) CHECK_WORK=$(CHECK_FAULT_DIR)/$(fault) > $$log 2>&1; then \
	    echo "FAIL fault $(fault): the check passed, see $$log"; missed="$$missed $(fault)"; \
	  elif ! grep -q '^$(fault_$(fault)_says)' $$log; then \
	    echo "FAIL fault $(fault): the check failed without '$(fault_$(fault)_says)', see $$log"; missed="$$missed $(fault)"; \
	  else \
	    echo "PASS fault $(fault): $$(grep -m 1 '^$(fault_$(fault)_says)' $$log)"; \
	  fi; \
	) \
	test -z "$$missed"

# revision B0: the same checks on its routed results, and the spare cells that
# each change takes
B0_CHECK_RESULTS := build/flow/results/asap7/nse_engine/b0

.PHONY: check-b0 check-b0-spares check-b0-race

check-b0: check-b0-spares b0-equiv check-b0-race
	$(CHECK_MAKE) check CHECK_RESULTS=$(B0_CHECK_RESULTS) CHECK_SYNTH_NETLIST=build/b0/synth/nse_engine.v \
		CHECK_WORK=$(CHECK_DIR)/b0 CHECK_REVISION=b0

check-b0-spares:
	@mkdir -p $(CHECK_DIR)/b0
	@$(PYTHON) scripts/count_spares.py $(B0_CHECK_RESULTS)/6_final.v > $(CHECK_DIR)/b0/spares.txt; \
		status=$$?; cat $(CHECK_DIR)/b0/spares.txt; exit $$status

# a sticky-bit event and its clear in the same core cycle, which the ports
# cannot place, forced on B0's RTL
check-b0-race: $(CHECK_CELLS) $(B0_TREE)/design.json
	@mkdir -p $(CHECK_DIR)/b0/race
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_MACROS) $(B0_TREE)/rtl/*.v $(B0_TREE)/tests/b0/sticky_race_tb.sv \
	  > $(CHECK_DIR)/b0/race/files.f
	@log=$(CHECK_DIR)/b0/race/run.log; \
	timeout $(CHECK_TIMEOUT) $(call check_simulate,$(CHECK_DIR)/b0/race/files.f,sticky_race_tb,,$$log); \
	status=$$?; \
	grep '^PASS\|^FAIL' $$log; \
	grep -q 'sticky race: 14 passed, 0 failed' $$log && test $$status -eq 0 \
	  || { echo "FAIL sticky race: exit $$status, see $$log"; exit 1; }

# the run that carries QUERIES_DONE into its high half (65,536 queries), in
# the simulator on the RTL; the sign-off bench's list of runs is full, since
# B0 takes all twelve places
check-counter-carry:
	$(MAKE) --no-print-directory sim SIM_RUNS=counter_carry

# the excerpt writer on sample logs: relative folders, no lock line, and a
# failure on a log without a verdict or with a folder it cannot map
.PHONY: check-excerpt
check-excerpt:
	bash tests/excerpt/test_excerpt.sh

# self-test of the GDS date zeroing on small streams written by the test
.PHONY: check-gds-stamps
check-gds-stamps:
	PYTHON=$(PYTHON) sh tests/gds_stamps/test_gds_stamps.sh

# self-test of the bump-offset finder on small made-up DEFs
.PHONY: check-bump-offsets
check-bump-offsets:
	sh tests/bump_offsets/test_bump_offsets.sh

# the port-by-port comparison of two levels' timing models, on small models
check-lib-ports:
	PYTHON=$(PYTHON) sh tests/lib_ports/test_lib_ports.sh
