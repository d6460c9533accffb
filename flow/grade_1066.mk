# speed grade 1066: B0's function at clk_core 0.9375 ns, a full-mask
# derivative in A0's tile. Its sources are a copy of the tree with the patches
# of eco/ and then the grade's own patches of grade/ applied; it is
# synthesized at its own period and laid out in the flow variant g1066.
G1066 := $(BUILD)/g1066
G1066_TREE := $(G1066)/tree
G1066_PATCHES := $(sort $(wildcard grade/*.patch))
G1066_FUNC_SDC := constraints/nse_engine_1066_func.sdc
G1066_SHIFT_SDC := constraints/nse_engine_1066_shift.sdc
G1066_SYNTH := $(G1066)/synth
G1066_NETLIST := $(G1066_SYNTH)/nse_engine.v
G1066_CONFIG := flow/config_1066.mk
# the flow variant's name; a trial of a change may run under another
G1066_VARIANT ?= g1066
G1066_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT_NAME=$(G1066_VARIANT) FLOW_CONFIG=$(G1066_CONFIG) FLOW_FLOORPLAN_INPUTS=flow/pins_a0.tcl \
	FLOW_ROUTE_INPUTS="flow/eco_hold.tcl flow/eco_power.tcl flow/switching_cases.tcl" \
	NETLIST=$(G1066_NETLIST) CONSTRAINTS=$(G1066_FUNC_SDC) SHIFT_CONSTRAINTS=$(G1066_SHIFT_SDC)
G1066_RESULTS := $(FLOW_WORK)/results/asap7/nse_engine/$(G1066_VARIANT)

.PHONY: g1066-tree g1066-synth g1066-floorplan g1066-place g1066-cts g1066-global-route g1066-route g1066-gds g1066-step-%

g1066-tree: $(G1066_TREE)/design.json

$(G1066_TREE)/design.json: $(B0_PATCHES) $(G1066_PATCHES) $(B0_COPIED) scripts/relocate_design.py
	rm -rf $(G1066_TREE)
	mkdir -p $(G1066_TREE)
	cp -r design.json rtl models tb tests $(G1066_TREE)/
	for patch in $(B0_PATCHES) $(G1066_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(G1066_TREE) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $@ $(G1066_TREE) --clock clk_core=0.9375 \
		--flow-config $(G1066_CONFIG) --sdc $(G1066_FUNC_SDC)

g1066-synth: $(G1066_TREE)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G1066_SYNTH) SYNTH_SDC=$(G1066_FUNC_SDC) \
		SYNTH_RTL="$$(echo $(G1066_TREE)/rtl/*.v)"

# each layout stage of the grade, as the flow's target of the same name
g1066-floorplan g1066-place g1066-cts g1066-global-route g1066-route g1066-gds: g1066-%: g1066-synth
	$(G1066_FLOW) $*

g1066-step-%:
	$(G1066_FLOW) flow-step-$*

# the grade's path classes on a saved stage (3_place, 4_cts, 5_1_grt or
# 6_final), written to the stage's reports as path_classes_STAGE.txt
G1066_REPORTS := $(FLOW_WORK)/reports/asap7/nse_engine/$(G1066_VARIANT)
G1066_LOGS := $(FLOW_WORK)/logs/asap7/nse_engine/$(G1066_VARIANT)

g1066-classes-%:
	$(G1066_FLOW) flow-step-run RUN_SCRIPT=$(CURDIR)/flow/path_classes_run.tcl RUN_LOG_NAME_STEM=classes_$* \
		PATH_CLASSES_STAGE=$* PATH_CLASSES_LIB=$(CURDIR)/flow/path_classes.tcl \
		PATH_CLASSES_FILE=$(G1066_REPORTS)/path_classes_$*.txt
	cat $(G1066_REPORTS)/path_classes_$*.txt

# the project's own checks on the grade's routed results: scan shift through
# every chain, four-state reset of the final and synthesized netlists, the
# layout targets (spares held to 2%), and equivalence of the routed netlist
# with the grade's RTL
G1066_CHECK = $(CHECK_MAKE) CHECK_RESULTS=$(G1066_RESULTS) CHECK_SYNTH_NETLIST=$(G1066_NETLIST) \
	CHECK_WORK=$(CHECK_DIR)/g1066 CHECK_REVISION=g1066

.PHONY: check-g1066 check-g1066-macro-straps check-g1066-pins pins-a0 check-pins-a0 check-g1066-scan check-g1066-xprop check-g1066-layout g1066-equiv

check-g1066: check-g1066-pins check-g1066-scan check-g1066-xprop check-g1066-layout check-g1066-macro-straps g1066-equiv \
	check-g1066-scan-enable-slew

# the grade's own M5 straps over every macro, in its routed DEF: inside the
# pins' span, on M5 tracks, with vias down to the pins and up to M6, at least
# 7 of each rail over a stack macro and 12 over a bank macro (the core grid's
# crossing straps take the place of up to two)
G1066_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

check-g1066-macro-straps:
	@$(PYTHON) scripts/check_macro_straps.py $(G1066_RESULTS)/6_final.def $(addprefix --lef ,$(G1066_MACRO_LEFS)) \
		--min fakeregfile_128x64=7 --min fakeram_256x128=12

check-g1066-scan check-g1066-xprop check-g1066-layout: check-g1066-%:
	$(G1066_CHECK) check-$*

# the scan enable tree's slew on the routed database and its extraction, as
# the routed ECO stage reads it with the case analysis of scan_en lifted,
# held to the sign-off timer's reading of the same pins at SS. The flow's
# extraction reads these nets up to about 3% slower than sign-off's, so 5% is
# allowed either way.
SLEW_SWITCHING_PORTS ?= scan_en
SCAN_ENABLE_SLEW_REFERENCE ?= flow/scan_enable_slew_1066.txt
SCAN_ENABLE_SLEW_TOLERANCE := 5
SCAN_ENABLE_SLEW_REPORT ?= $(G1066_REPORTS)/scan_enable_slew.txt
# the level whose routed results are read (C0 sets these to its own)
SLEW_LEVEL_RESULTS ?= $(G1066_RESULTS)
SLEW_LEVEL_LOGS ?= $(G1066_LOGS)
SLEW_LEVEL_FLOW ?= $(G1066_FLOW)

.PHONY: check-g1066-scan-enable-slew check-g1066-scan-enable-slew-faults g1066-scan-enable-slew-reference

check-g1066-scan-enable-slew:
	@rm -f $(SCAN_ENABLE_SLEW_REPORT)
	@test -s $(SLEW_LEVEL_RESULTS)/6_final.odb -a -s $(SLEW_LEVEL_RESULTS)/6_final.spef \
		|| { echo "FAIL scan enable slew: the level's final database or its extraction is missing"; exit 1; }
	@$(SLEW_LEVEL_FLOW) flow-step-run RUN_SCRIPT=$(CURDIR)/flow/scan_enable_slew.tcl RUN_LOG_NAME_STEM=scan_enable_slew \
		ECO_SLEW_SWITCHING_PORTS='$(SLEW_SWITCHING_PORTS)' SCAN_ENABLE_SLEW_REFERENCE=$(abspath $(SCAN_ENABLE_SLEW_REFERENCE)) \
		SCAN_ENABLE_SLEW_TOLERANCE=$(SCAN_ENABLE_SLEW_TOLERANCE) SCAN_ENABLE_SLEW_REPORT=$(abspath $(SCAN_ENABLE_SLEW_REPORT)) > /dev/null 2>&1 \
		|| echo "scan enable slew: the timer stopped, see $(SLEW_LEVEL_LOGS)/scan_enable_slew.log"
	@test -s $(SCAN_ENABLE_SLEW_REPORT) || { echo "FAIL scan enable slew: no report, see $(SLEW_LEVEL_LOGS)/scan_enable_slew.log"; exit 1; }
	@cat $(SCAN_ENABLE_SLEW_REPORT)
	@tail -n 1 $(SCAN_ENABLE_SLEW_REPORT) | grep -q '^PASS scan enable slew'

# the same check must fail with the flow's old setting, where no case
# analysis is lifted, and on a reference that names a pin the layout lacks
G1066_SLEW_FAULTS := $(G1066)/slew_faults

check-g1066-scan-enable-slew-faults:
	@mkdir -p $(G1066_SLEW_FAULTS)
	@cp $(SCAN_ENABLE_SLEW_REFERENCE) $(G1066_SLEW_FAULTS)/missing_pin_reference.txt
	@echo "rebuffer_absent/Y 130.0" >> $(G1066_SLEW_FAULTS)/missing_pin_reference.txt
	@missed=""; \
	for fault in old_setting missing_pin; do \
	  case $$fault in \
	    old_setting) arguments="SLEW_SWITCHING_PORTS="; says="FAIL scan enable slew: 5 of 5 pins";; \
	    missing_pin) arguments="SCAN_ENABLE_SLEW_REFERENCE=$(G1066_SLEW_FAULTS)/missing_pin_reference.txt"; says="rebuffer_absent/Y .* FAIL no such pin";; \
	  esac; \
	  log=$(G1066_SLEW_FAULTS)/$$fault.log; \
	  if $(MAKE) --no-print-directory check-g1066-scan-enable-slew $$arguments \
	      SCAN_ENABLE_SLEW_REPORT=$(abspath $(G1066_SLEW_FAULTS))/$$fault.txt > $$log 2>&1; then \
	    echo "FAIL fault $$fault: the check passed, see $$log"; missed="$$missed $$fault"; \
	  elif ! grep -q "$$says" $$log; then \
	    echo "FAIL fault $$fault: the check failed without '$$says', see $$log"; missed="$$missed $$fault"; \
	  else \
	    echo "PASS fault $$fault: $$(grep -m 1 "$$says" $$log)"; \
	  fi; \
	done; \
	test -z "$$missed"

# the reference, read by the sign-off timer's own engine on a sign-off run's
# layout and SS extraction (the grade's last full run by default; the
# committed file is run T-G-7, the timing checks alone on layout G-7), and the
# drivers of the two slowest nets of the tree at SS; the run's worst slew pin
# must read as its report gives it
G1066_SLEW_RUN ?= build/signoff/nse_engine_1066
G1066_SLEW_RUN_NAME ?= in build/signoff/nse_engine_1066
G1066_SLEW_DRIVERS ?= rebuffer15712 rebuffer15530
G1066_SLEW_SDC ?= $(G1066_FUNC_SDC)
G1066_SLEW_TARGET ?= g1066-scan-enable-slew-reference
G1066_SLEW_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

g1066-scan-enable-slew-reference:
	@mkdir -p $(G1066)
	@SLEW_SIGNOFF_RUN=$(G1066_SLEW_RUN) SLEW_RUN_NAME='$(G1066_SLEW_RUN_NAME)' SLEW_SDC=$(G1066_SLEW_SDC) SLEW_TARGET=$(G1066_SLEW_TARGET) \
		SLEW_DRIVERS='$(G1066_SLEW_DRIVERS)' SLEW_LIBS='$(G1066_SLEW_LIBS)' SLEW_REFERENCE=$(SCAN_ENABLE_SLEW_REFERENCE) \
		openroad -no_splash -no_init -threads 4 -exit scripts/scan_enable_slew_reference.tcl > $(G1066)/scan_enable_slew_reference.log 2>&1 \
		|| { echo "FAIL scan enable slew reference: see $(G1066)/scan_enable_slew_reference.log"; exit 1; }
	@cat $(SCAN_ENABLE_SLEW_REFERENCE)

g1066-equiv: $(G1066_TREE)/design.json
	@mkdir -p $(G1066)
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(G1066_RESULTS)/6_final.v \
		EQUIV_FINAL_RTL="$$(echo $(G1066_TREE)/rtl/*.v)" EQUIV_FINAL_DIR=$(G1066)/equiv > $(G1066)/equiv.log 2>&1; then \
		echo "PASS g1066 equivalence: the routed netlist equals the grade's RTL (log $(G1066)/equiv.log)"; \
	else \
		echo "FAIL g1066 equivalence: the routed netlist is not proven equal to the grade's RTL (log $(G1066)/equiv.log)"; exit 1; \
	fi


# the grade's constraints and taps on its placed layout, before routing
G1066_SIGNOFF_CONFIG := signoff/nse_engine_1066.toml

.PHONY: g1066-signoff-early
g1066-signoff-early: g1066-place
	signoff run $(G1066_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(G1066_RESULTS)/3_place.odb.def --out build/signoff/g1066_early

# A0's pins, which the grade's floorplan places (flow/pins_a0.tcl, written
# from A0's final DEF by make pins-a0); check-pins-a0 holds the committed
# file to A0's layout, and check-g1066-pins the grade's routed pins to A0's
A0_FINAL_DEF := $(FLOW_WORK)/results/asap7/nse_engine/base/6_final.def

pins-a0:
	test -s $(A0_FINAL_DEF)
	$(PYTHON) scripts/pin_placement.py write $(A0_FINAL_DEF) flow/pins_a0.tcl

check-pins-a0:
	@test -s $(A0_FINAL_DEF) || { echo "FAIL pins_a0: $(A0_FINAL_DEF) is missing"; exit 1; }
	@mkdir -p $(G1066)
	@$(PYTHON) scripts/pin_placement.py write $(A0_FINAL_DEF) $(G1066)/pins_a0.tcl
	@cmp -s $(G1066)/pins_a0.tcl flow/pins_a0.tcl && echo "PASS pins_a0: the committed pin commands are A0's" \
		|| { echo "FAIL pins_a0: flow/pins_a0.tcl differs from A0's final DEF"; exit 1; }

check-g1066-pins:
	@test -s $(A0_FINAL_DEF) -a -s $(G1066_RESULTS)/6_final.def \
		|| { echo "FAIL pins: A0's or the grade's final DEF is missing"; exit 1; }
	@$(PYTHON) scripts/pin_placement.py compare $(A0_FINAL_DEF) $(G1066_RESULTS)/6_final.def
