# place and route: the stock flow of OpenROAD-flow-scripts, run on laypnr
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL)
