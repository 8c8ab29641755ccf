.PHONY: metrics metrics-fault own-checks signoff signoff-run own-checks-record

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?= --record
SIGNOFF_JOBS ?= 8
OWN_CHECKS := metrics metrics-fault scan-shift scan-shift-fault four-state four-state-fault netlist-latency netlist-latency-fault \
  read-views read-views-fault stage-times-fault

# area, SLVT share, clock insertion and skew, and the accumulate loops on the extracted layout
metrics: $(BUILD_DIR)/final.odb views
	$(OPENROAD) -threads 8 -log $(LOG)/metrics.log scripts/metrics.tcl

# must fail: an SLVT limit below zero
metrics-fault: $(BUILD_DIR)/final.odb views
	! METRICS_SLVT_LIMIT=-1 METRICS_REPORT=$(BUILD_DIR)/reports/metrics_fault.txt $(OPENROAD) -threads 8 -log $(LOG)/metrics_fault.log scripts/metrics.tcl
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

# every stage from an empty build folder to GDS and views, then the whole sign-off run and the own checks side
# by side (the own checks are single-threaded simulations)
signoff:
	$(MAKE) gds views
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(LOG)
	$(MAKE) -j2 --no-print-directory signoff-run own-checks-record
	test "$$(cat $(SIGNOFF_OUT).status)" = 0
	test "$$(cat $(LOG)/own_checks.status)" = 0

signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status
	tail -5 $(SIGNOFF_OUT).log

own-checks-record:
	$(MAKE) --no-print-directory own-checks > $(LOG)/own_checks.txt 2>&1; echo $$? > $(LOG)/own_checks.status
	cat $(LOG)/own_checks.txt

.PHONY: stage-times stage-times-fault

# wall time and peak memory of every stage that ran in this build folder
stage-times:
	python3 scripts/stage_times.py $(LOG)

# must fail: a time report cut off before its figures
stage-times-fault:
	! python3 scripts/stage_times.py tests/cases/stage_times_truncated
	@echo "stage_times rejected the truncated report"

.PHONY: checksums

# content checksums of every stage's database (instances, pins, nets and wires, grid), for comparing builds
checksums:
	python3 scripts/stage_checksums.py $(BUILD_DIR) --out $(BUILD_DIR)/reports/checksums.txt

.PHONY: read-views read-views-fault

# the hand-off views read against the design, the floorplan and the port budgets
read-views:
	$(PYTHON_EXE) scripts/read_views.py --build $(BUILD_DIR) --netlist-checked $(NETLIST) \
	  --out $(BUILD_DIR)/reports/views.txt

# must fail: basis_data[0] moved to the north edge in the LEF, and the setup arc of rx_valid dropped from
# the SS model
read-views-fault:
	rm -rf $(BUILD_DIR)/views_fault && mkdir -p $(BUILD_DIR)/views_fault
	for view in $(BUILD_DIR)/views/*; do ln -s $$(realpath $$view) $(BUILD_DIR)/views_fault/$$(basename $$view); done
	rm $(BUILD_DIR)/views_fault/pimc.lef $(BUILD_DIR)/views_fault/pimc_ss.lib
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  pin = re.search(r"  PIN basis_data\[0\]\n.*?RECT  ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", text, re.S); \
	  open(sys.argv[2], "w").write(text[:pin.start(1)] + "140.000 140.046 140.024 140.13" + text[pin.end(4):])' \
	  $(BUILD_DIR)/views/pimc.lef $(BUILD_DIR)/views_fault/pimc.lef
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  pin = text.index("pin(\"rx_valid\")"); \
	  arc = re.compile(r"      timing\(\) \{\n[^}]*?timing_type : setup_rising;.*?\n      \}\n", re.S).search(text, pin); \
	  open(sys.argv[2], "w").write(text[:arc.start()] + text[arc.end():])' \
	  $(BUILD_DIR)/views/pimc_ss.lib $(BUILD_DIR)/views_fault/pimc_ss.lib
	status=0; $(PYTHON_EXE) scripts/read_views.py --build $(BUILD_DIR) --views $(BUILD_DIR)/views_fault \
	  > $(BUILD_DIR)/reports/views_fault.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL pin basis_data\[0\] is on the north edge, planned west' $(BUILD_DIR)/reports/views_fault.txt
	grep -q '^FAIL ss Liberty: rx_valid has ' $(BUILD_DIR)/reports/views_fault.txt
	@echo "read_views rejected the LEF with a moved pin and the model with a dropped arc"
