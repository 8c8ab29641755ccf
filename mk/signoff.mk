.PHONY: metrics metrics-fault own-checks signoff

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?= --record
OWN_CHECKS := metrics metrics-fault scan-shift scan-shift-fault four-state four-state-fault netlist-latency netlist-latency-fault

# area, SLVT share, clock insertion and skew, and the accumulate loops on the extracted layout
metrics: $(BUILD_DIR)/final.odb views
	$(OPENROAD) -threads 8 -log $(LOG)/metrics.log scripts/metrics.tcl

# must fail: an SLVT limit below zero
metrics-fault: $(BUILD_DIR)/final.odb views
	! METRICS_SLVT_LIMIT=-1 $(OPENROAD) -threads 8 -log $(LOG)/metrics_fault.log scripts/metrics.tcl
	@echo "metrics rejected the negative SLVT limit"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(LOG)/own_$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check (log: $(LOG)/own_$$check.log)"; failed="$$failed $$check"; \
	  fi; \
	done; \
	test -z "$$failed"

# every stage from an empty build folder to GDS and views, the whole sign-off run and the own checks
signoff:
	$(MAKE) gds views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	  echo $${PIPESTATUS[0]} > $(SIGNOFF_OUT).status
	$(MAKE) own-checks 2>&1 | tee $(LOG)/own_checks.txt; test $${PIPESTATUS[0]} -eq 0
	test "$$(cat $(SIGNOFF_OUT).status)" = 0
