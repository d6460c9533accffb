# place and route: the stock flow of OpenROAD-flow-scripts, run on laypnr
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
# the tree builder spends skew on data paths unless it is bounded
LAYOUT_CTS_ARGS ?= -max_skew 30
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL) \
	'CTS_ARGS=$(LAYOUT_CTS_ARGS)'
