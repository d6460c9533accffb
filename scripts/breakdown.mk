# toggle rates of B0's wide buses on the workload's idle slots, in a patched
# copy of the tree of its own
IDLE_DIR := $(BUILD)/idle_toggles
IDLE_TREE := $(IDLE_DIR)/tree
IDLE_BUSES := scripts/bus_idle_buses.txt
IDLE_SIM_THREADS ?= 4
IDLE_RAM_MODEL ?= $(IDLE_DIR)/fakeram_256x128_hold.v
IDLE_SOURCES = $(addprefix $(IDLE_TREE)/,$(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v))) \
	$(IDLE_RAM_MODEL) $(SIM_CELL_MODEL) $(IDLE_TREE)/tb/nse_engine_tb.sv $(IDLE_DIR)/bus_idle_dump.sv

.PHONY: idle-toggles check-bus-idle-toggles

idle-toggles: $(IDLE_DIR)/idle_toggles.tsv

$(IDLE_TREE)/design.json: $(B0_PATCHES) $(B0_COPIED) $(wildcard tests/cases/*)
	rm -rf $(IDLE_TREE)
	mkdir -p $(IDLE_TREE)
	cp -r design.json rtl models tb tests $(IDLE_TREE)/
	for patch in $(B0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(IDLE_TREE) < $$patch || exit 1; done

# the bank model drives x on the cycle after a cycle without chip enable; idle
# toggles need a word there, so this copy keeps the last one
$(IDLE_DIR)/fakeram_256x128_hold.v: $(SIM_RAM_MODEL)
	mkdir -p $(IDLE_DIR)
	sed "s/rd_out <= 'x;/rd_out <= rd_out;/" $< > $@
	grep -q 'rd_out <= rd_out;' $@
	! grep -q "rd_out <= 'x" $@

$(IDLE_DIR)/bus_idle_dump.sv: $(IDLE_BUSES) scripts/bus_idle_toggles.py
	mkdir -p $(IDLE_DIR)
	$(PYTHON) scripts/bus_idle_toggles.py monitor $(IDLE_BUSES) $@

$(IDLE_DIR)/files.f: $(IDLE_TREE)/design.json $(IDLE_SOURCES)
	printf '%s\n' $(abspath $(IDLE_SOURCES)) > $@

# the bench reads its cases relative to the folder it runs in
$(IDLE_DIR)/workload.log: $(IDLE_DIR)/files.f
	rm -f $@ $(IDLE_DIR)/workload.vcd
	cd $(IDLE_TREE) && $(call idle_toggles_simulate,$(abspath $<),$(abspath $(IDLE_DIR)/workload.vcd),$(abspath $@).run)
	mv $@.run $@

$(IDLE_DIR)/idle_toggles.tsv: $(IDLE_DIR)/workload.log scripts/bus_idle_toggles.py $(IDLE_BUSES)
	$(PYTHON) scripts/bus_idle_toggles.py count $(IDLE_BUSES) --log $< --vcd $(IDLE_DIR)/workload.vcd --out $@

# the counting script on a hand-made dump, and on bad inputs that must fail
check-bus-idle-toggles:
	PYTHON=$(PYTHON) sh tests/bus_idle_toggles/test_bus_idle_toggles.sh

# B0's clock network and register activity over the window, on the sign-off
# power run's own layout copy, parasitics, activity and macro views; another
# level's run is read with CLOCK_RUN, CLOCK_DIR and CLOCK_GATES set
CLOCK_DIR ?= $(BUILD)/breakdown/clock
CLOCK_RUN ?= build/signoff/win_b0
CLOCK_LIBS := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(group)_$(vt)_TT_nldm_*.lib*)))) \
	$(CLOCK_RUN)/power/macro0.lib $(CLOCK_RUN)/power/macro1.lib
CLOCK_GATES ?= 74
# levels with several gates in one scope name each gate's group by the gate
CLOCK_REPORT_ARGS ?=
CLOCK_THREADS ?= 4
CLOCK_TIMEOUT ?= 1800

.PHONY: clock-activity-b0 check-clock-activity

clock-activity-b0: $(CLOCK_DIR)/clock_split.tsv

$(CLOCK_DIR)/activity.tsv: $(CLOCK_RUN)/activity/activity.tcl scripts/clock_activity.py
	mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/clock_activity.py activity $< $@

$(CLOCK_DIR)/trace/clock_only_power.tsv: $(CLOCK_DIR)/activity.tsv scripts/clock_activity.tcl \
		$(CLOCK_RUN)/layout/final.odb $(CLOCK_RUN)/parasitics/TT.spef $(CLOCK_RUN)/power/ports.sdc
	test $(words $(CLOCK_LIBS)) -eq 17
	rm -f $@
	@log=$(CLOCK_DIR)/trace.log; \
	CLOCK_LIBS="$(CLOCK_LIBS)" CLOCK_ODB=$(CLOCK_RUN)/layout/final.odb CLOCK_SPEF=$(CLOCK_RUN)/parasitics/TT.spef \
	CLOCK_PORTS_SDC=$(CLOCK_RUN)/power/ports.sdc CLOCK_ACTIVITY=$< CLOCK_OUT=$(CLOCK_DIR)/trace \
	  timeout $(CLOCK_TIMEOUT) openroad -no_splash -no_init -threads $(CLOCK_THREADS) -exit scripts/clock_activity.tcl > $$log 2>&1; \
	status=$$?; \
	grep -v 'STA-1212' $$log; \
	test $$status -eq 0 && grep -q '^CLOCK ACTIVITY DONE' $$log && test -s $@ \
	  || { echo "FAIL clock activity: exit $$status, see $$log"; exit 1; }

$(CLOCK_DIR)/clock_split.tsv: $(CLOCK_DIR)/trace/clock_only_power.tsv $(CLOCK_RUN)/power/instances.tsv $(CLOCK_RUN)/report.json
	$(PYTHON) scripts/clock_activity.py report --activity $(CLOCK_DIR)/activity.tsv --trace $(CLOCK_DIR)/trace \
	  --instances $(CLOCK_RUN)/power/instances.tsv --report $(CLOCK_RUN)/report.json --out $(CLOCK_DIR) \
	  --gates $(CLOCK_GATES) $(CLOCK_REPORT_ARGS) > $(CLOCK_DIR)/summary.txt || { cat $(CLOCK_DIR)/summary.txt; exit 1; }
	cat $(CLOCK_DIR)/summary.txt

# the scripts on a hand-made trace, and on bad inputs that must fail
check-clock-activity:
	PYTHON=$(PYTHON) sh tests/clock_activity/test_clock_activity.sh
