# revision C0: A0's flow settings, in A0's tile, with A0's pins and power
# grid; C0's own settings follow. The project's make file includes every
# flow/*.mk, where DESIGN_CONFIG is unset and this file adds nothing.
ifneq ($(DESIGN_CONFIG),)
include $(dir $(DESIGN_CONFIG))config.mk
endif

# power recovery in the routed ECO stage that A0's settings give: cells on
# paths with more than 30 ps of setup slack are sized down, at the same
# threshold voltage, except the trees of scan_en and the resets and the spare
# cells (flow/eco_power.tcl)
ifneq ($(DESIGN_CONFIG),)
export ECO_RECOVER_POWER = 1
export ECO_POWER_SETUP_MARGIN = 30
endif
