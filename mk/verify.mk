NETLIST ?= $(BUILD_DIR)/final.v
LATENCY_LIMIT ?= 18
LATENCY_DIR ?= $(BUILD_DIR)/netlist_latency

.PHONY: netlist-latency netlist-latency-fault

# every bench run on the netlist, against the specification's bound from receive in to cancelled out
netlist-latency: $(NETLIST)
	python3 scripts/netlist_latency.py --netlist $(NETLIST) --limit $(LATENCY_LIMIT) --out $(LATENCY_DIR)

# must fail, and on the latency alone: the limit is one below the 16 cycles that the bench measures
netlist-latency-fault: $(NETLIST)
	status=0; python3 scripts/netlist_latency.py --netlist $(NETLIST) --limit 15 --runs workload \
	  --out $(LATENCY_DIR) || status=$$?; test $$status -eq 1
	@echo "netlist_latency rejected a limit below the measured latency"
