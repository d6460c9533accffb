# synthesis and equivalence of nse_engine

SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL := $(sort $(wildcard rtl/*.v))
SYNTH_SDC := constraints/nse_engine_func.sdc
SYNTH_LANES ?= 4
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
SYNTH_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(SYNTH_KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(SYNTH_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(SYNTH_KIT_LIB)/fakeram_256x128.lib $(SYNTH_KIT_LIB)/fakeregfile_128x64.lib

.PHONY: synth synth-trial equiv

synth: $(SYNTH_DIR)/nse_engine.v

$(SYNTH_DIR)/nse_engine.v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(SYNTH_LANES) $(SYNTH_DIR) flat $(SYNTH_THREADS) $(SYNTH_SDC) $(SYNTH_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|Warning" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/vt.txt

# cell counts by unit at three lane counts, each module kept apart
synth-trial:
	@mkdir -p $(SYNTH_DIR)
	for lanes in 3 4 5; do \
		FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $$lanes $(SYNTH_DIR)/trial_$$lanes units $(SYNTH_THREADS) $(SYNTH_SDC) $(SYNTH_RTL) \
			> $(SYNTH_DIR)/trial_$$lanes.log 2>&1 || { tail -20 $(SYNTH_DIR)/trial_$$lanes.log; exit 1; }; \
	done
	tclsh tools/unit_cells.tcl $(foreach lanes,3 4 5,$(lanes)_lanes=$(SYNTH_DIR)/trial_$(lanes)/cells.txt) \
		| tee $(SYNTH_DIR)/trial.txt

# equivalence of the netlist with the RTL; the checker refuses paths through links and inputs in
# its own folder, so it runs in the real folder with its inputs one level down
EQUIV_DIR := $(SYNTH_DIR)/equiv
synth_empty :=
synth_space := $(synth_empty) $(synth_empty)
synth_comma := ,

equiv: $(SYNTH_DIR)/nse_engine.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top nse_engine $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_LANES=$(SYNTH_LANES) \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/nse_engine.v $(EQUIV_DIR)/in/nse_engine.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(synth_space),$(synth_comma) ,$(strip $(SYNTH_LIBS)))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h "Verdict" equiv.log; exit $$status

# equivalence of a routed netlist with its RTL, in functional mode: scan_en is
# held low, and scan_out, which the stitched chains drive and the RTL ties low,
# is taken off both sides
EQUIV_FINAL_NETLIST ?= build/flow/results/asap7/nse_engine/base/6_final.v
EQUIV_FINAL_RTL ?= $(SYNTH_RTL)
EQUIV_FINAL_DIR ?= $(SYNTH_DIR)/equiv_final
# registers that a metal change put into spare flip-flops, named after the RTL
# registers they hold (a table of D nets and registers), so that the checker
# pairs them by name
EQUIV_FINAL_REGISTERS ?=

.PHONY: equiv-final
equiv-final:
	test -s $(EQUIV_FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top nse_engine $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_LANES=$(SYNTH_LANES) --remove-port scan_out \
		--findings $(EQUIV_FINAL_DIR)/in/ref.findings -o $(EQUIV_FINAL_DIR)/in/ref.v $(EQUIV_FINAL_RTL) \
		> $(EQUIV_FINAL_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
		$(EQUIV_FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/nse_engine.v
	! grep -q '^ output \[7:0\] scan_out;' $(EQUIV_FINAL_DIR)/in/nse_engine.v
	$(if $(EQUIV_FINAL_REGISTERS),$(PYTHON) scripts/rename_registers.py $(EQUIV_FINAL_REGISTERS) \
		$(EQUIV_FINAL_DIR)/in/nse_engine.v $(EQUIV_FINAL_DIR)/in/nse_engine.v)
	sed -e "s|@LIBS@|$(subst $(synth_space),$(synth_comma) ,$(strip $(SYNTH_LIBS)))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "/^hints:/d" tools/equiv.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h "Verdict" equiv.log; exit $$status
