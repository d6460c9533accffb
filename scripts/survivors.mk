# proofs that mutants 26 and 29 of the sign-off draw change no output of the
# lane, each beside a neighbouring change that the same proof must reject
SURVIVOR_DIR := build/survivors
SURVIVOR_THREADS ?= 2
SURVIVOR_TIMEOUT ?= 600

# copies of the context with one change each (tests/formal/mutate.py)
SURVIVOR_COPIES := 26 29 26_open 29_bit1 gate_refill

# proof file, task and required result
SURVIVOR_RUNS := \
	context_gate:gate:PASS \
	context_gate:gate_refill:FAIL \
	crossbar_grant:grant:PASS \
	crossbar_grant:shared_bank:FAIL \
	survivor_pair:m26:PASS \
	survivor_pair:m29:PASS \
	survivor_pair:m26_lane1:PASS \
	survivor_pair:m26_lane3:PASS \
	survivor_pair:m26_open:FAIL \
	survivor_pair:m29_bit1:FAIL \
	lane_view:view26:PASS \
	lane_view:view29:PASS \
	lane_view:address_free:FAIL

.PHONY: check-survivors

# a proof passes on a full k-induction alone; a failing case passes on a
# counterexample alone, so an undecided run or a time-out fails either way
check-survivors:
	@mkdir -p $(SURVIVOR_DIR)
	@for copy in $(SURVIVOR_COPIES); do \
	  $(PYTHON) tests/formal/mutate.py $$copy rtl/nse_lane_context.v $(SURVIVOR_DIR)/context_$$copy.v || exit 1; \
	done
	@failed=0; \
	for run in $(SURVIVOR_RUNS); do \
	  file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; required=$${rest#*:}; \
	  log=$(SURVIVOR_DIR)/$$task.log; \
	  begin=$$(date +%s); \
	  timeout $(SURVIVOR_TIMEOUT) sby -f -j $(SURVIVOR_THREADS) -d $(SURVIVOR_DIR)/$$task \
	    tests/formal/$$file.sby $$task > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  case $$required in \
	    PASS) outcome="proved by k-induction"; \
	      test $$status -eq 0 && grep -q 'successful proof by k-induction' $$log && grep -q 'DONE (PASS, rc=0)' $$log ;; \
	    FAIL) outcome="rejected with a counterexample"; \
	      test $$status -eq 2 && grep -q 'counterexample trace' $$log && grep -q 'DONE (FAIL, rc=2)' $$log ;; \
	    *) outcome="unknown requirement $$required"; false ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then \
	    echo "PASS $$task: $$outcome, $$seconds s"; \
	  else \
	    echo "FAIL $$task: not $$outcome, exit $$status after $$seconds s, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
