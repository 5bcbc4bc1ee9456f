# Motueka-TSD build: RTL to hand-off views for the ACS tile and the top
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build

include tools/tools.mk
include tools/sim.mk
include flow/acs_tile/level.mk
include flow/motueka_tsd/level.mk
include tools/equiv.mk

.PHONY: all test signoff clean check-floorplan test-model
all: tile top

# The reference model checks itself before the benches run
test: test-model
test-model:
	$(PYTHON) model/test_model.py

# Whole sign-off of each level, then the project's own checks
SIGNOFF_JOBS ?= 8
signoff: tile top
	status=0; \
	signoff run signoff/acs_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/motueka_tsd.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) equiv check-floorplan check-scan-tile check-scan-top check-reset-x flat-timing clock-report || status=1; \
	$(PYTHON) scripts/flow_gate.py || status=1; \
	exit $$status

# Placed design and flow settings against the floorplan and scan targets
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --root .

clean:
	rm -rf $(BUILD)/*
