# Motueka-TSD build: RTL to hand-off views for the ACS tile and the top
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build

# Speed grade. 1g05 (0.952 ns) builds under $(BUILD), any other grade in a
# folder of its own, with its own sign-off configurations (NAME_GRADE.toml).
# The grade's period and loop shares are in constraints/grade_GRADE.sdc and
# its layout settings in flow/LEVEL/grade_GRADE.tcl.
GRADE ?= 1g05
export GRADE
ifeq ($(wildcard constraints/grade_$(GRADE).sdc),)
$(error no speed grade $(GRADE): constraints/grade_$(GRADE).sdc is missing)
endif
ifeq ($(GRADE),1g05)
GRADE_BUILD := $(BUILD)
GRADE_SUFFIX :=
else
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_SUFFIX := _$(GRADE)
endif

include tools/tools.mk
include tools/sim.mk
include flow/acs_tile/level.mk
include flow/motueka_tsd/level.mk
include tools/equiv.mk

.PHONY: all test signoff clean check-floorplan test-model handoff
all: tile top

# The reference model checks itself before the benches run, and the top bench
# runs at four core periods (test-periods) before both benches run at their
# designs' own clock periods
test: test-model test-periods
test-model:
	$(PYTHON) model/test_model.py

# Whole sign-off of each level, then the project's own checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: tile top
	status=0; \
	signoff run signoff/acs_tile$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/motueka_tsd$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k equiv check-floorplan check-scan-tile check-scan-top check-reset-x check-count-hold flat-timing clock-report \
	  model-timing check-grade-limits || status=1; \
	$(PYTHON) scripts/flow_gate.py --build $(GRADE_BUILD) --grade $(GRADE) $(FLOW_GATE_RECOVER) || status=1; \
	exit $$status

# The flow gate also reads the power recovery stage's reports where the
# grade's layouts pass through it
FLOW_GATE_RECOVER := $(if $(filter 6_recover,$(TILE_ROUTED) $(TOP_ROUTED)),--recover)

# Hold constraint of one input of the routed tile, read on the tile alone at
# SS for each input slew and pair of transitions, to set beside the tile's
# timing model (PIN_HOLD_PORT, PIN_HOLD_REGISTER, PIN_HOLD_SLEWS and
# PIN_HOLD_CLOCK: see the script). It reads the build and builds nothing.
.PHONY: tile-pin-hold
tile-pin-hold:
	env $(TILE_ENV) PIN_HOLD_PORT='$(PIN_HOLD_PORT)' PIN_HOLD_REGISTER='$(PIN_HOLD_REGISTER)' \
	  PIN_HOLD_SLEWS='$(PIN_HOLD_SLEWS)' PIN_HOLD_CLOCK='$(PIN_HOLD_CLOCK)' \
	  $(PNR_RUN) -log $(TILE_DIR)/logs/pin_hold_ss.log scripts/tile_pin_hold.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/logs/pin_hold_ss.log; exit 1; }
	grep '^tile pin hold' $(TILE_DIR)/logs/pin_hold_ss.log

# Placed design and flow settings against the floorplan and scan targets
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --root . --build $(GRADE_BUILD) --grade $(GRADE)

# Each grade's limits are its level's locked limits with the clock lines, the
# crossing bound and the throughput goal changed, and nothing else
.PHONY: check-grade-limits
check-grade-limits:
	$(PYTHON) scripts/check_grade_limits.py signoff

# Hand-off folder with copies of the built views and a manifest of their
# sizes, hashes and commit. It builds nothing, so a missing view fails it.
HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_TILE_VIEWS := acs_tile.gds=$(TILE_DIR)/6_final.gds acs_tile.lef=$(TILE_DIR)/views/acs_tile.lef \
  $(foreach c,ss tt ff,acs_tile_$(c).lib=$(TILE_DIR)/views/acs_tile_$(c).lib) \
  acs_tile.v=$(TILE_DIR)/views/acs_tile.v \
  $(foreach c,ss tt ff,acs_tile_$(c).spef=$(TILE_DIR)/views/acs_tile_$(c).spef) \
  acs_tile_pins.txt=$(TILE_DIR)/views/acs_tile_pins.txt
HANDOFF_TOP_VIEWS := motueka_tsd.gds=$(TOP_DIR)/6_final.gds motueka_tsd.v=$(TOP_DIR)/views/motueka_tsd.v \
  $(foreach c,ss tt ff,motueka_tsd_$(c).spef=$(TOP_DIR)/views/motueka_tsd_$(c).spef) \
  $(foreach m,func shift,motueka_tsd_$(m).sdc=$(TOP_DIR)/views/motueka_tsd_$(m).sdc) \
  motueka_tsd_pins.txt=$(TOP_DIR)/views/motueka_tsd_pins.txt

# Each level's spare cells, listed from its final layout, go with the views
HANDOFF_TILE_SPARES := $(TILE_DIR)/reports/spare_list.txt
HANDOFF_TOP_SPARES := $(TOP_DIR)/reports/spare_list.txt
HANDOFF_TILE_VIEWS += acs_tile_spares.txt=$(HANDOFF_TILE_SPARES)
HANDOFF_TOP_VIEWS += motueka_tsd_spares.txt=$(HANDOFF_TOP_SPARES)

handoff:
	status=0; \
	$(PYTHON) scripts/spare_list.py $(TILE_DIR)/6_final.def -o $(HANDOFF_TILE_SPARES) || status=1; \
	$(PYTHON) scripts/spare_list.py $(TOP_DIR)/6_final.def -o $(HANDOFF_TOP_SPARES) || status=1; \
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) $(addprefix acs_tile/,$(HANDOFF_TILE_VIEWS)) \
	  $(addprefix motueka_tsd/,$(HANDOFF_TOP_VIEWS)) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
