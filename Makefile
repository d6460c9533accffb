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
	@echo "make b0-gds     revision B0, the metal-only change of A0's routed database"
	@echo "make g1066-gds  speed grade 1066: B0's function at 0.9375 ns, synthesized and laid out in A0's tile"
	@echo "make check-g1066  the own checks on the grade's routed results"
	@echo "make handoff    the hand-off views of both revisions and of the grade"
	@echo "make signoff    both revisions and the grade to GDS, their sign-off runs, the own checks and the XOR"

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# continuous integration: function checks and the survivor proofs, beside synthesis through global
# placement, equivalence of the synthesized netlist, constraints on the placed
# layout, the floorplan targets, the B0 patches applied to a copy, the speed
# grade 1066 synthesized and placed with its constraints on the placed layout,
# and the excerpt writer's self-test
CI_FUNCTION_STEPS ?= signoff-function check-survivors check-counter-carry
CI_LAYOUT_STEPS ?= synth equiv place check-floorplan signoff-early b0-tree g1066-synth g1066-place g1066-signoff-early check-excerpt

ci:
	scripts/ci.sh "$(CI_FUNCTION_STEPS)" "$(CI_LAYOUT_STEPS)"

# feed points of the chip's bumps for the static IR-drop check, from the routed power grid
FINAL_DEF := build/flow/results/asap7/nse_engine/base/6_final.def

.PHONY: bump-sources bump-sources-current bump-sources-current-b0 signoff
bump-sources: $(FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py $(FINAL_DEF) signoff/nse_engine_bumps.toml

# the committed feed points must be those of the layouts being judged
B0_FINAL_DEF := build/flow/results/asap7/nse_engine/b0/6_final.def

bump-sources-current: $(FINAL_DEF)
	mkdir -p build/signoff
	$(PYTHON) scripts/bump_sources.py $(FINAL_DEF) build/signoff/nse_engine_bumps.toml
	diff -q build/signoff/nse_engine_bumps.toml signoff/nse_engine_bumps.toml

bump-sources-current-b0: $(B0_FINAL_DEF)
	mkdir -p build/signoff
	$(PYTHON) scripts/bump_sources.py $(B0_FINAL_DEF) build/signoff/nse_engine_b0_bumps.toml
	diff -q build/signoff/nse_engine_b0_bumps.toml signoff/nse_engine_bumps.toml

# both revisions and the speed grade 1066 from the checkout to GDS, the
# sign-off command on each, the own checks, the XOR of A0's and B0's GDS and
# the hand-off views
SIGNOFF_B0_CONFIG := signoff/nse_engine_b0.toml
SIGNOFF_ARGS ?=

signoff: gds bump-sources-current b0-gds b0-synth bump-sources-current-b0 g1066-gds bump-sources-current-g1066
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/nse_engine || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	signoff run $(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/nse_engine_b0 || status=1; \
	$(MAKE) --no-print-directory check-b0 check-xor || status=1; \
	signoff run $(G1066_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/nse_engine_1066 || status=1; \
	$(MAKE) --no-print-directory check-g1066 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
