HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
A0_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK_TOOL ?= $(shell command -v openroad)
HANDOFF_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

# the stem of the project's constraints of a revision, whose files are
# constraints/STEM_func.sdc and constraints/STEM_shift.sdc
HANDOFF_SDC_BASE ?= nse_engine
# the flow settings that the sessions read
HANDOFF_CONFIG ?= flow/config.mk

# the top's M7 tracks over the block (integration notes, section M7
# reservation), each to be open over its width and the M7 spacing either side
HANDOFF_RESERVED_FIRST := 0.016
HANDOFF_RESERVED_PERIOD := 0.192
HANDOFF_RESERVED_CORRIDOR := 0.096

.PHONY: handoff handoff-a0 handoff-b0 handoff-g1066 handoff-c0 handoff-c1 check-xor check-lef-obstructions

# the revisions one after the other, to keep to the threads given
.NOTPARALLEL: handoff
handoff: handoff-a0 handoff-b0 handoff-g1066 handoff-c0 handoff-c1

# sessions
# the stock flow's run target gives each session the platform's file lists.
# $(call handoff_session,TOOL,REVISION,SCRIPT,LOG,VARIABLES)
handoff_session = start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(1) DESIGN_CONFIG=$(CURDIR)/$(HANDOFF_CONFIG) \
	  WORK_HOME=$(abspath $(HANDOFF_DIR)/work/$(2)) NUM_CORES=$(HANDOFF_THREADS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff_$(3).tcl RUN_LOG_NAME_STEM=$(4) $(5) > /dev/null \
	|| { echo "FAIL handoff $(2) $(4): see $(HANDOFF_DIR)/work/$(2)/logs/asap7/nse_engine/base/$(4).log"; exit 1; }; \
	echo "handoff $(2) $(4): $$(($$(date +%s) - start)) s"

# $(call gds_xor,A,B,REPORT)
gds_xor = $(HANDOFF_PYTHON) scripts/gds_xor.py $(1) $(2) $(3) --top nse_engine --layer-map $(HANDOFF_LAYER_MAP) \
	--jobs $(HANDOFF_THREADS)

# timing model constraints
# write_timing_model counts the driving cell of the clock ports into every
# arc, and the cells named are the slow corner's, so the model is written
# from a copy of the functional constraints without them
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/$(HANDOFF_SDC_BASE)_func_model.sdc

$(HANDOFF_MODEL_SDC): constraints/$(HANDOFF_SDC_BASE)_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# views of one revision
# each revision's views are made by a make of their own, which takes the
# revision's results folder on its command line, so that a folder set by an
# include read after this one still holds.
handoff-a0:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=a0 HANDOFF_RESULTS=$(A0_RESULTS)

handoff-b0:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=b0 HANDOFF_RESULTS=$(B0_RESULTS) \
	  HANDOFF_EXTRA=$(HANDOFF_DIR)/b0/gds_xor.txt HANDOFF_FUNC_SDC_EXTRA=constraints/nse_engine_b0_func.sdc

# the speed grade is a full-mask derivative with constraints of its own, so
# its views take them in both modes and its layout has no XOR against A0's
handoff-g1066:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=g1066 HANDOFF_RESULTS=$(G1066_RESULTS) \
	  HANDOFF_SDC_BASE=nse_engine_1066 HANDOFF_CONFIG=$(G1066_CONFIG)

# revision C0 is laid out anew with A0's constraints and its own addition;
# its timing models are compared port by port with A0's, which handoff-a0
# makes first
handoff-c0: handoff-a0
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=c0 HANDOFF_RESULTS=$(C0_RESULTS) \
	  HANDOFF_FUNC_SDC_EXTRA=constraints/nse_engine_c0_func.sdc HANDOFF_CONFIG=$(C0_CONFIG) \
	  HANDOFF_EXTRA=$(HANDOFF_DIR)/c0/ports_against_a0.txt

# revision C1 is the metal-only change of C0, with C0's constraints, and its
# GDS is held against C0's
handoff-c1:
	$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=c1 HANDOFF_RESULTS=$(C1_RESULTS) \
	  HANDOFF_FUNC_SDC_EXTRA=constraints/nse_engine_c0_func.sdc HANDOFF_CONFIG=$(C0_CONFIG) \
	  HANDOFF_EXTRA=$(HANDOFF_DIR)/c1/gds_xor.txt HANDOFF_BASE_RESULTS=$(C0_RESULTS)

ifdef HANDOFF_REVISION
HANDOFF_OUT := $(HANDOFF_DIR)/$(HANDOFF_REVISION)
HANDOFF_WORK := $(HANDOFF_DIR)/work/$(HANDOFF_REVISION)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_OUT)/nse_engine,.gds .v .lef _func.sdc _shift.sdc \
	_slow.lib _fast.lib _slow.spef _fast.spef)

.PHONY: handoff-views
handoff-views: $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/obstructions.txt $(addprefix $(HANDOFF_WORK)/sdc_compare_,func.txt shift.txt) $(HANDOFF_EXTRA)

# the project's constraints of a mode, and B0's own file in its functional mode
handoff_sdc_sources = $(abspath constraints/$(HANDOFF_SDC_BASE)_$(1).sdc $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC_EXTRA)))

# the final database, netlist and constraints are written ahead of the GDS,
# so the GDS stands for them all as a prerequisite
$(HANDOFF_OUT)/nse_engine.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/nse_engine.v: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	test -s $(HANDOFF_RESULTS)/6_final.v
	cp $(HANDOFF_RESULTS)/6_final.v $@

# constraints by mode, resolved on the routed block at both corners so that
# they read without the procedures that the project's constraints source;
# B0's functional constraints add its own file to A0's, and the speed grade
# has files of its own. The driving cells are named without the slow corner's
# library, so that they resolve at any corner.
$(HANDOFF_OUT)/nse_engine_%.sdc: constraints/$(HANDOFF_SDC_BASE)_%.sdc $(HANDOFF_FUNC_SDC_EXTRA) flow/handoff_sdc.tcl flow/handoff_load.tcl \
		$(HANDOFF_OUT)/nse_engine_slow.spef $(HANDOFF_OUT)/nse_engine_fast.spef
	mkdir -p $(@D)
	test -s $(HANDOFF_RESULTS)/6_final.odb
	$(call handoff_session,$(LAYOUT_TOOL),$(HANDOFF_REVISION),sdc,sdc_$*, \
	  HANDOFF_MODE=$* HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) \
	  HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_OUT)/nse_engine_slow.spef) \
	  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_OUT)/nse_engine_fast.spef) \
	  HANDOFF_SDC_FILES="$(call handoff_sdc_sources,$*)" HANDOFF_SDC_OUT=$(abspath $@).tmp)
	sed -E 's/^(set_driving_cell) -library [^ ]+ /\1 /' $@.tmp > $@.tmp2
	! grep -q -- '-library' $@.tmp2
	rm $@.tmp
	mv $@.tmp2 $@

# the hand-off constraints give every port path of the routed block the slack
# that the project's constraints give it, setup and hold at both corners
$(HANDOFF_WORK)/sdc_compare_%.txt: $(HANDOFF_OUT)/nse_engine_%.sdc flow/handoff_sdc_compare.tcl flow/handoff_load.tcl
	mkdir -p $(@D)
	$(call handoff_session,$(LAYOUT_TOOL),$(HANDOFF_REVISION),sdc_compare,sdc_compare_$*_project, \
	  HANDOFF_MODE=$* HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) \
	  HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_OUT)/nse_engine_slow.spef) \
	  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_OUT)/nse_engine_fast.spef) \
	  HANDOFF_SDC_FILES="$(call handoff_sdc_sources,$*)" HANDOFF_REPORT=$(abspath $(@D))/sdc_paths_$*_project.txt)
	$(call handoff_session,$(LAYOUT_TOOL),$(HANDOFF_REVISION),sdc_compare,sdc_compare_$*_handoff, \
	  HANDOFF_MODE=$* HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) \
	  HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_OUT)/nse_engine_slow.spef) \
	  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_OUT)/nse_engine_fast.spef) \
	  HANDOFF_SDC_FILES=$(abspath $<) HANDOFF_REPORT=$(abspath $(@D))/sdc_paths_$*_handoff.txt)
	@! grep -q ' 0 paths$$' $(@D)/sdc_paths_$*_project.txt || { echo "FAIL handoff $(HANDOFF_REVISION) $* constraints: a port side without paths"; exit 1; }
	@lines=$$(grep -vc ' paths$$' $(@D)/sdc_paths_$*_project.txt); \
	if cmp -s $(@D)/sdc_paths_$*_project.txt $(@D)/sdc_paths_$*_handoff.txt; then \
	  echo "PASS handoff $(HANDOFF_REVISION) $* constraints: $$lines port paths with the project's slack" | tee $@.tmp; \
	else \
	  echo "FAIL handoff $(HANDOFF_REVISION) $* constraints: port paths differ from the project's constraints:"; \
	  diff $(@D)/sdc_paths_$*_project.txt $(@D)/sdc_paths_$*_handoff.txt | head -10; exit 1; \
	fi
	@mv $@.tmp $@

$(HANDOFF_OUT)/nse_engine.lef: $(HANDOFF_RESULTS)/6_final.gds flow/handoff_abstract.tcl
	mkdir -p $(@D)
	test -s $(HANDOFF_RESULTS)/6_final.odb
	$(call handoff_session,$(LAYOUT_TOOL),$(HANDOFF_REVISION),abstract,abstract, \
	  HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) HANDOFF_LEF=$(abspath $@).tmp)
	mv $@.tmp $@

# the abstract's obstructions against the M7 reservation
$(HANDOFF_WORK)/obstructions.txt: $(HANDOFF_OUT)/nse_engine.lef scripts/lef_obstructions.py
	mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/lef_obstructions.py $< --macro nse_engine --layers M1 M2 M3 M4 M5 M6 M7 \
	  --reserved-layer M7 --first $(HANDOFF_RESERVED_FIRST) --period $(HANDOFF_RESERVED_PERIOD) \
	  --corridor $(HANDOFF_RESERVED_CORRIDOR) > $@.tmp; status=$$?; cat $@.tmp; \
	[ $$status -eq 0 ] || { echo "FAIL handoff $(HANDOFF_REVISION) obstructions"; exit 1; }
	@mv $@.tmp $@

# one session a corner, so that each model holds its own corner's delays
$(HANDOFF_OUT)/nse_engine_%.lib $(HANDOFF_OUT)/nse_engine_%.spef: $(HANDOFF_RESULTS)/6_final.gds \
		$(HANDOFF_MODEL_SDC) flow/handoff_views.tcl flow/config.mk
	mkdir -p $(@D)
	test -s $(HANDOFF_RESULTS)/6_final.odb
	$(call handoff_session,$(LAYOUT_TOOL),$(HANDOFF_REVISION),views,$*, \
	  HANDOFF_CORNER=$* HANDOFF_DB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) HANDOFF_LIB=$(abspath $(HANDOFF_OUT)/nse_engine_$*.lib).tmp \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_OUT)/nse_engine_$*.spef).tmp)
	mv $(HANDOFF_OUT)/nse_engine_$*.spef.tmp $(HANDOFF_OUT)/nse_engine_$*.spef
	mv $(HANDOFF_OUT)/nse_engine_$*.lib.tmp $(HANDOFF_OUT)/nse_engine_$*.lib

# every view read back by the open tools
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	mkdir -p $(@D)
	$(call handoff_session,$(HANDOFF_CHECK_TOOL),$(HANDOFF_REVISION),check,check, \
	  HANDOFF_FOLDER=$(abspath $(HANDOFF_OUT)) HANDOFF_WORK=$(abspath $(@D)))
	@grep '^PASS\|^FAIL' $(@D)/logs/asap7/nse_engine/base/check.log > $@.tmp
	@$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("nse_engine"); \
	  box = top.dbbox() if top is not None and top.is_top() else None; \
	  print(("PASS" if box else "FAIL") + f" gds: top cell nse_engine, {box} um")' \
	  $(HANDOFF_OUT)/nse_engine.gds >> $@.tmp
	@cat $@.tmp
	@grep -qx 'handoff views: 10 passed, 0 failed' $(@D)/logs/asap7/nse_engine/base/check.log \
	  && grep -q '^PASS gds' $@.tmp || { echo "FAIL handoff $(HANDOFF_REVISION) views"; exit 1; }
	@mv $@.tmp $@

# the metal-only revision against the first
$(HANDOFF_DIR)/b0/gds_xor.txt: $(A0_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.gds scripts/gds_xor.py
	mkdir -p $(@D)
	$(call gds_xor,$(A0_RESULTS)/6_final.gds,$(HANDOFF_RESULTS)/6_final.gds,$@.tmp)
	mv $@.tmp $@
# the metal-only revision of C0 against C0, whose results the command line gives
$(HANDOFF_DIR)/c1/gds_xor.txt: $(HANDOFF_BASE_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.gds scripts/gds_xor.py
	mkdir -p $(@D)
	$(call gds_xor,$(HANDOFF_BASE_RESULTS)/6_final.gds,$(HANDOFF_RESULTS)/6_final.gds,$@.tmp)
	mv $@.tmp $@
# each port's timing arcs in C0's models against A0's, at both corners
$(HANDOFF_DIR)/c0/ports_against_a0.txt: $(HANDOFF_DIR)/a0/nse_engine_slow.lib $(HANDOFF_DIR)/a0/nse_engine_fast.lib \
		$(HANDOFF_OUT)/nse_engine_slow.lib $(HANDOFF_OUT)/nse_engine_fast.lib scripts/lib_ports.py
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/lib_ports.py $(HANDOFF_DIR)/a0/nse_engine_slow.lib $(HANDOFF_DIR)/a0/nse_engine_fast.lib \
	  $(HANDOFF_OUT)/nse_engine_slow.lib $(HANDOFF_OUT)/nse_engine_fast.lib > $@.tmp
	tail -n 4 $@.tmp
	mv $@.tmp $@
endif

# XOR of any two layouts, read as they stand
XOR_A ?= $(A0_RESULTS)/6_final.gds
XOR_B ?= $(B0_RESULTS)/6_final.gds
XOR_REPORT ?= $(HANDOFF_DIR)/work/gds_xor.txt

check-xor:
	mkdir -p $(dir $(XOR_REPORT))
	$(call gds_xor,$(XOR_A),$(XOR_B),$(XOR_REPORT))

# self-test of the obstruction check on small abstracts
check-lef-obstructions:
	PYTHON=$(HANDOFF_PYTHON) sh tests/lef_obstructions/test_lef_obstructions.sh
