# revision C0: B0's function at 900 MHz in A0's tile, with the standard
# cells' power recovered. Its sources are a copy of the tree with the patches
# of eco/ and then C0's own patches of c0/ (one a unit) applied; it is
# synthesized and laid out in full in the flow variant c0.
C0 := $(BUILD)/c0
C0_TREE := $(C0)/tree
C0_PATCHES := $(sort $(wildcard c0/*.patch))

.PHONY: c0-tree

c0-tree: $(C0_TREE)/design.json

$(C0_TREE)/design.json: $(B0_PATCHES) $(C0_PATCHES) $(B0_COPIED) scripts/relocate_design.py
	rm -rf $(C0_TREE)
	mkdir -p $(C0_TREE)
	cp -r design.json rtl models tb tests $(C0_TREE)/
	for patch in $(B0_PATCHES) $(C0_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(C0_TREE) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $@ $(C0_TREE)

# constraints: A0's functional constraints and C0's own, joined into one file
# for synthesis and the flow; sign-off reads the two as they stand
C0_FUNC_SDCS := constraints/nse_engine_func.sdc constraints/nse_engine_c0_func.sdc
C0_FUNC_SDC := $(C0)/nse_engine_c0_flow.sdc
C0_SHIFT_SDC := constraints/nse_engine_shift.sdc
C0_SYNTH := $(C0)/synth
C0_NETLIST := $(C0_SYNTH)/nse_engine.v
C0_CONFIG := flow/config_c0.mk
# the flow variant's name; a trial of a change may run under another
C0_VARIANT ?= c0
C0_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT_NAME=$(C0_VARIANT) FLOW_CONFIG=$(C0_CONFIG) FLOW_FLOORPLAN_INPUTS=flow/pins_a0.tcl \
	FLOW_ROUTE_INPUTS="flow/eco_hold.tcl flow/eco_power.tcl flow/switching_cases.tcl" \
	NETLIST=$(C0_NETLIST) CONSTRAINTS=$(C0_FUNC_SDC) SHIFT_CONSTRAINTS=$(C0_SHIFT_SDC)
C0_RESULTS := $(FLOW_WORK)/results/asap7/nse_engine/$(C0_VARIANT)
C0_REPORTS := $(FLOW_WORK)/reports/asap7/nse_engine/$(C0_VARIANT)
C0_LOGS := $(FLOW_WORK)/logs/asap7/nse_engine/$(C0_VARIANT)

.PHONY: c0-synth c0-floorplan c0-place c0-cts c0-global-route c0-route c0-gds c0-step-%

$(C0_FUNC_SDC): $(C0_FUNC_SDCS)
	@mkdir -p $(C0)
	cat $^ > $@

c0-synth: $(C0_TREE)/design.json $(C0_FUNC_SDC)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(C0_SYNTH) SYNTH_SDC=$(C0_FUNC_SDC) \
		SYNTH_RTL="$$(echo $(C0_TREE)/rtl/*.v)"

# each layout stage of C0, as the flow's target of the same name
c0-floorplan c0-place c0-cts c0-global-route c0-route c0-gds: c0-%: c0-synth
	$(C0_FLOW) $*

c0-step-%:
	$(C0_FLOW) flow-step-$*

c0-classes-%:
	$(C0_FLOW) flow-step-run RUN_SCRIPT=$(CURDIR)/flow/path_classes_run.tcl RUN_LOG_NAME_STEM=classes_$* \
		PATH_CLASSES_STAGE=$* PATH_CLASSES_LIB=$(CURDIR)/flow/path_classes.tcl \
		PATH_CLASSES_FILE=$(C0_REPORTS)/path_classes_$*.txt
	cat $(C0_REPORTS)/path_classes_$*.txt

# the project's own checks on C0's routed results: scan shift through every
# chain, four-state reset of the final and synthesized netlists, the layout
# targets (spares held to 2%), A0's pins, and equivalence of the routed
# netlist with C0's RTL
C0_CHECK = $(CHECK_MAKE) CHECK_RESULTS=$(C0_RESULTS) CHECK_SYNTH_NETLIST=$(C0_NETLIST) \
	CHECK_WORK=$(CHECK_DIR)/c0 CHECK_REVISION=c0

.PHONY: check-c0 check-c0-pins check-c0-scan check-c0-xprop check-c0-layout c0-equiv

check-c0: check-c0-pins check-c0-scan check-c0-xprop check-c0-layout c0-equiv check-c0-scan-enable-slew

check-c0-scan check-c0-xprop check-c0-layout: check-c0-%:
	$(C0_CHECK) check-$*

check-c0-pins:
	@test -s $(A0_FINAL_DEF) -a -s $(C0_RESULTS)/6_final.def \
		|| { echo "FAIL pins: A0's or C0's final DEF is missing"; exit 1; }
	@$(PYTHON) scripts/pin_placement.py compare $(A0_FINAL_DEF) $(C0_RESULTS)/6_final.def

c0-equiv: $(C0_TREE)/design.json
	@mkdir -p $(C0)
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(C0_RESULTS)/6_final.v \
		EQUIV_FINAL_RTL="$$(echo $(C0_TREE)/rtl/*.v)" EQUIV_FINAL_DIR=$(C0)/equiv > $(C0)/equiv.log 2>&1; then \
		echo "PASS c0 equivalence: the routed netlist equals C0's RTL (log $(C0)/equiv.log)"; \
	else \
		echo "FAIL c0 equivalence: the routed netlist is not proven equal to C0's RTL (log $(C0)/equiv.log)"; exit 1; \
	fi

# C0's constraints and taps on its placed layout, before routing
C0_SIGNOFF_CONFIG := signoff/nse_engine_c0.toml

.PHONY: c0-signoff-early
c0-signoff-early: c0-place
	signoff run $(C0_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(C0_RESULTS)/3_place.odb.def --out build/signoff/c0_early

# C0's scan enable tree: the routed ECO stage lifts the case analysis of
# scan_en while it counts and mends slew, and this check holds the flow's
# reading of the tree's slowest pins to the sign-off timer's on C0's own
# reference (the grade's check, with C0's results and reference)
C0_SLEW_REFERENCE := flow/scan_enable_slew_c0.txt
C0_SLEW_VARIABLES = SLEW_LEVEL_RESULTS=$(C0_RESULTS) SLEW_LEVEL_LOGS=$(C0_LOGS) 'SLEW_LEVEL_FLOW=$(C0_FLOW)' \
	SCAN_ENABLE_SLEW_REFERENCE=$(C0_SLEW_REFERENCE) SCAN_ENABLE_SLEW_REPORT=$(C0_REPORTS)/scan_enable_slew.txt
# the reference: a sign-off run of C0 (the committed file: run T-C0-3, the
# timing checks alone on layout C0-3), and the drivers of the two slowest
# nets of the tree at SS
C0_SLEW_RUN ?= build/signoff/nse_engine_c0
C0_SLEW_RUN_NAME ?= in build/signoff/nse_engine_c0
C0_SLEW_DRIVERS ?= rebuffer15910 rebuffer15841

.PHONY: check-c0-scan-enable-slew c0-scan-enable-slew-reference

check-c0-scan-enable-slew:
	@$(MAKE) --no-print-directory check-g1066-scan-enable-slew $(C0_SLEW_VARIABLES)

c0-scan-enable-slew-reference: $(C0_FUNC_SDC)
	@$(MAKE) --no-print-directory g1066-scan-enable-slew-reference SCAN_ENABLE_SLEW_REFERENCE=$(C0_SLEW_REFERENCE) \
		G1066_SLEW_RUN=$(C0_SLEW_RUN) 'G1066_SLEW_RUN_NAME=$(C0_SLEW_RUN_NAME)' 'G1066_SLEW_DRIVERS=$(C0_SLEW_DRIVERS)' \
		G1066_SLEW_SDC=$(C0_FUNC_SDC) G1066_SLEW_TARGET=c0-scan-enable-slew-reference

# worst setup and hold slack at each class of clock gate's enable, on a
# sign-off run of C0 at one corner (SS or FF), written to the run's folder
C0_GATE_RUN ?= build/signoff/nse_engine_c0
C0_GATE_CORNER ?= SS
C0_GATE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_$(C0_GATE_CORNER)_nldm_2[12]*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: c0-gate-enable-slack
c0-gate-enable-slack: $(C0_FUNC_SDC)
	@test $(words $(C0_GATE_LIBS)) -eq 17 || { echo "FAIL gate enable slack: $(words $(C0_GATE_LIBS)) libraries for $(C0_GATE_CORNER)"; exit 1; }
	@GATE_RUN=$(C0_GATE_RUN) GATE_CORNER=$(C0_GATE_CORNER) GATE_LIBS='$(C0_GATE_LIBS)' GATE_SDC=$(C0_FUNC_SDC) \
		openroad -no_splash -no_init -threads 2 -exit scripts/gate_enable_slack.tcl > $(C0_GATE_RUN)/gate_enable_slack_$(C0_GATE_CORNER).log 2>&1; \
	status=$$?; grep -v '^\[' $(C0_GATE_RUN)/gate_enable_slack_$(C0_GATE_CORNER).log; \
	test $$status -eq 0 && grep -q '^GATE ENABLE SLACK DONE' $(C0_GATE_RUN)/gate_enable_slack_$(C0_GATE_CORNER).log \
		|| { echo "FAIL gate enable slack: see $(C0_GATE_RUN)/gate_enable_slack_$(C0_GATE_CORNER).log"; exit 1; }

# C0's routed layout picture for the documents
.PHONY: c0-route-image
c0-route-image:
	mkdir -p doc/images
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(C0_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/routed_c0_full.png \
		IMAGE_LAYERS='M2 M3 M4 M5 M6 M7' QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	klayout -b -rd source=$(FLOW_WORK)/routed_c0_full.png -rd target=doc/images/routed_c0.png -rd width=640 \
		-rd 'comment=Routed layout of nse_engine revision C0, made by make c0-route-image from the final DEF' -r flow/image_scale.py
