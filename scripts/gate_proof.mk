# formal check of revision C0's clock gates: a register-matched equivalence
# proof of B0's RTL against C0's, module by module, with every clock gate of
# both trees rewritten as a load enable (scripts/gate_enables.py) and the test
# enable tied low (functional mode). See scripts/gate_proof.py for the method.
#
#   make gate-proof        one PASS, EXPECTED or FAIL line a module, and the
#                          output-level proof of the radius controller; fails
#                          unless every module is as it should be
#   make gate-proof-fault  plants faults in a copy of C0 (a term left out of a
#                          gate's enable) and passes only if each is caught
#   make gate-proof-held   output-level proofs of the top with its dispatch and
#                          loader and of the lane with its radius controller
#                          and contexts, which read the registers that C0 holds
#                          (in gate-proof)
#   make gate-proof-held-fault  the same on copies of C0 with a gate's enable
#                          broken (in gate-proof-fault)
#
# Open tools only: Yosys (equiv_make, equiv_simple, equiv_induct) and
# SymbiYosys with the yices SMT solver.

GATE_PROOF_DIR := $(BUILD)/gate_proof
GATE_PROOF_PYTHON ?= $(PYTHON)
GATE_PROOF_YOSYS ?= yosys
GATE_PROOF_SBY ?= sby
GATE_PROOF_JOBS ?= 8
# seconds for one module's proof, for the radius controller's output-level proof
GATE_PROOF_TIMEOUT ?= 600
GATE_PROOF_RADIUS_TIMEOUT ?= 900
# k of the radius controller's k-induction; with the miter's internal
# equalities the proof is 1-inductive, and k = 3 also checks the first three
# cycles from the reset
GATE_PROOF_RADIUS_DEPTH ?= 3
# the controller's registers that the miter compares (made ports by expose)
GATE_PROOF_RADIUS_REGS := state selected init h_q lower_q upper_q below_q above_q restarts_q count \
	candidate final_q cap_q restart_q square_q product step served_last

GATE_PROOF_MODULES ?= nse_lane_context nse_lane nse_lane_issue nse_bank_xbar nse_loader \
	nse_result_merge nse_regport nse_dispatch nse_engine nse_radius

# modules whose register-matched proof must leave exactly these nets unproven:
# registers that C0 holds while B0 reloads them with values that no port reads
# (Revision C0: clock gating plan, sections Radius controller and Port
# registers and loader), and the nets that those registers drive
GATE_PROOF_EXPECT := \
	nse_radius=selected,init,h_q,lower_q,upper_q,below_q,above_q,restarts_q,count,restart_q,square_q,product,step,doubled,h,lower,upper,below,above,restarts,square,write_context,write_square \
	nse_engine=query_data_q,load_target_q,load_address_q,load_record_q,bb.u_dispatch.query_data,bb.u_loader.load_target_in,bb.u_loader.load_address_in,bb.u_loader.load_record_in

# invariants of C0 that the register-matched induction needs; each is proven
# on its own after a reset
GATE_PROOF_INVARIANTS := nse_dispatch=tests/gate_proof/nse_dispatch.inv.v nse_lane=tests/gate_proof/nse_lane.inv.v

GATE_PROOF_SCRIPTS := scripts/gate_enables.py scripts/gate_proof.py tests/gate_proof/radius_miter.sv \
	tests/gate_proof/nse_dispatch.inv.v tests/gate_proof/nse_lane.inv.v

# the planted faults: FILE@SED EXPRESSION@NAME
GATE_PROOF_FAULTS ?= \
	'rtl/nse_lane_context.v@s/^\(  wire count_enable = radius_write\) | particle_inside;/\1;/@count_enable without particle_inside' \
	'rtl/nse_lane_context.v@s/^\(  wire control_enable = \)rst | /\1/@control_enable without rst'

# output-level proofs of the registers that C0 holds while B0 reloads them: each
# names a module, the submodules flattened into it (the consumers of those
# registers) and, for each held register, the net or state in which it is read
GATE_PROOF_HELD := engine lane
GATE_PROOF_HELD_DEPTH ?= 3
GATE_PROOF_HELD_COVER_DEPTH ?= 8
GATE_PROOF_HELD_FAULT_DEPTH ?= 16
GATE_PROOF_HELD_TIMEOUT ?= 900

# the top's beat registers, read by the dispatch's acceptance and the loader's
GATE_PROOF_HELD_engine := --top nse_engine --keep nse_dispatch nse_loader --clock clk_core \
	--reset bb.u_core_reset.reset --read-when query_data_q=u_dispatch.query_accept \
	$(foreach reg,load_target_q load_address_q load_record_q,--read-when $(reg)=load_accept)

# the radius controller's working registers, read out of idle (state 0), and its
# multiplier, loaded by a decide (1) and read in check, multiply and write (2 to 4)
GATE_PROOF_HELD_lane := --top nse_lane --keep nse_radius nse_lane_context --clock clk --reset rst \
	$(foreach reg,selected init h_q lower_q upper_q below_q above_q restarts_q count restart_q square_q, \
		--read-when u_radius.$(reg)=u_radius.state:1,2,3,4) \
	$(foreach reg,product step,--read-when u_radius.$(reg)=u_radius.state:2,3,4)

# the planted faults: PROOF@FILE@SED EXPRESSION@NAME
GATE_PROOF_HELD_FAULTS ?= \
	'engine@rtl/nse_dispatch.v@s/(query_ready || query_ready_seen);/query_ready;/@query_capture without query_ready_seen' \
	'engine@rtl/nse_engine.v@s/\.enable      (load_valid)/.enable      (load_valid_q)/@load beat gate opened a cycle late' \
	'lane@rtl/nse_radius.v@s/multiplier_enable = (state == DECIDE) | /multiplier_enable = /@multiplier_enable without DECIDE'

gate_proof_paren := )

# $(call gate_proof_held_run,PROOF,GATE,WORK)
gate_proof_held_run = $(GATE_PROOF_PYTHON) scripts/gate_proof_held.py --gold $(GATE_PROOF_DIR)/b0/rtl --gate $(2) \
	--work $(3) $(GATE_PROOF_HELD_$(1)) --depth $(GATE_PROOF_HELD_DEPTH) --cover-depth $(GATE_PROOF_HELD_COVER_DEPTH) \
	--yosys $(GATE_PROOF_YOSYS) --sby $(GATE_PROOF_SBY) --timeout $(GATE_PROOF_HELD_TIMEOUT)

.PHONY: gate-proof gate-proof-fault gate-proof-rtl gate-proof-held gate-proof-held-fault

# $(call gate_proof_rewrite,TREE,OUT)
gate_proof_rewrite = rm -rf $(2) && $(GATE_PROOF_PYTHON) scripts/gate_enables.py --report --out $(2) $(1)/rtl/*.v

# $(call gate_proof_run,GOLD,GATE,WORK,MODULES)
gate_proof_run = $(GATE_PROOF_PYTHON) scripts/gate_proof.py --gold $(1) --gate $(2) --work $(3) --modules $(4) \
	$(addprefix --expect-unproven ,$(GATE_PROOF_EXPECT)) $(addprefix --invariant ,$(GATE_PROOF_INVARIANTS)) \
	--yosys $(GATE_PROOF_YOSYS) --sby $(GATE_PROOF_SBY) --timeout $(GATE_PROOF_TIMEOUT) --jobs $(GATE_PROOF_JOBS)

$(GATE_PROOF_DIR)/rtl.ok: $(B0_TREE)/design.json $(C0_TREE)/design.json scripts/gate_enables.py
	mkdir -p $(GATE_PROOF_DIR)
	$(call gate_proof_rewrite,$(B0_TREE),$(GATE_PROOF_DIR)/b0/rtl) > $(GATE_PROOF_DIR)/rewrite_b0.log
	$(call gate_proof_rewrite,$(C0_TREE),$(GATE_PROOF_DIR)/c0/rtl) > $(GATE_PROOF_DIR)/rewrite_c0.log
	touch $@

gate-proof-rtl: $(GATE_PROOF_DIR)/rtl.ok

gate-proof-held: $(GATE_PROOF_DIR)/rtl.ok scripts/gate_proof_held.py scripts/gate_proof.py
	@rm -rf $(GATE_PROOF_DIR)/held
	@mkdir -p $(GATE_PROOF_DIR)/held
	@status=0; \
	$(foreach proof,$(GATE_PROOF_HELD),\
	$(call gate_proof_held_run,$(proof),$(GATE_PROOF_DIR)/c0/rtl,$(GATE_PROOF_DIR)/held/$(proof)) \
		> $(GATE_PROOF_DIR)/held/$(proof).log 2>&1 || status=1; cat $(GATE_PROOF_DIR)/held/$(proof).log; ) \
	exit $$status

# each fault, in a copy of C0's tree, must keep its proof from passing and give
# a counterexample at an output or a cut submodule's input within the depth
gate-proof-held-fault: $(GATE_PROOF_DIR)/rtl.ok scripts/gate_proof_held.py scripts/gate_proof.py
	@rm -rf $(GATE_PROOF_DIR)/held_fault
	@caught=0; missed=0; n=0; \
	for fault in $(GATE_PROOF_HELD_FAULTS); do \
		n=$$((n + 1)); \
		proof=$${fault%%@*}; rest=$${fault#*@}; file=$${rest%%@*}; rest=$${rest#*@}; edit=$${rest%%@*}; name=$${rest#*@}; \
		dir=$(GATE_PROOF_DIR)/held_fault/$$n; \
		case $$proof in \
		$(foreach proof,$(GATE_PROOF_HELD),$(proof)$(gate_proof_paren) run() { gate=$$1; work=$$2; shift 2; \
			$(call gate_proof_held_run,$(proof),$$gate,$$work) "$$@"; };; ) \
		*) echo "FAIL     fault '$$name': no proof $$proof"; missed=$$((missed + 1)); continue;; \
		esac; \
		mkdir -p $$dir/tree && cp -r $(C0_TREE)/rtl $$dir/tree/rtl || exit 1; \
		sed -i "$$edit" $$dir/tree/$$file || exit 1; \
		if cmp -s $(C0_TREE)/$$file $$dir/tree/$$file; then \
			echo "FAIL     fault '$$name': the edit did not change $$file"; missed=$$((missed + 1)); continue; fi; \
		diff $(C0_TREE)/$$file $$dir/tree/$$file > $$dir/fault.diff; \
		$(call gate_proof_rewrite,$$dir/tree,$$dir/rtl) > $$dir/rewrite.log 2>&1 || { \
			echo "FAIL     fault '$$name': rewrite failed, see $$dir/rewrite.log"; missed=$$((missed + 1)); continue; }; \
		if run $$dir/rtl $$dir/proof > $$dir/proof.log 2>&1; then \
			echo "FAIL     fault '$$name': not caught, the proof passed"; missed=$$((missed + 1)); continue; fi; \
		if ! grep -q "^FAIL .* not proven: \(FAIL\|UNKNOWN\) " $$dir/proof.log; then \
			echo "FAIL     fault '$$name': the proof did not run to a result, see $$dir/proof.log"; missed=$$((missed + 1)); continue; fi; \
		if run $$dir/rtl $$dir/bmc --bmc $(GATE_PROOF_HELD_FAULT_DEPTH) > $$dir/bmc.log 2>&1; then \
			echo "CAUGHT   fault '$$name' ($$(sed -n 's/^FAIL *\([^ ]*\) .* not proven: \([A-Z]*\).*/proof of \1: \2/p' $$dir/proof.log)): $$(sed -n 's/^CAUGHT *//p' $$dir/bmc.log)"; \
			caught=$$((caught + 1)); \
		else \
			echo "FAIL     fault '$$name': the proof failed, but $$(sed -n 's/^FAIL *//p' $$dir/bmc.log)"; missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "gate-proof-held-fault: $$caught caught, $$missed not caught"; \
	[ $$missed -eq 0 ] && [ $$caught -eq $$n ] && [ $$n -gt 0 ]

gate-proof: $(GATE_PROOF_DIR)/rtl.ok $(GATE_PROOF_SCRIPTS) gate-proof-held
	@rm -rf $(GATE_PROOF_DIR)/modules $(GATE_PROOF_DIR)/radius
	@mkdir -p $(GATE_PROOF_DIR)/radius
	@status=0; \
	$(call gate_proof_run,$(GATE_PROOF_DIR)/b0/rtl,$(GATE_PROOF_DIR)/c0/rtl,$(GATE_PROOF_DIR)/modules,$(GATE_PROOF_MODULES)) \
		--summary $(GATE_PROOF_DIR)/summary.txt > $(GATE_PROOF_DIR)/modules.log 2>&1 || status=1; \
	cat $(GATE_PROOF_DIR)/modules.log; \
	printf '%s\n' '[options]' 'mode prove' 'depth $(GATE_PROOF_RADIUS_DEPTH)' '' '[engines]' 'smtbmc yices' '' '[script]' \
		'read_verilog -sv nse_radius_b0.v' 'rename nse_radius gate_proof_radius_b0' \
		'read_verilog -sv nse_radius_c0.v' 'rename nse_radius gate_proof_radius_c0' \
		'expose $(addprefix gate_proof_radius_b0/w:,$(GATE_PROOF_RADIUS_REGS))' \
		'expose $(addprefix gate_proof_radius_c0/w:,$(GATE_PROOF_RADIUS_REGS))' \
		'read_verilog -formal radius_miter.sv' 'prep -top gate_proof_radius_miter' \
		'flatten' 'techmap' 'opt -fast' 'setundef -anyseq' '' '[files]' \
		"nse_radius_b0.v $(abspath $(GATE_PROOF_DIR)/b0/rtl/nse_radius.v)" \
		"nse_radius_c0.v $(abspath $(GATE_PROOF_DIR)/c0/rtl/nse_radius.v)" \
		"radius_miter.sv $(abspath tests/gate_proof/radius_miter.sv)" > $(GATE_PROOF_DIR)/radius/radius.sby; \
	start=$$(date +%s); \
	timeout $(GATE_PROOF_RADIUS_TIMEOUT) $(GATE_PROOF_SBY) -f $(GATE_PROOF_DIR)/radius/radius.sby > $(GATE_PROOF_DIR)/radius/sby.log 2>&1; \
	rc=$$?; took=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(GATE_PROOF_DIR)/radius/sby.log \
		&& grep -q 'Temporal induction successful' $(GATE_PROOF_DIR)/radius/sby.log; then \
		echo "PASS     nse_radius outputs   $$took s  write and restart_event in every cycle, the other outputs in write cycles, and the matched registers where both load them, equal in every cycle after a reset: $(GATE_PROOF_RADIUS_DEPTH)-induction (unbounded)"; \
	else \
		echo "FAIL     nse_radius outputs   $$took s  exit $$rc (124 is the time-out), see $(GATE_PROOF_DIR)/radius/sby.log"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "gate-proof: FAIL"; exit 1; fi; \
	echo "gate-proof: every module proven or left unproven exactly as expected"

# each fault: a copy of C0's tree with one edit, which must change the file,
# and the proof of that file's module must fail on it
gate-proof-fault: $(GATE_PROOF_DIR)/rtl.ok $(GATE_PROOF_SCRIPTS) gate-proof-held-fault
	@rm -rf $(GATE_PROOF_DIR)/fault
	@caught=0; missed=0; n=0; \
	for fault in $(GATE_PROOF_FAULTS); do \
		n=$$((n + 1)); \
		file=$${fault%%@*}; rest=$${fault#*@}; edit=$${rest%%@*}; name=$${rest#*@}; \
		module=$$(basename $$file .v); dir=$(GATE_PROOF_DIR)/fault/$$n; \
		mkdir -p $$dir/tree && cp -r $(C0_TREE)/rtl $$dir/tree/rtl || exit 1; \
		sed -i "$$edit" $$dir/tree/$$file || exit 1; \
		if cmp -s $(C0_TREE)/$$file $$dir/tree/$$file; then \
			echo "FAIL     fault '$$name': the edit did not change $$file"; missed=$$((missed + 1)); continue; fi; \
		diff $(C0_TREE)/$$file $$dir/tree/$$file > $$dir/fault.diff; \
		$(call gate_proof_rewrite,$$dir/tree,$$dir/rtl) > $$dir/rewrite.log 2>&1 || { \
			echo "FAIL     fault '$$name': rewrite failed, see $$dir/rewrite.log"; missed=$$((missed + 1)); continue; }; \
		if $(call gate_proof_run,$(GATE_PROOF_DIR)/b0/rtl,$$dir/rtl,$$dir/work,$$module) > $$dir/proof.log 2>&1; then \
			echo "FAIL     fault '$$name' in $$module: not caught, the proof passed"; missed=$$((missed + 1)); \
		elif grep -q "^FAIL .*unproven" $$dir/proof.log; then \
			echo "CAUGHT   fault '$$name' in $$module: $$(sed -n 's/^FAIL *[^ ]* *[0-9.]* s *//p' $$dir/proof.log)"; caught=$$((caught + 1)); \
		else \
			echo "FAIL     fault '$$name' in $$module: the proof did not run to a result, see $$dir/proof.log"; missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "gate-proof-fault: $$caught caught, $$missed not caught"; \
	[ $$missed -eq 0 ] && [ $$caught -eq $$n ] && [ $$n -gt 0 ]
