# revision C1: the query hold, a metal-only change of C0's final routed
# database. Its sources are a copy of the tree with the patches of eco/, c0/
# and then C1's own patches of c1/ (one a unit) applied.
C1 := $(BUILD)/c1
C1_TREE := $(C1)/tree
C1_PATCHES := $(sort $(wildcard c1/*.patch))

.PHONY: c1-tree c1-sim c1-sim-verilator

c1-tree: $(C1_TREE)/design.json

$(C1_TREE)/design.json: $(B0_PATCHES) $(C0_PATCHES) $(C1_PATCHES) $(B0_COPIED) scripts/relocate_design.py
	rm -rf $(C1_TREE)
	mkdir -p $(C1_TREE)
	cp -r design.json rtl models tb tests $(C1_TREE)/
	for patch in $(B0_PATCHES) $(C0_PATCHES) $(C1_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(C1_TREE) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $@ $(C1_TREE)

# C1's testbench runs on C1's RTL, in the four-state and the two-state simulator
C1_SIM_RUNS ?= $(shell $(PYTHON) -c "import json,sys; print(' '.join(a.split('=',1)[1] for a in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(C1_TREE)/design.json 2>/dev/null)
C1_SIM = $(MAKE) --no-print-directory SIM_DIR=$(C1)/sim SIM_RUNS="$(C1_SIM_RUNS)" SIM_INCLUDES=$(C1_TREE)/tb \
	SIM_SOURCES="$$(echo $(C1_TREE)/rtl/*.v $(C1_TREE)/models/*.v) $(C1)/sim/fakeram_256x128.v $(C1)/sim/kit_cells.v $(C1_TREE)/tb/nse_engine_tb.sv"

c1-sim: $(C1_TREE)/design.json
	@test -n "$(C1_SIM_RUNS)" || { echo "FAIL c1-sim: no runs in $(C1_TREE)/design.json"; exit 1; }
	$(C1_SIM) sim

c1-sim-verilator: $(C1_TREE)/design.json
	@test -n "$(C1_SIM_RUNS)" || { echo "FAIL c1-sim: no runs in $(C1_TREE)/design.json"; exit 1; }
	$(C1_SIM) sim-verilator

# C1's layout: the change script on a copy of C0's final database, then the
# flow's final report and GDS for that copy, with C0's settings
C1_RESULTS := $(FLOW_WORK)/results/asap7/nse_engine/c1
C1_REPORTS := $(FLOW_WORK)/reports/asap7/nse_engine/c1
C1_LOGS := $(FLOW_WORK)/logs/asap7/nse_engine/c1
C1_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT_NAME=c1 FLOW_CONFIG=$(C0_CONFIG) FLOW_FLOORPLAN_INPUTS=flow/pins_a0.tcl \
	NETLIST=$(C0_NETLIST) CONSTRAINTS=$(C0_FUNC_SDC) SHIFT_CONSTRAINTS=$(C0_SHIFT_SDC)
C0_FINAL := $(C0_RESULTS)/6_final.def

.PHONY: c1-route c1-gds

c1-route: $(C1_RESULTS)/6_final.def

c1-gds: $(C1_RESULTS)/6_final.gds

$(C1_RESULTS)/6_1_fill.odb: $(C0_FINAL) flow/eco_c1.tcl flow/eco_edits.tcl
	rm -rf $(C1_RESULTS) $(C1_REPORTS) $(C1_LOGS)
	mkdir -p $(C1_RESULTS)
	cp $(C0_RESULTS)/6_final.odb $(C1_RESULTS)/c0_final.odb
	cp $(C0_RESULTS)/6_final.sdc $(C1_RESULTS)/c0_final.sdc
	cp $(C0_RESULTS)/scan_chains.txt $(C1_RESULTS)/scan_chains.txt
	$(C1_FLOW) flow-step-run RUN_SCRIPT=$(CURDIR)/flow/eco_c1.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $@
	cp $(C1_RESULTS)/c0_final.sdc $(C1_RESULTS)/6_1_fill.sdc

$(C1_RESULTS)/6_final.def: $(C1_RESULTS)/6_1_fill.odb flow/final_checks.tcl flow/timing_report.tcl
	cp $(C1_RESULTS)/c0_final.sdc $(C1_RESULTS)/6_final.sdc
	$(C1_FLOW) flow-step-do-6_report
	test -s $(C1_REPORTS)/6_final_checks.rpt
	cat $(C1_REPORTS)/6_final_checks.rpt

$(C1_RESULTS)/6_final.gds: $(C1_RESULTS)/6_final.def scripts/gds_stamps.py
	$(C1_FLOW) flow-step-do-gds
	$(PYTHON) scripts/gds_stamps.py $@

# C1's RTL synthesized as C0's was, the netlist that sign-off's logic checks read
C1_SYNTH := $(C1)/synth

.PHONY: c1-synth c1-equiv

c1-synth: $(C1_TREE)/design.json $(C0_FUNC_SDC)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(C1_SYNTH) SYNTH_SDC=$(C0_FUNC_SDC) \
		SYNTH_RTL="$$(echo $(C1_TREE)/rtl/*.v)"

# C1's routed netlist against C1's RTL, as the project's own equivalence step
c1-equiv: $(C1_TREE)/design.json
	@mkdir -p $(C1)
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(C1_RESULTS)/6_final.v \
		EQUIV_FINAL_RTL="$$(echo $(C1_TREE)/rtl/*.v)" EQUIV_FINAL_DIR=$(C1)/equiv > $(C1)/equiv.log 2>&1; then \
		echo "PASS c1 equivalence: the routed netlist equals C1's RTL (log $(C1)/equiv.log)"; \
	else \
		echo "FAIL c1 equivalence: the routed netlist is not proven equal to C1's RTL (log $(C1)/equiv.log)"; exit 1; \
	fi

# the project's own checks on C1's routed results: the spare cells of each
# part, the XOR against C0, equivalence with C1's RTL, scan shift through
# every chain, four-state reset of the final and synthesized netlists and the
# layout targets, with the spare share given as a figure
C1_CHECK = $(CHECK_MAKE) CHECK_RESULTS=$(C1_RESULTS) CHECK_SYNTH_NETLIST=$(C1_SYNTH)/nse_engine.v \
	CHECK_WORK=$(CHECK_DIR)/c1 CHECK_REVISION=c1
C1_XOR_REPORT := $(C1)/gds_xor.txt

.PHONY: check-c1 check-c1-spares check-c1-xor check-c1-scan check-c1-xprop check-c1-layout

check-c1: check-c1-spares check-c1-xor c1-equiv check-c1-scan check-c1-xprop check-c1-layout

check-c1-spares:
	@mkdir -p $(CHECK_DIR)/c1
	@$(PYTHON) scripts/count_spares.py $(C1_RESULTS)/6_final.v c1 > $(CHECK_DIR)/c1/spares.txt; \
		status=$$?; cat $(CHECK_DIR)/c1/spares.txt; exit $$status

check-c1-xor:
	@$(MAKE) --no-print-directory check-xor XOR_A=$(C0_RESULTS)/6_final.gds XOR_B=$(C1_RESULTS)/6_final.gds \
		XOR_REPORT=$(C1_XOR_REPORT)

check-c1-scan check-c1-xprop check-c1-layout: check-c1-%:
	$(C1_CHECK) check-$*
C1_SIGNOFF_CONFIG := signoff/nse_engine_c1.toml
