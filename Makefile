SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/rule_check_engine.toml

.PHONY: all check bench model-test unit-test tracker-budget tracker-budget-634 scan-shift area-report signoff signoff-function signoff-early

all: place

# TEAM TOOLS AND FLOW STAGES
include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include flow/backend.mk
include tools/dft.mk
include flow/handoff.mk
include eco/eco.mk

# SIMULATION
bench:
	python3 scripts/run_bench.py --build $(BUILD)/bench-local

model-test:
	python3 tests/test_model.py

unit-test:
	python3 scripts/run_unit_benches.py --build $(BUILD)/unit

BUDGET_JOBS ?= 1
tracker-budget:
	python3 scripts/tracker_budget.py --build $(BUILD)/tracker-budget --jobs $(BUDGET_JOBS)

# A 634-cycle line, the 133.3 MHz clock with a 210 kHz camera. The RTL takes
# only 560-cycle lines, so the stream bench is built on copies of its pixel
# input and line sequencer with the longer period. No sign-off step runs it.
tracker-budget-634:
	python3 scripts/tracker_budget.py --build $(BUILD)/tracker-budget-634 --jobs $(BUDGET_JOBS) --line-cycles 634

scan-shift: $(PLACE_DIR)/placed.v
	python3 scripts/scan_shift.py $< --build $(BUILD)/scan-shift --log $(PLACE_DIR)/place.log

# AREA BY UNIT
AREA_TITLE ?= Cell area by unit
area-report: $(FLOORPLAN_DIR)/floorplan.odb
	python3 scripts/area_report.py --netlist $(NETLIST) --scan-def $(FLOORPLAN_DIR)/floorplan.def \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --title "$(AREA_TITLE)"

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

signoff: gds eco
	bash scripts/signoff.sh

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/placed.def --out $(BUILD)/signoff-early

# CONTINUOUS INTEGRATION
check:
	bash scripts/check.sh
