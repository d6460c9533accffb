# speed grade 1066: A0's flow settings, in A0's tile; the grade's own
# settings follow, each with the report that gives its reason. The project's
# make file includes every flow/*.mk, where DESIGN_CONFIG is unset and this
# file adds nothing.
ifneq ($(DESIGN_CONFIG),)
include $(dir $(DESIGN_CONFIG))config.mk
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
