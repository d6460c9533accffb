FLOW_WORK := $(CURDIR)/build/flow
# a derivative runs in a variant folder of its own with its own settings file;
# A0 is the flow's base variant
FLOW_VARIANT_NAME ?= base
FLOW_CONFIG ?= flow/config.mk
# further files that a variant's settings read at the floorplan
FLOW_FLOORPLAN_INPUTS ?= flow/pins_a0.tcl
# and at detailed routing
FLOW_ROUTE_INPUTS ?= flow/eco_hold.tcl flow/eco_power.tcl flow/switching_cases.tcl
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/nse_engine/$(FLOW_VARIANT_NAME)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/nse_engine/$(FLOW_VARIANT_NAME)
NETLIST ?= build/synth/nse_engine.v
CONSTRAINTS ?= constraints/nse_engine_func.sdc
SHIFT_CONSTRAINTS ?= constraints/nse_engine_shift.sdc

# the platform sets DONT_USE_CELLS outright, so the list is given on the
# command line. it leaves out the platform's ban on scan flops and clock gates,
# which repair must be free to size.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

FLOW_THREADS ?= 8

FLOW_RUN = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	$(if $(filter-out base,$(FLOW_VARIANT_NAME)),FLOW_VARIANT=$(FLOW_VARIANT_NAME)) \
	NUM_CORES=$(FLOW_THREADS) NETLIST_FILE=$(abspath $(NETLIST)) CONSTRAINTS_FILE=$(abspath $(CONSTRAINTS)) \
	SHIFT_CONSTRAINTS_FILE=$(abspath $(SHIFT_CONSTRAINTS)) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
CTS_STAGES := 4_1_cts 4_cts
ROUTE_STAGES := 5_1_grt 5_2_route 5_3_fillcell 5_route

.PHONY: floorplan place cts global-route route gds check-floorplan place-image route-image run-summary

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# floorplan, scan flops, macros, taps and power grid
# the netlist is copied in as if synthesis had run in the flow, and every
# later stage is cleared, since make is told to leave those copies alone.
$(FLOW_RESULTS)/2_floorplan.odb: $(NETLIST) $(CONSTRAINTS) flow/config.mk $(FLOW_CONFIG) $(FLOW_FLOORPLAN_INPUTS) flow/floorplan.tcl \
		flow/keep_registers.tcl flow/scan_swap.tcl flow/pdn.tcl flow/m7_reservation.tcl flow/parasitics.tcl
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(CONSTRAINTS) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_RUN) floorplan
	$(FLOW_RUN) $(addsuffix .odb.def,$(FLOORPLAN_STAGES))

# global placement with pins, spare groups, scan chains, repair and
# legalization
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/pins.tcl flow/supply_connect.tcl \
		flow/place_report.tcl flow/spares_and_scan.tcl flow/clock_port.tcl flow/spare_cells.tcl flow/scan_chains.tcl \
		flow/scan_enable_tree.tcl
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_REPORTS)/3_* $(FLOW_RESULTS)/scan_chains.txt
	$(FLOW_RUN) place
	$(FLOW_RUN) $(addsuffix .odb.def,$(PLACE_STAGES))
	$(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	test -s $(FLOW_REPORTS)/3_place_worst_paths.txt -a -s $(FLOW_REPORTS)/3_place_congestion.rpt
	cat $(FLOW_REPORTS)/3_place_worst_paths.txt

# clock trees, with the macros on the register tree, then timing repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl flow/timing_report.tcl
	rm -f $(FLOW_RESULTS)/[456]_* $(FLOW_REPORTS)/[456]_*
	$(FLOW_RUN) cts
	$(FLOW_RUN) $(addsuffix .odb.def,$(CTS_STAGES))
	test -s $(FLOW_REPORTS)/4_cts_tree.rpt
	sed -n '/before repair/,/^Clock/p;/after the tree, repair/,/^Clock/p' $(FLOW_REPORTS)/4_cts_tree.rpt

# global routing, with repair on its parasitics and a second hold repair in
# the shift mode. it stops on any overflow, so detailed routing starts only
# from a clean global route.
global-route: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(SHIFT_CONSTRAINTS) flow/global_route_post.tcl \
		flow/timing_report.tcl $(LAYOUT_GLOBAL_ROUTE_HOOK)
	rm -f $(FLOW_RESULTS)/[56]_* $(FLOW_REPORTS)/[56]_*
	$(FLOW_RUN) do-5_1_grt
	$(FLOW_RUN) 5_1_grt.odb.def
	test -s $(FLOW_REPORTS)/5_1_grt_timing.rpt
	sed -n '1,/^tns/p' $(FLOW_REPORTS)/5_1_grt_timing.rpt

# detailed routing, filler cells, and the final database and DEF
route: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROUTE_INPUTS) flow/final_checks.tcl flow/timing_report.tcl
	rm -f $(FLOW_RESULTS)/5_[23]_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*
	$(FLOW_RUN) route
	$(FLOW_RUN) $(addsuffix .odb.def,$(filter-out 5_1_grt,$(ROUTE_STAGES)))
	$(FLOW_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(FLOW_REPORTS)/6_final_checks.rpt
	cat $(FLOW_REPORTS)/6_final_checks.rpt

# layout for sign-off
gds: $(FLOW_RESULTS)/6_final.gds

# the stream writer stamps the time of the write into the file; zeroed, a rebuild gives the same bytes
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def scripts/gds_stamps.py
	$(FLOW_RUN) do-gds
	$(PYTHON) scripts/gds_stamps.py $@

# floorplan and scan targets held against the placed layout and the settings
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(FLOW_RESULTS)/3_place.odb.def CHECK_NETLIST=$(NETLIST) \
		CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# layout picture for the documents
place-image: $(FLOW_RESULTS)/3_place.odb
	mkdir -p doc/images
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(FLOW_RESULTS)/3_place.odb.def IMAGE_FILE=$(FLOW_WORK)/placed_full.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	klayout -b -rd source=$(FLOW_WORK)/placed_full.png -rd target=doc/images/placed.png -rd width=640 \
		-rd 'comment=Placed layout of nse_engine, made by make place-image from the placed DEF' -r flow/image_scale.py

route-image: $(FLOW_RESULTS)/6_final.def
	mkdir -p doc/images
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/routed_full.png \
		IMAGE_LAYERS='M2 M3 M4 M5 M6 M7' QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	klayout -b -rd source=$(FLOW_WORK)/routed_full.png -rd target=doc/images/routed.png -rd width=640 \
		-rd 'comment=Routed layout of nse_engine, made by make route-image from the final DEF' -r flow/image_scale.py

# one step of the stock flow by its own target name, such as do-6_report
flow-step-%:
	$(FLOW_RUN) $*

# figures of the last run, for the table of runs
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/nse_engine/$(FLOW_VARIANT_NAME)

run-summary:
	$(PYTHON) flow/run_summary.py $(FLOW_LOGS) $(FLOW_REPORTS)
