export DESIGN_NAME = nse_engine
export DESIGN_NICKNAME = nse_engine
export PLATFORM = asap7

HOOK_DIR := $(dir $(DESIGN_CONFIG))

# netlist and constraints, given by the make include. the constraints keep a
# name of their own, since the flow clears SDC_FILE after synthesis and the
# clock tree step reads them again.
export SYNTH_NETLIST_FILES = $(NETLIST_FILE)
export SDC_FILE = $(CONSTRAINTS_FILE)
export CONSTRAINTS_FILE
export SHIFT_CONSTRAINTS_FILE

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HOOK_DIR)parasitics.tcl

# outline
# the synthesized cells (9,477 um2) and the 12 macros (12,359 um2) fill 50.7%
# of a 240.462 x 179.28 um core. the die is 4:3 with a margin of 2.16 um for
# the pins. the core has whole rows (0.27 um) and sites (0.054 um), and its
# north edge lies on a 2.16 um step, so that the banks' M4 pins fall on tracks.
export DIE_AREA = 0 0 244.8 183.6
export CORE_AREA = 2.16 2.16 242.622 181.44

# macros, keep-outs and pins
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# a layout after the first release keeps the released pins, placed at the
# floorplan from the commands written from that release's final DEF, so that
# every level drops into the same place at the top
export FOOTPRINT_TCL = $(HOOK_DIR)pins_a0.tcl

# registers are kept, and scan flops replace the plain ones before placement
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)keep_registers.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)scan_swap.tcl

# power grid, then the M7 tracks of the top
export PDN_TCL = $(HOOK_DIR)pdn.tcl
# A0's macros take no M5 straps of their own (the grade's settings set them);
# set empty here so that none comes in from the shell
export PDN_MACRO_STRAP_PITCH =
export POST_PDN_TCL = $(HOOK_DIR)m7_reservation.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)supply_connect.tcl

# spare groups and scan chains on the first global placement
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)spares_and_scan.tcl
export PRE_RESIZE_TCL = $(HOOK_DIR)scan_enable_tree.tcl

# clock tree
# timing repair runs in the hook, once the macros are on the tree and the
# port budgets follow it. hold is repaired at both corners with 10 ps in hand,
# and the SRAMs' 50 ps hold is in their timing views.
export PRE_CTS_TCL = $(HOOK_DIR)cts_pre.tcl
export POST_CTS_TCL = $(HOOK_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing and finishing
# hold is repaired again after the global route's repair, in the shift mode as
# well. the stack macro has no layout, like the banks.
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)global_route_post.tcl

# routed ECO stage: detailed routing can leave a hold path under the margin
# that the global route's repair kept, so the routed database is mended again
# to 10 ps at both corners in both modes, with slew kept 10% under its limit
# and the scan enable tree counted as switching (flow/eco_hold.tcl)
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)eco_hold.tcl
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_RESIZE_FILE =
export ECO_SLEW_SWITCHING_PORTS = scan_en
export ECO_DONT_USE = 1
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)final_checks.tcl
export GDS_ALLOW_EMPTY = fake.*
