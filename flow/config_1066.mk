# speed grade 1066: A0's flow settings, in A0's tile; the grade's own
# settings follow, each with the report that gives its reason. The project's
# make file includes every flow/*.mk, where DESIGN_CONFIG is unset and this
# file adds nothing.
ifneq ($(DESIGN_CONFIG),)
include $(dir $(DESIGN_CONFIG))config.mk
endif

# hold: detailed routing left a scan link in a lane's context 0.4 ps short of
# hold at the fast corner after the global route's repair to 10 ps, so the
# routed database gets a hold ECO (flow/eco_hold.tcl) to the same margin.
# slew: with the macro straps, two nets of weak inverters routed around the
# macros came out 20 to 34 ps over the 320 ps slew limit (sign-off of layout
# G-4), so the same stage mends slew misses too, keeping 10% of the limit;
# since the flow's timer read those two nets far under the limit, their
# drivers are resized by name (flow/eco_resize_1066.txt)
# the released layout keeps that list. The flow's timer gives no slew to
# the scan enable tree, whose nets are constant under both modes' case
# analysis; a new layout sets ECO_SLEW_SWITCHING_PORTS = scan_en in place
# of the list, so that the stage counts and mends those nets as switching.
ifneq ($(DESIGN_CONFIG),)
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)eco_hold.tcl
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_RESIZE_FILE = $(HOOK_DIR)eco_resize_1066.txt
export ECO_SLEW_SWITCHING_PORTS =
endif

# power grid: every macro gets M5 straps of its own, VDD and VSS every
# 1.152 um (24 M5 tracks), 0.12 um wide, across its M4 supply pins and joined
# to the M6 straps above. At the worst bump offsets the drop of A0's grid was
# taken on the stack macros, whose current left through the one M5 strap of
# each rail that crosses them: 2.66% on VDD with A0's grid, 1.97% to 2.04%
# with these straps (record IR drop at the bump offsets).
ifneq ($(DESIGN_CONFIG),)
export PDN_MACRO_STRAP_PITCH = 1.152
export PDN_MACRO_STRAP_WIDTH = 0.12
export PDN_MACRO_STRAP_OFFSET = 0.42
endif
