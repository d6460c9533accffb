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
	candidate final_q cap_q restart_q square_q product step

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

.PHONY: gate-proof gate-proof-fault gate-proof-rtl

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

gate-proof: $(GATE_PROOF_DIR)/rtl.ok $(GATE_PROOF_SCRIPTS)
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
gate-proof-fault: $(GATE_PROOF_DIR)/rtl.ok $(GATE_PROOF_SCRIPTS)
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
