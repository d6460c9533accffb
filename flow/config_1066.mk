# speed grade 1066: A0's flow settings, in A0's tile; the grade's own
# settings follow, each with the report that gives its reason. The project's
# make file includes every flow/*.mk, where DESIGN_CONFIG is unset and this
# file adds nothing.
ifneq ($(DESIGN_CONFIG),)
include $(dir $(DESIGN_CONFIG))config.mk
endif
