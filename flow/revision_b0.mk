# revision B0: the metal-only change on a copy of A0's final database, then
# the flow's final report and GDS for that copy
B0_RESULTS := $(FLOW_WORK)/results/asap7/nse_engine/b0
B0_REPORTS := $(FLOW_WORK)/reports/asap7/nse_engine/b0
B0_LOGS := $(FLOW_WORK)/logs/asap7/nse_engine/b0
B0_FLOW_RUN = $(FLOW_RUN) FLOW_VARIANT=b0

.PHONY: b0-route b0-gds

b0-route: $(B0_RESULTS)/6_final.def

b0-gds: $(B0_RESULTS)/6_final.gds

$(B0_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.def flow/eco_b0.tcl flow/eco_edits.tcl
	rm -rf $(B0_RESULTS) $(B0_REPORTS) $(B0_LOGS)
	mkdir -p $(B0_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(B0_RESULTS)/a0_final.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(B0_RESULTS)/a0_final.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(B0_RESULTS)/scan_chains.txt
	$(B0_FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_b0.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $@
	cp $(B0_RESULTS)/a0_final.sdc $(B0_RESULTS)/6_1_fill.sdc

$(B0_RESULTS)/6_final.def: $(B0_RESULTS)/6_1_fill.odb flow/final_checks.tcl flow/timing_report.tcl
	cp $(B0_RESULTS)/a0_final.sdc $(B0_RESULTS)/6_final.sdc
	$(B0_FLOW_RUN) do-6_report
	test -s $(B0_REPORTS)/6_final_checks.rpt
	cat $(B0_REPORTS)/6_final_checks.rpt

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.def scripts/gds_stamps.py
	$(B0_FLOW_RUN) do-gds
	$(PYTHON) scripts/gds_stamps.py $@

# B0's sources: a copy of the tree with the patches of eco/ applied
B0_TREE := $(BUILD)/b0/tree
B0_PATCHES := $(sort $(wildcard eco/*.patch))
B0_COPIED := design.json $(sort $(wildcard rtl/*.v models/*.v tb/*))

.PHONY: b0-tree
b0-tree: $(B0_TREE)/design.json

$(B0_TREE)/design.json: $(B0_PATCHES) $(B0_COPIED) scripts/relocate_design.py
	rm -rf $(B0_TREE)
	mkdir -p $(B0_TREE)
	cp -r design.json rtl models tb tests $(B0_TREE)/
	for patch in $(B0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B0_TREE) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $@ $(B0_TREE)

# B0's RTL synthesized as A0's was, for the equivalence of the routed netlist
B0_SYNTH := $(BUILD)/b0/synth

.PHONY: b0-synth
b0-synth: $(B0_TREE)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B0_SYNTH) SYNTH_RTL="$$(echo $(B0_TREE)/rtl/*.v)"

# B0's routed netlist against B0's RTL, as the project's own equivalence step
.PHONY: b0-equiv
b0-equiv: $(B0_TREE)/design.json
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(B0_RESULTS)/6_final.v \
		EQUIV_FINAL_RTL="$$(echo $(B0_TREE)/rtl/*.v)" EQUIV_FINAL_DIR=$(BUILD)/b0/equiv \
		EQUIV_FINAL_REGISTERS=flow/b0_spare_registers.txt > $(BUILD)/b0/equiv.log 2>&1; then \
		echo "PASS b0 equivalence: the routed netlist equals B0's RTL (log $(BUILD)/b0/equiv.log)"; \
	else \
		echo "FAIL b0 equivalence: the routed netlist is not proven equal to B0's RTL (log $(BUILD)/b0/equiv.log)"; exit 1; \
	fi
