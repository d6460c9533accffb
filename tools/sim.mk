# testbench runs with poppy (four-state) and with verilator (two-state, as sign-off runs it)

SIM_DIR := $(BUILD)/sim
SIM_RUNS ?= workload saturate stream_offsets radius corrupt ahb core_reset fabric_reset both_resets config backpressure
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.1111
# folders of the testbench's include files, for a tree whose bench has them
SIM_INCLUDES ?=
SIM_RAM_MODEL := $(SIM_DIR)/fakeram_256x128.v
SIM_CELL_MODEL := $(SIM_DIR)/kit_cells.v
SIM_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(SIM_RAM_MODEL) $(SIM_CELL_MODEL) \
	tb/nse_engine_tb.sv

.PHONY: sim sim-verilator

# the kit's bank model ORs each write into the old word; the copy stores the word
$(SIM_RAM_MODEL): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	mkdir -p $(SIM_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# the clock gate cell without its timing block, whose delayed inputs would stay undriven
$(SIM_CELL_MODEL): $(SIM_KIT_SEQ)
	mkdir -p $(SIM_DIR)
	sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' $< > $@
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $< | sed '/specify/,/endspecify/d' \
	  | sed 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/' >> $@
	grep -q 'delayed_CLK = CLK' $@

$(SIM_DIR)/files.f: $(SIM_SOURCES)
	printf '%s\n' $(SIM_SOURCES) > $@

sim: $(SIM_DIR)/files.f
	failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  poppy sim -f $(SIM_DIR)/files.f $(addprefix -I,$(SIM_INCLUDES)) --top nse_engine_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --timescale 1ns/1ps +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "sim: $$run PASS"; \
	  else echo "sim: $$run FAIL ($$log)"; grep -m 3 'BENCH FAIL\|Error\|error' $$log; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

$(SIM_DIR)/verilator/Vnse_engine_tb: $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module nse_engine_tb \
	  $(addprefix -I,$(SIM_INCLUDES)) -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) $(SIM_SOURCES) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/verilator_build.log; exit 1)

sim-verilator: $(SIM_DIR)/verilator/Vnse_engine_tb
	failed=""; start=$$(date +%s); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$run.log; \
	  $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "sim: $$run PASS"; \
	  else echo "sim: $$run FAIL ($$log)"; grep -m 3 'BENCH FAIL\|Error' $$log; failed="$$failed $$run"; fi; \
	done; \
	echo "sim: every run took $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed"

# the workload with the bus monitor as a second top, which dumps the buses to a VCD
# $(call idle_toggles_simulate,FILE_LIST,VCD,LOG)
idle_toggles_simulate = poppy sim -f $(1) --top nse_engine_tb --top bus_idle_dump --seed $(SIM_SEED) \
	--threads $(IDLE_SIM_THREADS) --timescale 1ns/1ps +test=workload +period_ns=$(SIM_PERIOD_NS) \
	+bus_idle_vcd=$(2) > $(3) 2>&1
