THREADS ?= 8
ROUTE_ITERATIONS ?= 64
ROUTE_SECONDS ?=
export THREADS ROUTE_ITERATIONS ROUTE_SECONDS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CORNERS := ss tt ff

.PHONY: route slew-eco eco final gds views picture

route: $(BUILD_DIR)/route.odb
slew-eco: $(BUILD_DIR)/slew_eco.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/views/$(DESIGN).gds

$(BUILD_DIR)/route.digest: $(BUILD_DIR)/cts.odb FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/route.tcl flow/names.tcl flow/report.tcl,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_SECONDS=$(ROUTE_SECONDS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.digest
	$(call timed,route) $(OPENROAD) -threads $(THREADS) -log $(LOG)/route.log flow/route.tcl

# drivers over the slew limit on their extracted wires take the SLVT cell of the same footprint, with
# no wire changed
# the chain to GDS goes through the ECO stage (ROUTED=eco); ROUTED=route starts from the route stage's
# database and SPEF and leaves the ECO stage out
ROUTED ?= eco
export ROUTED

$(BUILD_DIR)/slew_eco.digest: $(BUILD_DIR)/$(ROUTED).odb FORCE
	$(call digest,$< $(BUILD_DIR)/$(ROUTED).spef $(LIBRARY) $(SDC) flow/slew_eco.tcl flow/report.tcl,ROUTED=$(ROUTED))

$(BUILD_DIR)/slew_eco.odb: $(BUILD_DIR)/slew_eco.digest
	$(call timed,slew_eco) $(OPENROAD) -threads $(THREADS) -log $(LOG)/slew_eco.log flow/slew_eco.tcl

# repair on extracted parasitics, the changed nets routed again and the router's leftovers repaired
ECO_ROUTE_PASSES ?= 16
ECO_THREADS ?= $(THREADS)
export ECO_ROUTE_PASSES

$(BUILD_DIR)/eco.digest: $(BUILD_DIR)/route.odb FORCE
	$(call digest,$< $(BUILD_DIR)/route.spef $(LIBRARY) $(SDC) flow/eco.tcl flow/eco_route.tcl flow/report.tcl,ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_THREADS=$(ECO_THREADS))

# an attempt that stops on DRT-1231 names its pin, and the next attempt opens that pin's net as well
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.digest
	$(call timed,eco) $(OPENROAD) -threads $(THREADS) -log $(LOG)/eco.log flow/eco.tcl
	rm -f $(BUILD_DIR)/eco_reopen.txt
	for attempt in 1 2 3; do \
	  THREADS=$(ECO_THREADS) $(call timed,eco_route_$$attempt) $(OPENROAD) -threads $(ECO_THREADS) \
	    -log $(LOG)/eco_route_$$attempt.log \
	    flow/eco_route.tcl && exit 0; \
	  grep -q '^\[ERROR DRT-1231\]' $(LOG)/eco_route_$$attempt.log || exit 1; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(LOG)/eco_route_$$attempt.log >> $(BUILD_DIR)/eco_reopen.txt; \
	done; \
	exit 1

$(BUILD_DIR)/final.digest: $(BUILD_DIR)/slew_eco.odb FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/finish.tcl)

# the shift constraints need a session of their own, since a mode's port budgets can't be read twice
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.digest
	$(call timed,finish) $(OPENROAD) -threads $(THREADS) -log $(LOG)/finish.log flow/finish.tcl
	printf '%s\n' 'source flow/load.tcl' 'set ::clock_tree_built 1' 'open_stage final ss shift' \
	  'write_sdc -no_timestamp $$build_dir/final_shift.sdc' | $(OPENROAD_SHELL) > $(LOG)/finish_shift.log

# stream
# the technology file names its LEFs relative to the DEF's folder, and a path that misses drops every via
# with only a warning; the SRAM has no layout and stays an empty cell
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/gds.digest: $(BUILD_DIR)/final.odb FORCE
	$(call digest,$(BUILD_DIR)/final.def $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.digest
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' $(call timed,stream) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/final.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/stream.log 2>&1

# hand-off views
$(BUILD_DIR)/views.digest: $(BUILD_DIR)/final.odb FORCE
	$(call digest,$< flow/settings.tcl flow/load.tcl constraints/views.sdc flow/views.tcl flow/pin_order.tcl)

$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/views.digest
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(call timed,views_$(corner)) $(OPENROAD) -threads $(THREADS) -log $(LOG)/views_$(corner).log flow/views.tcl &&) true
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/$(DESIGN).v
	cp $(BUILD_DIR)/final_func.sdc $(BUILD_DIR)/views/$(DESIGN)_func.sdc
	cp $(BUILD_DIR)/final_shift.sdc $(BUILD_DIR)/views/$(DESIGN)_shift.sdc
	$(call timed,pin_order) $(OPENROAD) -log $(LOG)/pin_order.log flow/pin_order.tcl

# the stream among the hand-off views, under the block's name
$(BUILD_DIR)/views/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# layout picture for the README, committed by hand with the run that made it
picture: $(BUILD_DIR)/final.odb
	$(call timed,picture) $(OPENROAD) -log $(LOG)/picture.log flow/picture.tcl
