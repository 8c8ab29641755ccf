SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_WORK = $(BUILD_DIR)/scan_checks

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

# these read what the flow has written and never start a stage, so a missing file fails the check
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(SCAN_WORK)/shift

# must fail on chain 3 alone: its 1000th flop bypassed, so the chain is one flop short and of the other polarity
scan-shift-fault:
	@mkdir -p $(LOG) $(SCAN_WORK)
	bypassed=$$(awk '/^chain 3 / {inside = 1; next} /^chain/ {inside = 0} inside && ++count == 1000 {print $$1}' $(SCAN_CHAINS)); \
	following=$$(awk '/^chain 3 / {inside = 1; next} /^chain/ {inside = 0} inside && ++count == 1001 {print $$1}' $(SCAN_CHAINS)); \
	test -n "$$bypassed" && test -n "$$following" && BYPASSED="$$bypassed" FOLLOWING="$$following" perl -0777 -n \
	  -e 'my ($$si) = /\s\\?\Q$$ENV{BYPASSED}\E\s+\([^;]*?\.SI\(([^)]*)\)/ or die "no $$ENV{BYPASSED}\n";' \
	  -e 's/(\s\\?\Q$$ENV{FOLLOWING}\E\s+\([^;]*?\.SI\()[^)]*/$${1}$$si/ or die "no $$ENV{FOLLOWING}\n"; print' \
	  $(SCAN_NETLIST) > $(SCAN_WORK)/bypassed.v
	python3 scripts/scan_shift.py $(SCAN_WORK)/bypassed.v $(SCAN_CHAINS) --work $(SCAN_WORK)/shift_fault \
	  > $(LOG)/scan_shift_fault.log; status=$$?; cat $(LOG)/scan_shift_fault.log; \
	  test $$status -ne 0 && grep -q '^chain 3: FAIL' $(LOG)/scan_shift_fault.log && \
	  test $$(grep -c '^chain [0-9]: PASS' $(LOG)/scan_shift_fault.log) -eq 7
	@echo "scan shift rejected the bypassed flop"

four-state:
	python3 scripts/four_state.py $(SCAN_NETLIST) --work $(SCAN_WORK)/four_state

# must fail: the ring reset synchronizer's first stage loses its input
four-state-fault:
	@mkdir -p $(LOG) $(SCAN_WORK)
	sed '/ \\u_ring_reset_sync\.stage1_reg /,/;/ s/\.D([^)]*)/.D()/' $(SCAN_NETLIST) > $(SCAN_WORK)/reset_cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_WORK)/reset_cut.v
	python3 scripts/four_state.py $(SCAN_WORK)/reset_cut.v --work $(SCAN_WORK)/four_state_fault \
	  > $(LOG)/four_state_fault.log; status=$$?; cat $(LOG)/four_state_fault.log; \
	  test $$status -ne 0 && grep -q 'unknown' $(LOG)/four_state_fault.log
	@echo "four-state simulation rejected the cut reset synchronizer"
