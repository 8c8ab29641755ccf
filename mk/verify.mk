NETLIST ?= $(BUILD_DIR)/final.v
LATENCY_LIMIT ?= 18
LATENCY_DIR ?= $(BUILD_DIR)/netlist_latency

.PHONY: netlist-latency netlist-latency-fault

# every bench run on the netlist, against the specification's bound from receive in to cancelled out
netlist-latency: $(NETLIST)
	python3 scripts/netlist_latency.py --netlist $(NETLIST) --limit $(LATENCY_LIMIT) --out $(LATENCY_DIR)

# must fail, and on the latency alone: the same netlist with its cancelled outputs registered once more,
# so that they leave one cycle late (17 cycles, within the bound of 18 but not the fixed 16)
netlist-latency-fault: $(NETLIST)
	@mkdir -p $(LATENCY_DIR)_late
	python3 scripts/late_netlist.py $(NETLIST) $(LATENCY_DIR)_late/$(DESIGN)_late.v
	status=0; python3 scripts/netlist_latency.py --netlist $(LATENCY_DIR)_late/$(DESIGN)_late.v --limit $(LATENCY_LIMIT) \
	  --runs workload --out $(LATENCY_DIR)_late > $(LATENCY_DIR)_late/result.txt || status=$$?; \
	  cat $(LATENCY_DIR)_late/result.txt; test $$status -eq 1
	grep -q '^workload  *17 .*not 16 cycles' $(LATENCY_DIR)_late/result.txt
	@echo "netlist_latency rejected the netlist whose outputs leave one cycle late"
