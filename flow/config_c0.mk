# revision C0: A0's flow settings, in A0's tile, with A0's pins and power
# grid; C0's own settings follow. The project's make file includes every
# flow/*.mk, where DESIGN_CONFIG is unset and this file adds nothing.
ifneq ($(DESIGN_CONFIG),)
include $(dir $(DESIGN_CONFIG))config.mk
endif

# routed ECO stage: hold to 10 ps at both corners in both modes, slew with
# 10% of the limit kept. It takes the flow's dont-use list, which the detailed
# routing step does not set, and counts the scan enable tree as switching, so
# that its slew is mended without a list of drivers by name.
ifneq ($(DESIGN_CONFIG),)
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)eco_hold.tcl
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_RESIZE_FILE =
export ECO_SLEW_SWITCHING_PORTS = scan_en
export ECO_DONT_USE = 1
endif

# power recovery in the same stage: cells on paths with more than 30 ps of
# setup slack are sized down, at the same threshold voltage, except the trees
# of scan_en and the resets and the spare cells (flow/eco_power.tcl)
ifneq ($(DESIGN_CONFIG),)
export ECO_RECOVER_POWER = 1
export ECO_POWER_SETUP_MARGIN = 30
endif
