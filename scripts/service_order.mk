# proofs that the radius controller and the lane's summary choice take a
# waiting context after at most the other seven contexts of its lane, each
# beside a copy with the lowest-first choice that the same proof must reject
SERVICE_ORDER_DIR := build/service_order
SERVICE_ORDER_THREADS ?= 2
SERVICE_ORDER_TIMEOUT ?= 600

# copies with the lowest-first choice (tests/formal/lowest_first.py)
SERVICE_ORDER_COPIES := nse_radius nse_lane

# task and required result; a failing case must break the order itself,
# not a check of the wrapper
SERVICE_ORDER_RUNS := \
	radius:PASS \
	radius_lowest:FAIL \
	summary:PASS \
	summary_lowest:FAIL

.PHONY: check-service-order

check-service-order:
	@mkdir -p $(SERVICE_ORDER_DIR)
	@for module in $(SERVICE_ORDER_COPIES); do \
	  $(PYTHON) tests/formal/lowest_first.py $$module rtl/$$module.v $(SERVICE_ORDER_DIR)/$${module}_lowest.v || exit 1; \
	done
	@failed=0; \
	for run in $(SERVICE_ORDER_RUNS); do \
	  task=$${run%%:*}; required=$${run#*:}; \
	  log=$(SERVICE_ORDER_DIR)/$$task.log; \
	  begin=$$(date +%s); \
	  timeout $(SERVICE_ORDER_TIMEOUT) sby -f -j $(SERVICE_ORDER_THREADS) -d $(SERVICE_ORDER_DIR)/$$task \
	    tests/formal/service_order.sby $$task > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  case $$required in \
	    PASS) outcome="proved by k-induction"; \
	      test $$status -eq 0 && grep -q 'successful proof by k-induction' $$log && grep -q 'DONE (PASS, rc=0)' $$log ;; \
	    FAIL) outcome="rejected with a counterexample"; \
	      test $$status -eq 2 && grep -q 'counterexample trace' $$log && grep -q 'DONE (FAIL, rc=2)' $$log && \
	      grep -q 'failed assertion .* at service_order.sv' $$log ;; \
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
