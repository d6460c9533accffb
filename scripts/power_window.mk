# power and IR drop over the workload's saturated window, each level in a
# folder of its own (the configurations take the window from [power]); then
# B0's breakdown by unit, class and kind from its window run
WINDOW_JOBS ?= 4
WINDOW_CONFIG_a0 = $(SIGNOFF_CONFIG)
WINDOW_CONFIG_b0 = $(SIGNOFF_B0_CONFIG)
WINDOW_CONFIG_g1066 = $(G1066_SIGNOFF_CONFIG)
WINDOW_CONFIG_c0 = $(C0_SIGNOFF_CONFIG)
WINDOW_LAYOUT_a0 := gds bump-sources-current-a0
WINDOW_LAYOUT_b0 := b0-gds bump-sources-current-b0
WINDOW_LAYOUT_g1066 := g1066-gds bump-sources-current-g1066
WINDOW_LAYOUT_c0 := c0-gds

.PHONY: power-window power-window-% power-breakdown-b0 power-breakdown-c0 check-power-breakdown

power-window: power-window-a0 power-window-b0 power-window-g1066

power-window-%:
	$(MAKE) --no-print-directory $(WINDOW_LAYOUT_$*)
	signoff run $(WINDOW_CONFIG_$*) --only power,ir -j $(WINDOW_JOBS) --out build/signoff/win_$*

BREAKDOWN_DIR ?= build/breakdown/b0
BREAKDOWN_RUN ?= build/signoff/win_b0
BREAKDOWN_NETLIST ?= $(B0_RESULTS)/6_final.v
BREAKDOWN_LIMITS ?= signoff/nse_engine.limits.toml
BREAKDOWN_LIBS := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,$(group)_$(vt)_TT_nldm_*.lib*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

power-breakdown-b0: clock-activity-b0
	@test -s $(BREAKDOWN_RUN)/power/instances.tsv || { echo "FAIL power breakdown: no window run in $(BREAKDOWN_RUN)"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_RUN)/power/instances.tsv $(BREAKDOWN_NETLIST) $(BREAKDOWN_DIR) \
		--report $(BREAKDOWN_RUN)/report.json --activity $(BREAKDOWN_RUN)/activity/activity.tcl \
		--limits $(BREAKDOWN_LIMITS) --liberty $(BREAKDOWN_LIBS) \
		--flops $(CLOCK_DIR)/flops.tsv --clock-only $(CLOCK_DIR)/trace/clock_only_power.tsv

# the same breakdown of a C0 layout's power run (C0_POWER_RUN, by default the
# window run of the released layout), with C0's 267 clock gates
C0_POWER_RUN ?= build/signoff/win_c0
C0_BREAKDOWN_DIR ?= build/breakdown/c0

power-breakdown-c0:
	$(MAKE) --no-print-directory power-breakdown-b0 BREAKDOWN_DIR=$(C0_BREAKDOWN_DIR) BREAKDOWN_RUN=$(C0_POWER_RUN) \
		BREAKDOWN_NETLIST=$(C0_POWER_RUN)/layout/final.v BREAKDOWN_LIMITS=signoff/nse_engine_c0.limits.toml \
		CLOCK_DIR=$(C0_BREAKDOWN_DIR)/clock CLOCK_RUN=$(C0_POWER_RUN) CLOCK_GATES=267 CLOCK_REPORT_ARGS=--group-by-gate

# self-test of the grouping on a small made-up design
check-power-breakdown:
	PYTHON=$(PYTHON) sh tests/power_breakdown/test_power_breakdown.sh
