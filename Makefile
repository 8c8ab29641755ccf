SHELL := /bin/bash

DESIGN := pimc
BUILD_DIR ?= build/$(DESIGN)
CORR_LAGS ?=
YOSYS ?= yosys
OPENROAD_SHELL ?= openroad -no_init -no_splash
OPENROAD ?= $(OPENROAD_SHELL) -exit

RTL_FILES ?= $(or $(shell jq -r '.files[]? // empty' design.json 2>/dev/null),$(wildcard rtl/*.sv))

export BUILD_DIR CORR_LAGS RTL_FILES

# save_image needs no display
export QT_QPA_PLATFORM := offscreen

LIBRARY := flow/settings.tcl flow/load.tcl

# each stage's wall time and peak memory, from GNU time, in $(LOG)/STAGE.time (make stage-times)
TIME ?= /usr/bin/time
timed = $(TIME) -v -o $(LOG)/$(1).time
SDC := constraints/func.sdc constraints/shift.sdc constraints/pimc.sdc
LOG = $(BUILD_DIR)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn global_place place cts ci-flow check-floorplan check-floorplan-fault check-floorplan-outline-fault early clean FORCE

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb

# a stage reruns when the digest of its inputs changes, never on dates alone
define digest
	@mkdir -p $(dir $@) $(LOG) $(BUILD_DIR)/reports
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/synth.digest: $(RTL_FILES) FORCE
	$(call digest,$(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script,CORR_LAGS=$(CORR_LAGS) $(RTL_FILES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.digest
	$(call timed,synth) $(YOSYS) -q -l $(LOG)/synth.log -c flow/synth.tcl
	@grep -A3 "Chip area for top module" $(BUILD_DIR)/reports/synth_stat.txt | head -1

$(BUILD_DIR)/floorplan.digest: $(BUILD_DIR)/synth.v FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/report.tcl)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.digest
	$(call timed,floorplan) $(OPENROAD) -log $(LOG)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.digest: $(BUILD_DIR)/floorplan.odb FORCE
	$(call digest,$< $(LIBRARY) flow/pdn.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.digest
	$(call timed,pdn) $(OPENROAD) -log $(LOG)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/global_place.digest: $(BUILD_DIR)/pdn.odb FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/global_place.tcl)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.digest
	$(call timed,global_place) $(OPENROAD) -threads 8 -log $(LOG)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/place.digest: $(BUILD_DIR)/global_place.odb FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/report.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.digest
	$(call timed,place) $(OPENROAD) -threads 8 -log $(LOG)/place.log flow/place.tcl

cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/cts.digest: $(BUILD_DIR)/place.odb FORCE
	$(call digest,$< $(LIBRARY) $(SDC) flow/cts.tcl flow/report.tcl)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.digest
	$(call timed,cts) $(OPENROAD) -threads 8 -log $(LOG)/cts.log flow/cts.tcl

# landing checks: constraints, macros, supplies, floorplan and scan targets
ci-flow: $(BUILD_DIR)/global_place.odb
	CHECK_MODE=func $(OPENROAD) -log $(LOG)/ci_checks_func.log flow/ci_checks.tcl
	CHECK_MODE=shift $(OPENROAD) -log $(LOG)/ci_checks_shift.log flow/ci_checks.tcl
	CHECK_DB=$< $(OPENROAD) -log $(LOG)/check_global_place.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_DB=$< CHECK_REPAIRED=1 SCAN_CHAINS=8 $(OPENROAD) -log $(LOG)/check_place.log scripts/check_floorplan.tcl

# must fail: hist0 turned R90 and clk moved to the north edge
check-floorplan-fault: $(BUILD_DIR)/global_place.odb
	printf '%s\n' 'read_db $<' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] isBlock] && [string match *hist*0* [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90 } }' \
	  'set pin [lindex [[$$block findBTerm clk] getBPins] 0]' \
	  'set box [$$pin getBBox]' \
	  'set die [$$block getDieArea]' \
	  'odb::dbBox_destroy [lindex [$$pin getBoxes] 0]' \
	  'odb::dbBox_create $$pin [[[ord::get_db] getTech] findLayer M5] [$$box xMin] [expr {[$$die yMax] - [$$box dy]}] [$$box xMax] [$$die yMax]' \
	  'write_db $(BUILD_DIR)/fault.odb' | $(OPENROAD_SHELL) > $(LOG)/fault.log
	! CHECK_DB=$(BUILD_DIR)/fault.odb $(OPENROAD) -log $(LOG)/check_fault.log scripts/check_floorplan.tcl
	@echo "check_floorplan rejected the faulty database"

# must fail, and on the outline: the same database with the die grown by two rows to 281.34 x 140.67 um,
# still 2:1 and with every cell, macro and pin where it was
check-floorplan-outline-fault: $(BUILD_DIR)/global_place.odb
	printf '%s\n' 'read_db $<' \
	  'set block [ord::get_db_block]' \
	  'set die [$$block getDieArea]' \
	  'set grow [expr {2 * 270 * [$$block getDbUnitsPerMicron] / 1000}]' \
	  '$$block setDieArea [odb::Rect x [$$die xMin] [$$die yMin] [expr {[$$die xMax] + 2 * $$grow}] [expr {[$$die yMax] + $$grow}]]' \
	  'write_db $(BUILD_DIR)/fault_outline.odb' | $(OPENROAD_SHELL) > $(LOG)/fault_outline.log
	! CHECK_DB=$(BUILD_DIR)/fault_outline.odb $(OPENROAD) -log $(LOG)/check_fault_outline.log scripts/check_floorplan.tcl
	grep -q '^FAIL die .* is not the fixed outline' $(LOG)/check_fault_outline.log
	@echo "check_floorplan rejected the database with another outline"

early: $(BUILD_DIR)/global_place.odb
	signoff run signoff/$(DESIGN).toml -j 8 --early $< --out $(BUILD_DIR)/early

# landing: function checks of sign-off, the flow through global placement with its checks,
# the early sign-off run on the placed database, and the floorplan check seen to fail
.PHONY: ci function model
ci: function ci-flow early check-floorplan-fault check-floorplan-outline-fault

function:
	signoff run signoff/$(DESIGN).toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function

# vectors from the reference model, checked against the committed ones
model:
	python3 model/pimc_model.py test
	python3 model/make_cases.py --out build/cases
	diff -r -q -x stage_times_truncated tests/cases build/cases

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# stage rules beyond placement, own checks and verification
include $(sort $(wildcard mk/*.mk))
