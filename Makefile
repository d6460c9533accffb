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
	@echo "make place      floorplan, power grid, spares, scan chains and global placement"
	@echo "make gds        clock trees, routing and the GDS (make cts, global-route, route)"
	@echo "make check      the project's own checks"
	@echo "make ci         what continuous integration runs"
	@echo "make signoff    the whole flow to GDS, the sign-off run and the own checks"

include $(sort $(wildcard model/*.mk))
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard scripts/*.mk))

# sign-off command runs, each --only run in a folder of its own
SIGNOFF_CONFIG := signoff/nse_engine.toml
SIGNOFF_JOBS ?= 8
PLACED_DEF := build/flow/results/asap7/nse_engine/base/3_place.odb.def

.PHONY: signoff-function signoff-early ci

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# continuous integration: function checks, synthesis through global placement,
# equivalence of the synthesized netlist, constraints on the placed layout and
# the floorplan targets
CI_STEPS ?= signoff-function synth equiv place check-floorplan signoff-early

ci:
	scripts/ci.sh $(CI_STEPS)

# feed points of the chip's bumps for the static IR-drop check, from the routed power grid
FINAL_DEF := build/flow/results/asap7/nse_engine/base/6_final.def

.PHONY: bump-sources bump-sources-current signoff
bump-sources: $(FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py $(FINAL_DEF) signoff/nse_engine_bumps.toml

# the committed feed points must be those of the layout being judged
bump-sources-current: $(FINAL_DEF)
	mkdir -p build/signoff
	$(PYTHON) scripts/bump_sources.py $(FINAL_DEF) build/signoff/nse_engine_bumps.toml
	diff -q build/signoff/nse_engine_bumps.toml signoff/nse_engine_bumps.toml

# the whole flow from the checkout to GDS, the sign-off command and the own checks
signoff: gds bump-sources-current
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/nse_engine || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	exit $$status
