# the chip's bump grid at any offset over the tile: every case of each rail
# ranked (scripts/bump_offsets.py rank), and the worst candidates judged by the
# sign-off command's power and IR checks alone, each in a folder of its own
BUMP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
BUMP_DIR := build/bump_offsets
BUMP_OFFSETS = $(PYTHON) scripts/bump_offsets.py

# each level: its sign-off configuration and its routed DEF
BUMP_CONFIG_a0 := signoff/nse_engine.toml
BUMP_DEF_a0 := $(FLOW_WORK)/results/asap7/nse_engine/base/6_final.def
BUMP_CONFIG_b0 := signoff/nse_engine_b0.toml
BUMP_DEF_b0 := $(B0_RESULTS)/6_final.def
BUMP_CONFIG_g1066 := signoff/nse_engine_1066.toml
BUMP_DEF_g1066 := $(G1066_RESULTS)/6_final.def
BUMP_CONFIG_c0 := signoff/nse_engine_c0.toml
BUMP_DEF_c0 := $(C0_RESULTS)/6_final.def

# each level's feed points at its worst offset of each rail, as judged in
# record IR drop at the bump offsets. A0 and B0 share A0's grid and file.
BUMP_FILE_a0 := signoff/nse_engine_bumps.toml
BUMP_FILE_b0 := signoff/nse_engine_bumps.toml
BUMP_FILE_g1066 := signoff/nse_engine_1066_bumps.toml
BUMP_FILE_c0 := signoff/nse_engine_c0_bumps.toml
BUMP_WORST_a0 := --vdd 46.86,46.817 --vss 44.16,46.817
BUMP_WORST_b0 := $(BUMP_WORST_a0)
BUMP_WORST_g1066 := --vdd 48.06,46.817 --vss 0.76,46.817
BUMP_WORST_c0 := --vdd 46.86,46.817 --vss 44.16,46.817

.PHONY: bump-sources bump-sources-write-% bump-sources-current-%

# the committed feed points, written again from the layouts
bump-sources: bump-sources-write-a0 bump-sources-write-g1066 bump-sources-write-c0

bump-sources-write-%:
	@test -s $(BUMP_DEF_$*) || { echo "FAIL bump sources: $(BUMP_DEF_$*) is missing"; exit 1; }
	$(BUMP_OFFSETS) write $(BUMP_DEF_$*) $(BUMP_FILE_$*) $(BUMP_WORST_$*) $(addprefix --lef ,$(BUMP_LEFS))

# the committed feed points must be those of the layout being judged
bump-sources-current-%:
	@test -s $(BUMP_DEF_$*) || { echo "FAIL bump sources: $(BUMP_DEF_$*) is missing"; exit 1; }
	@mkdir -p build/signoff
	$(BUMP_OFFSETS) write $(BUMP_DEF_$*) build/signoff/$*_bumps.toml $(BUMP_WORST_$*) $(addprefix --lef ,$(BUMP_LEFS))
	diff -q build/signoff/$*_bumps.toml $(BUMP_FILE_$*)

# candidates judged for IR drop, each NAME@VDD@VSS, where a rail's offset is
# rank:N (the case of rank N in the listing) or X,Y (the grid's origin in um,
# such as the case farthest from an earlier run's worst place, which
# bump_offsets.py rank --point lists); the rails are separate nets, so one
# run judges both. IR_MORE_a0 and the like add a level's own candidates.
IR_CANDIDATES ?= c1@rank:1@rank:1 c2@rank:2@rank:3 c3@rank:6@rank:5
IR_JOBS ?= 4
# a trial layout is judged with IR_DEFINES="-D layout=FOLDER", its DEF given
# as BUMP_DEF_<level>, its runs named IR_PREFIX_<candidate>
IR_DEFINES ?=
IR_PREFIX ?=

.PHONY: bump-offsets-% ir-offsets-%

bump-offsets-%:
	@test -s $(BUMP_DEF_$*) || { echo "FAIL bump offsets: $(BUMP_DEF_$*) is missing"; exit 1; }
	@mkdir -p $(BUMP_DIR)
	$(BUMP_OFFSETS) rank $(BUMP_DEF_$*) $(addprefix --lef ,$(BUMP_LEFS)) --top 12 \
		$(if $(BUMP_POINT_$*),--point $(BUMP_POINT_$*)) > $(BUMP_DIR)/$(or $(IR_PREFIX),$*)_cases.txt
	cat $(BUMP_DIR)/$(or $(IR_PREFIX),$*)_cases.txt

# one sign-off power and IR run per candidate, side by side; the summary lists
# each rail's drop from the runs' reports
ir-offsets-%: bump-offsets-%
	@set -e; pids=""; \
	for candidate in $(IR_CANDIDATES) $(IR_MORE_$*); do \
		name=$(or $(IR_PREFIX),$*)_$${candidate%%@*}; rest=$${candidate#*@}; vdd=$${rest%@*}; vss=$${rest#*@}; \
		$(BUMP_OFFSETS) write $(BUMP_DEF_$*) $(BUMP_DIR)/$$name.bumps.toml --vdd $$vdd --vss $$vss \
			$(addprefix --lef ,$(BUMP_LEFS)); \
		sed -e 's|"signoff/nse_engine[_0-9a-z]*bumps.toml"|"$(BUMP_DIR)/'$$name'.bumps.toml"|' $(BUMP_CONFIG_$*) > $(BUMP_DIR)/$$name.toml; \
		grep -q '$(BUMP_DIR)/'$$name'.bumps.toml' $(BUMP_DIR)/$$name.toml; \
		( signoff run $(BUMP_DIR)/$$name.toml --only power,ir -j $(IR_JOBS) $(IR_DEFINES) --out build/signoff/ir_$$name \
			> $(BUMP_DIR)/$$name.log 2>&1; echo "$$?" > $(BUMP_DIR)/$$name.rc ) & pids="$$pids $$!"; \
	done; wait $$pids; \
	$(PYTHON) scripts/ir_summary.py $(foreach candidate,$(IR_CANDIDATES) $(IR_MORE_$*),$(BUMP_DIR)/$(or $(IR_PREFIX),$*)_$(firstword $(subst @, ,$(candidate))))
