# place and route: the stock flow of OpenROAD-flow-scripts, run on laypnr
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
# the tree builder spends skew on data paths unless it is bounded
LAYOUT_CTS_ARGS ?= -max_skew 30
# the router's own command keeps the clock nets at register pins on the clock
# layers, which its layer setting leaves to the signal range
LAYOUT_GLOBAL_ROUTE_HOOK := $(CURDIR)/tools/clock_layers.tcl
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL) \
	'CTS_ARGS=$(LAYOUT_CTS_ARGS)' PRE_GLOBAL_ROUTE_TCL=$(LAYOUT_GLOBAL_ROUTE_HOOK)
