# Testbench runs under Poppy (make test) and Verilator (make test-verilator)

SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_DESIGNS ?= acs_tile motueka_tsd
SIM_DESIGN_DIR ?= designs
SIM_MODELS := $(wildcard tb/models/*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Top, files, first clock period and runs of each design's bench, from its
# design description. Spaces inside a run's plusargs travel as commas.
sim_json = $(shell $(or $(PYTHON),python3) -c 'import json; d = json.load(open("$(SIM_DESIGN_DIR)/$(1).json")); b = d["bench"]; $(2)' 2>/dev/null)
sim_top = $(call sim_json,$(1),print(b["top"]))
sim_files = $(call sim_json,$(1),print(" ".join(dict.fromkeys(d["files"] + b["files"]))))
sim_sources = $(call sim_files,$(1)) $(filter-out $(call sim_files,$(1)),$(SIM_MODELS))
sim_period = $(call sim_json,$(1),print(d["clocks"][0]["period_ns"]))
sim_runs = $(call sim_json,$(1),print(" ".join(p.replace(" "$(comma)"$(comma)") for p in b["plusargs"])))
comma := ,

# One run: $(1) design, $(2) plusargs with commas, $(3) the command before
# them, $(4) the simulator's name for the log. The core period is the design's
# first clock unless the shell variable period is set. It passes when it exits 0, its last line of its own is BENCH PASS and it
# printed no BENCH FAIL, %Error or assertion failure.
define sim_run_one
name=$$(echo '$(2)' | tr -d '+' | tr '$(comma)' '_'); \
run_period=$${period:-$(call sim_period,$(1))}; \
[ -z "$$period" ] || name="$${name}_period_$$period"; \
log=$(SIM_DIR)/$(1)/$$name.$(4).log; \
start=$$(date +%s%N); \
timeout $(SIM_TIMEOUT) $(3) $$(echo '$(2)' | tr '$(comma)' ' ') +period_ns=$$run_period > $$log 2>&1; \
status=$$?; \
millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|assertion failed' $$log; then \
  passed=$$((passed + 1)); printf 'PASS %-12s %-28s %6d ms\n' $(1) "$$name" $$millis; \
else \
  failed=$$((failed + 1)); printf 'FAIL %-12s %-28s %6d ms  %s\n' $(1) "$$name" $$millis "$$log"; \
  grep -q '^$(1):bench' tb/pending 2>/dev/null && grep '^$(1):bench' tb/pending; \
fi;
endef

define sim_check_design
test -f $(SIM_DESIGN_DIR)/$(1).json || { echo "$(SIM_DESIGN_DIR)/$(1).json is missing"; exit 1; }; \
test -n "$(call sim_top,$(1))" || { echo "$(SIM_DESIGN_DIR)/$(1).json has no readable bench"; exit 1; };
endef

sim_summary = echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

.PHONY: test test-verilator test-periods

test:
	@mkdir -p $(addprefix $(SIM_DIR)/,$(SIM_DESIGNS))
	@$(foreach design,$(SIM_DESIGNS),$(call sim_check_design,$(design)))
	@passed=0; failed=0; \
	$(foreach design,$(SIM_DESIGNS),$(foreach run,$(call sim_runs,$(design)),\
	  $(call sim_run_one,$(design),$(run),poppy sim --threads $(SIM_THREADS) --top $(call sim_top,$(design)) $(call sim_sources,$(design)),poppy))) \
	$(sim_summary)

# Every run of the top bench at core periods around both grades' clocks, with
# the fabric clock at the bench's own period, so that no expectation of the
# bench depends on the ratio of the two clocks
SIM_PERIODS ?= 0.800 0.860 0.952 1.100

test-periods:
	@mkdir -p $(SIM_DIR)/motueka_tsd
	@$(call sim_check_design,motueka_tsd)
	@passed=0; failed=0; \
	for period in $(SIM_PERIODS); do \
	  $(foreach run,$(call sim_runs,motueka_tsd),\
	    $(call sim_run_one,motueka_tsd,$(run),poppy sim --threads $(SIM_THREADS) --top $(call sim_top,motueka_tsd) $(call sim_sources,motueka_tsd),poppy)) \
	done; \
	$(sim_summary)

# Verilator builds from the project root, so the bench finds its data files
# by the same relative paths as at sign-off.
$(SIM_DIR)/%/verilator/stamp: $(SIM_DESIGN_DIR)/%.json $(wildcard rtl/*.v tb/*.sv tb/models/*.v)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --Mdir $(@D) \
	  --top-module $(call sim_top,$*) -o sim_$* $(call sim_sources,$*) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }
	@touch $@

test-verilator: $(foreach design,$(SIM_DESIGNS),$(SIM_DIR)/$(design)/verilator/stamp)
	@passed=0; failed=0; \
	$(foreach design,$(SIM_DESIGNS),$(foreach run,$(call sim_runs,$(design)),\
	  $(call sim_run_one,$(design),$(run),$(SIM_DIR)/$(design)/verilator/sim_$(design),verilator))) \
	$(sim_summary)

# Four-state reset check of the top. RESET_X_RTL points the check at another
# copy of the RTL folder, to show that it fails on a lost reset.
RESET_X_RTL ?= rtl
RESET_X_DIR := $(SIM_DIR)/reset_x
RESET_X_FILES = $(patsubst rtl/%,$(RESET_X_RTL)/%,$(call sim_json,motueka_tsd,print(" ".join(d["files"]))))

.PHONY: check-reset-x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@test -n "$(RESET_X_FILES)" || { echo "no RTL files from $(SIM_DESIGN_DIR)/motueka_tsd.json"; exit 1; }
	@log=$(RESET_X_DIR)/run.log; start=$$(date +%s%N); \
	timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --top tb_reset_x \
	  $(RESET_X_FILES) tb/tb_reset_x.sv $(SIM_MODELS) > $$log 2>&1; \
	status=$$?; millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	grep -E '^FAIL' $$log | head -n 20; \
	echo "$${summary:-no summary in $$log} ($$millis ms)"; \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' \
	  && [ "$$(tail -n 1 $$log)" = "RESET X PASS" ]; then \
	  echo "PASS check-reset-x"; \
	else \
	  echo "FAIL check-reset-x (exit $$status, $$log)"; exit 1; \
	fi

# Counter pair hold across fabric resets, four-state, at three core periods.
# COUNT_HOLD_RTL points the check at another copy of the RTL folder, to show
# that it fails on the RTL from before the pair was held.
COUNT_HOLD_RTL ?= rtl
COUNT_HOLD_DIR := $(SIM_DIR)/count_hold
COUNT_HOLD_PERIODS ?= 0.800 0.952 1.100
COUNT_HOLD_FILES = $(patsubst rtl/%,$(COUNT_HOLD_RTL)/%,$(call sim_json,motueka_tsd,print(" ".join(d["files"]))))

.PHONY: check-count-hold

check-count-hold:
	@mkdir -p $(COUNT_HOLD_DIR)
	@test -n "$(COUNT_HOLD_FILES)" || { echo "no RTL files from $(SIM_DESIGN_DIR)/motueka_tsd.json"; exit 1; }
	@for file in $(COUNT_HOLD_FILES) tb/tb_count_hold.sv; do \
	  test -f $$file || { echo "FAIL check-count-hold: $$file is missing"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for period in $(COUNT_HOLD_PERIODS); do \
	  log=$(COUNT_HOLD_DIR)/period_$$period.log; start=$$(date +%s%N); \
	  timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --top tb_count_hold \
	    $(COUNT_HOLD_FILES) tb/tb_count_hold.sv $(SIM_MODELS) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  grep -E '^FAIL' $$log | head -n 20; \
	  echo "period $$period ns: $${summary:-no summary in $$log} ($$millis ms)"; \
	  if [ $$status -eq 0 ] && echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' \
	    && [ "$$(tail -n 1 $$log)" = "COUNT HOLD PASS" ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL period $$period ns (exit $$status, $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	  echo "PASS check-count-hold"; \
	else \
	  echo "FAIL check-count-hold"; exit 1; \
	fi

# Scan shift of the routed tile netlist, four-state, with the kit's cell
# models and no timing. SCAN_TILE_NETLIST points the check at another copy.
# Spare flops (spare_*) are in no chain, so they leave the count that the
# bench shifts, and the check fails unless as many stand in the final DEF.
# Each speed grade checks its own netlists in a folder of its own. TILE_DIR
# and TOP_DIR come from the level makefiles, read after this one, so the top's
# netlist prerequisite takes a second expansion, which then holds for every
# rule read after it.
SCAN_SIM_DIR := $(GRADE_BUILD)/sim
SCAN_TILE_NETLIST ?= $(TILE_DIR)/views/acs_tile.v
SCAN_TILE_DEF ?= $(TILE_DIR)/6_final.def
SCAN_TILE_DIR := $(SCAN_SIM_DIR)/scan_tile
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Spare flop counts: $(call scan_spares,NETLIST) and $(call def_spares,DEF)
scan_flops = grep -cE '^ *SDFH[A-Za-z0-9_]+ ' $(1)
scan_spares = grep -cE '^ *SDFH[A-Za-z0-9_]+ +spare_' $(1)
def_spares = grep -cE '^ *- spare_[^ ]+ SDFH' $(1)

.PHONY: check-scan-tile

check-scan-tile:
	@mkdir -p $(SCAN_TILE_DIR)
	@for file in $(SCAN_TILE_NETLIST) $(SCAN_TILE_DEF); do \
	  test -f $$file || { echo "FAIL check-scan-tile: $$file is missing"; exit 1; }; \
	done
	@$(PYTHON) scripts/cell_models.py --netlist $(SCAN_TILE_NETLIST) --models $(KIT_CELL_MODELS) \
	  -o $(SCAN_TILE_DIR)/cells.v || { echo "FAIL check-scan-tile: cell models"; exit 1; }
	@log=$(SCAN_TILE_DIR)/run.log; start=$$(date +%s%N); \
	spares=$$($(call scan_spares,$(SCAN_TILE_NETLIST))); \
	placed=$$($(call def_spares,$(SCAN_TILE_DEF))); \
	flops=$$(( $$($(call scan_flops,$(SCAN_TILE_NETLIST))) - spares )); \
	echo "scan flops: $$flops, with $$spares spare flops left out ($$placed in $(SCAN_TILE_DEF))"; \
	test $$spares -eq $$placed || { echo "FAIL check-scan-tile: $$spares spare flops in the netlist, $$placed in the DEF"; exit 1; }; \
	timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) -nospecify --top tb_scan_tile \
	  tb/tb_scan_tile.sv $(SCAN_TILE_NETLIST) $(SCAN_TILE_DIR)/cells.v +scan_flops=$$flops > $$log 2>&1; \
	status=$$?; millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(PASS|FAIL) ' $$log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	echo "$${summary:-no summary in $$log} ($$millis ms)"; \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
	  echo "PASS check-scan-tile"; \
	else \
	  echo "FAIL check-scan-tile (exit $$status, $$log)"; exit 1; \
	fi

# Scan shift of the top netlist through all 17 chains, four-state, with the
# routed tile netlist in every tile, the SRAM models, the kit's cell models and
# no timing. SCAN_TOP_NETLIST points the check at another copy of the top.
# Spare flops leave the count at both levels, as at the tile.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/views/motueka_tsd.v
SCAN_TOP_TILE_NETLIST ?= $(TILE_DIR)/views/acs_tile.v
SCAN_TOP_DEF ?= $(TOP_DIR)/6_final.def
SCAN_TOP_TILE_DEF ?= $(TILE_DIR)/6_final.def
SCAN_TOP_DIR := $(SCAN_SIM_DIR)/scan_top

.PHONY: check-scan-top
.SECONDEXPANSION:

check-scan-top: $$(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_TOP_DIR)
	@for file in $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST) $(SCAN_TOP_DEF) $(SCAN_TOP_TILE_DEF); do \
	  test -f $$file || { echo "FAIL check-scan-top: $$file is missing"; exit 1; }; \
	done
	@$(PYTHON) scripts/cell_models.py --netlist $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST) \
	  --models $(KIT_CELL_MODELS) -o $(SCAN_TOP_DIR)/cells.v || { echo "FAIL check-scan-top: cell models"; exit 1; }
	@log=$(SCAN_TOP_DIR)/run.log; start=$$(date +%s%N); \
	top_spares=$$($(call scan_spares,$(SCAN_TOP_NETLIST))); \
	top_placed=$$($(call def_spares,$(SCAN_TOP_DEF))); \
	tile_spares=$$($(call scan_spares,$(SCAN_TOP_TILE_NETLIST))); \
	tile_placed=$$($(call def_spares,$(SCAN_TOP_TILE_DEF))); \
	top_flops=$$(( $$($(call scan_flops,$(SCAN_TOP_NETLIST))) - top_spares )); \
	tile_flops=$$(( $$($(call scan_flops,$(SCAN_TOP_TILE_NETLIST))) - tile_spares )); \
	tiles=$$(grep -cE '^ *acs_tile ' $(SCAN_TOP_NETLIST)); \
	flops=$$((top_flops + tiles * tile_flops)); \
	echo "scan flops: $$top_flops in the top, $$tiles tiles of $$tile_flops, $$flops in all"; \
	echo "spare flops left out: $$top_spares in the top ($$top_placed in $(SCAN_TOP_DEF))," \
	  "$$tile_spares in the tile ($$tile_placed in $(SCAN_TOP_TILE_DEF))"; \
	test $$top_spares -eq $$top_placed -a $$tile_spares -eq $$tile_placed \
	  || { echo "FAIL check-scan-top: spare flops in the netlists differ from the DEFs"; exit 1; }; \
	timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) -nospecify --top tb_scan_top \
	  tb/tb_scan_top.sv $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST) $(wildcard tb/models/*.v) $(SCAN_TOP_DIR)/cells.v \
	  +scan_flops=$$flops +no_read_runs > $$log 2>&1; \
	status=$$?; millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(PASS|FAIL) ' $$log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	echo "$${summary:-no summary in $$log} ($$millis ms)"; \
	if [ $$status -eq 0 ] && [ $$tiles -gt 0 ] && [ $$top_flops -gt 0 ] \
	  && echo "$$summary" | grep -qE '^18 passed, 0 failed$$'; then \
	  echo "PASS check-scan-top"; \
	else \
	  echo "FAIL check-scan-top (exit $$status, $$log)"; exit 1; \
	fi
