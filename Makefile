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
	@echo "make signoff    A0, B0, C0, C1 and the grade to GDS, their sign-off runs, the own checks and the XORs"
	@echo "make c0-gds    revision C0: B0's function with its standard cells' power recovered, laid out in A0's tile"
	@echo "make check-c0  the own checks on C0's routed results; make lockstep-sim4 and make gate-proof hold C0 to B0"
	@echo "make c1-gds    revision C1, the metal-only change of C0's final database that adds the query hold"
	@echo "make check-c1  the own checks on C1's routed results"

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

# continuous integration, in four lanes: function checks, the survivor proofs and
# the service-order proofs, beside synthesis through global
# placement, equivalence of the synthesized netlist, constraints on the placed
# layout, the floorplan targets, the B0 patches applied to a copy, the speed
# grade 1066 synthesized and placed with its constraints on the placed layout,
# and the self-tests of the small scripts (excerpts, bump offsets, GDS dates,
# power breakdown, clock activity, idle toggles, Liberty ports and the
# abstract's obstructions)
CI_FUNCTION_STEPS ?= signoff-function check-survivors check-counter-carry check-service-order
CI_LAYOUT_STEPS ?= synth equiv place check-floorplan signoff-early b0-tree g1066-synth g1066-place g1066-signoff-early check-excerpt check-bump-offsets \
	check-gds-stamps check-power-breakdown check-clock-activity check-bus-idle-toggles check-lib-ports check-lef-obstructions
# revision C0: its gates proven against B0, the lockstep simulation of both
# RTLs on every run and seed with its self-test, and C0 synthesized and placed
# with its constraints on the placed layout
CI_C0_STEPS ?= c0-tree gate-proof gate-proof-fault lockstep-sim4 lockstep-self-test c0-synth c0-place c0-signoff-early
# revision C1: its patches, its testbench runs on its RTL, and the lockstep of
# C0's and C1's RTL on every inherited run and seed with its self-test. The
# gate count needs C0's routed database, which CI does not build.
CI_C1_STEPS ?= c1-tree c1-sim lockstep-c1-sim4 lockstep-c1-self-test

ci:
	scripts/ci.sh "$(CI_FUNCTION_STEPS)" "$(CI_LAYOUT_STEPS)" "$(CI_C0_STEPS)" "$(CI_C1_STEPS)"

.PHONY: signoff

# revisions A0, B0, C0 and C1 and the speed grade 1066 from the checkout to
# GDS, the sign-off command on each, the own checks, the XORs of B0 against A0
# and C1 against C0, and the hand-off views. The layouts are built one after another (minutes);
# then the levels' sign-off runs and own checks go side by side, one chain a
# level and SIGNOFF_PARALLEL chains at a time, each sign-off run on
# SIGNOFF_LEVEL_JOBS threads (three chains of 5 on the machine's 15 cores),
# each chain's output in a log of its own that is shown in full, level by
# level, once all have ended; the hand-off views come last.
SIGNOFF_B0_CONFIG := signoff/nse_engine_b0.toml
SIGNOFF_ARGS ?=
SIGNOFF_LEVEL_JOBS ?= 5
# each sign-off run holds about 8 GB itself: four at once ran out of the
# machine's 48 GB, so three chains run at a time, the longest first
SIGNOFF_PARALLEL ?= 3
SIGNOFF_CHAINS := c0 g1066 a0 c1 b0
SIGNOFF_CHAIN_DIR := build/signoff/chains
# each sign-off run's peak memory, summed over its processes, and its time,
# into its chain's log
SIGNOFF_MEASURE = sh scripts/peak_memory.sh "sign-off run of $(1)"
signoff_chain_a0 = $(call SIGNOFF_MEASURE,a0) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) \
	--out build/signoff/nse_engine || status=1; \
	$(MAKE) --no-print-directory check || status=1
signoff_chain_b0 = $(call SIGNOFF_MEASURE,b0) signoff run $(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) \
	--out build/signoff/nse_engine_b0 || status=1; \
	$(MAKE) --no-print-directory check-b0 check-xor || status=1
signoff_chain_g1066 = $(call SIGNOFF_MEASURE,g1066) signoff run $(G1066_SIGNOFF_CONFIG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) \
	--out build/signoff/nse_engine_1066 || status=1; \
	$(MAKE) --no-print-directory check-g1066 || status=1
signoff_chain_c0 = $(call SIGNOFF_MEASURE,c0) signoff run $(C0_SIGNOFF_CONFIG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) \
	--out build/signoff/nse_engine_c0 || status=1; \
	$(MAKE) --no-print-directory check-c0 || status=1
signoff_chain_c1 = $(call SIGNOFF_MEASURE,c1) signoff run $(C1_SIGNOFF_CONFIG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) \
	--out build/signoff/nse_engine_c1 || status=1; \
	$(MAKE) --no-print-directory check-c1 || status=1

# one level's chain, its output and status in files of its own
signoff-chain-%:
	@( status=0; echo "chain $* started $$(date -u +%H:%M:%S)"; $(signoff_chain_$*); \
	  echo "chain $* ended $$(date -u +%H:%M:%S), status $$status"; echo $$status > $(SIGNOFF_CHAIN_DIR)/$*.rc ) \
	  > $(SIGNOFF_CHAIN_DIR)/$*.log 2>&1

signoff: gds bump-sources-current-a0 b0-gds b0-synth bump-sources-current-b0 g1066-gds bump-sources-current-g1066 \
		c0-gds bump-sources-current-c0 c1-gds c1-synth $(CHECK_CELLS) $(B0_TREE)/design.json $(G1066_TREE)/design.json \
		$(C0_TREE)/design.json $(C1_TREE)/design.json
	@rm -rf $(SIGNOFF_CHAIN_DIR) && mkdir -p $(SIGNOFF_CHAIN_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-chain-,$(SIGNOFF_CHAINS))
	@status=0; \
	for chain in $(SIGNOFF_CHAINS); do \
		cat $(SIGNOFF_CHAIN_DIR)/$$chain.log; \
		test "$$(cat $(SIGNOFF_CHAIN_DIR)/$$chain.rc 2>/dev/null)" = 0 || { echo "FAIL signoff chain $$chain"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
