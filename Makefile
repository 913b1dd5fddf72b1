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
include eco/timeout.mk
include eco/tapeout.mk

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

# Lines alternating 634 and 635 cycles, the 133.3 MHz clock with a 210 kHz
# camera, on the patched copy of the line time-out revision with its time-out
# at 635. Every row is held to 634 cycles.
tracker-budget-634: timeout-src
	python3 scripts/tracker_budget.py --build $(BUILD)/tracker-budget-634 --jobs $(BUDGET_JOBS) --line-cycles 634,635 \
	  --root $(TIMEOUT_SRC)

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

signoff: gds eco grade-133m-gds tapeout
	bash scripts/signoff.sh

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/placed.def --out $(BUILD)/signoff-early

# CONTINUOUS INTEGRATION
check:
	bash scripts/check.sh

# 133.3 MHZ GRADE
# The same RTL at 7.50 ns, built on the kit update from synthesis on, in a
# build folder of its own: make grade-133m-gds, grade-133m-place and so on
# run the flow's target of that name for the grade.
GRADE_133M_BUILD = $(CURDIR)/$(BUILD)/flow-133m
GRADE_133M = FLOW_GRADE=133m FLOW_BUILD=$(GRADE_133M_BUILD) FLOW_KIT=$(CURDIR)/$(BUILD)/eco/kit/kit.tcl \
  FLOW_PIN_REFERENCE=$(CURDIR)/$(BUILD)/flow/floorplan/floorplan.def \
  FLOW_PICTURE=$(CURDIR)/doc/images/grade-133m/placed.png ROUTED_PICTURE=$(CURDIR)/doc/images/grade-133m/routed.png \
  CONGESTION_PICTURE=$(CURDIR)/doc/images/grade-133m/congestion.png

grade-133m-%: eco_kit floorplan
	$(MAKE) $* $(GRADE_133M)
