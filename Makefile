# tombua-nse engine: every result is rebuilt from the checkout into build/

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all help
all: help

help:
	@echo "make cases      regenerate the test cases from the reference model"
	@echo "make sim        run every testbench run on the RTL"
	@echo "make synth      synthesis of nse_engine"
	@echo "make place      floorplan, power grid and global placement"
	@echo "make check      the project's own checks"
	@echo "make ci         what continuous integration runs"
	@echo "make signoff    the whole flow to GDS and the sign-off run"

include $(sort $(wildcard model/*.mk))
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
