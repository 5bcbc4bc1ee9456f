# Top level: synthesis, floorplan, power grid, placement and global route

TOP_DIR := $(GRADE_BUILD)/motueka_tsd
TOP_FLOW := flow/motueka_tsd
# The grade's model margins (model-timing) and routed stage (TOP_ROUTED)
include $(TOP_FLOW)/grade_$(GRADE).mk
TOP_RTL := rtl/clock_gate.v rtl/sync_2ff.v rtl/reset_sync.v rtl/ready_sync.v rtl/sram_256x128.v rtl/sram_256x32.v \
  rtl/bmu.v rtl/survivor_bank.v rtl/traceback.v rtl/reorder.v rtl/sym_input.v rtl/ahb_regs.v \
  rtl/motueka_tsd.v
TOP_SDC := constraints/motueka_tsd_func.sdc
TOP_SHIFT_SDC := constraints/motueka_tsd_shift.sdc
TOP_SDC_ALL := $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/motueka_tsd_common.sdc constraints/grade_$(GRADE).sdc
TOP_TILE_LEF := $(TILE_DIR)/views/acs_tile.lef
TOP_TILE_LIB := $(TILE_DIR)/views/acs_tile_ss.lib
TOP_TILE_SCAN := $(TILE_DIR)/reports/scan_chains.rpt
TOP_COMMON := $(TOP_FLOW)/kit.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/grade_$(GRADE).tcl $(TOP_FLOW)/tile_order.tcl $(TOP_SDC_ALL) \
  $(PNR_HOOKS)

# The core reset synchronizer and core_ready's hold flop clear
# asynchronously, so the top keeps the asynchronous reset flops that the
# shared list leaves out.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) \
  KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_SET_RC=$(KIT_SET_RC) \
  KIT_TRACKS=$(KIT_TRACKS) KIT_FAKERAM_LEFS="$(KIT_FAKERAM_LEFS)" TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_LIBS="$(KIT_LIBS_SS) $(KIT_FAKERAM_LIBS) $(TOP_TILE_LIB)" TOP_DONT_USE="$(TOP_DONT_USE)" \
  PNR_HOOKS=$(PNR_HOOKS) TOP_TILE_SCAN=$(TOP_TILE_SCAN)

# Stages that repair hold read the fast corner too, the SRAMs' typical view
# standing in at both
TOP_BOTH_CORNERS = TOP_FAST_LIBS="$(KIT_LIBS_FF) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_ff.lib"

top_stage = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && env $(TOP_ENV) $(2) $(PNR_RUN) \
  -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }

.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-trial-route top-grt top-route top-loop top-order top-early
top: top-gds top-views top-loop
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-trial-route: $(TOP_DIR)/5_grt.odb
top-grt: $(TOP_DIR)/6_grt.odb
top-route: $(TOP_DIR)/6_route.odb
top-loop: $(TOP_DIR)/reports/loop_estimate.rpt

# Tile order and array geometry, rewritten only on request because the result
# is committed with its generator. ORDER_ARGS=--unmirrored keeps the
# committed order and takes every column unmirrored in x.
top-order: $(TOP_TILE_LEF)
	$(PYTHON) scripts/tile_order.py --lef $(TOP_TILE_LEF) --threads $(THREADS) $(ORDER_ARGS)

# Synthesis, with the tile and the SRAMs as cells of their Liberty views.
# Each stage reruns when the content of its inputs changes, not their dates,
# so earlier stages are order-only prerequisites: a tile rebuilt to the same
# views leaves the top as it is.
$(TOP_DIR)/1_synth.hash: $(TOP_TILE_LEF) FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(TOP_TILE_LIB),$(TOP_DONT_USE) keep)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash | $(KIT_LIBS_SS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	env SYNTH_TOP=motueka_tsd SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(KIT_LIBS_SS) $(KIT_FAKERAM_LIBS) $(TOP_TILE_LIB)" \
	  SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_FAKERAM_LEFS) $(TOP_TILE_LEF)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_KEEP_REGISTERS=1 SYNTH_THREADS=$(THREADS) \
	  SYNTH_BLACKBOXES="acs_tile fakeram_256x128 fakeram7_256x32" \
	  SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TOP_DIR)/reports \
	  $(SYNTH_RUN) tools/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@

# Floorplan: outline, pins, tiles and SRAMs from the tile order, regions, taps
$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_TILE_LEF) FORCE
	$(call content_stamp,$@,$(TOP_DIR)/1_synth.v $(TOP_TILE_LEF) $(TOP_COMMON) $(TOP_FLOW)/2_floorplan.tcl,)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash | $(TOP_DIR)/1_synth.v
	$(call top_stage,2_floorplan)

# Power grid
$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/3_pdn.tcl,)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash | $(TOP_DIR)/2_floorplan.odb
	$(call top_stage,3_pdn)

# Placement of the top's own logic, with ideal clocks, and the scan chains
$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/3_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/4_place.tcl $(TOP_FLOW)/scan.tcl flow/spares.tcl $(TOP_TILE_SCAN),)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash | $(TOP_DIR)/3_pdn.odb
	$(call top_stage,4_place)

# Clock tree, SRAMs on the tree, repair at both corners
$(TOP_DIR)/5_cts.hash: $(TOP_DIR)/4_place.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/4_place.odb $(TOP_COMMON) $(TOP_FLOW)/5_cts.tcl,)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.hash | $(TOP_DIR)/4_place.odb $(KIT_LIBS_FF)
	$(call top_stage,5_cts,$(TOP_BOTH_CORNERS))

# Global route and repair on it
$(TOP_DIR)/6_grt.hash: $(TOP_DIR)/5_cts.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/5_cts.odb $(TOP_COMMON) $(TOP_FLOW)/6_grt.tcl,)

$(TOP_DIR)/6_grt.odb: $(TOP_DIR)/6_grt.hash | $(TOP_DIR)/5_cts.odb
	$(call top_stage,6_grt,$(TOP_BOTH_CORNERS))

# Fill and detailed route
$(TOP_DIR)/6_route.hash: $(TOP_DIR)/6_grt.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_grt.odb $(TOP_COMMON) $(TOP_FLOW)/6_route.tcl,)

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.hash | $(TOP_DIR)/6_grt.odb
	$(call top_stage,6_route)

# Trial global route of the placement, congestion map and spine loads
$(TOP_DIR)/5_grt.hash: $(TOP_DIR)/4_place.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/4_place.odb $(TOP_COMMON) $(TOP_FLOW)/5_grt.tcl $(TOP_FLOW)/congestion_map.py,)

$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/5_grt.hash | $(TOP_DIR)/4_place.odb
	$(call top_stage,5_grt)
	sed -n '/GRT-0096/,/^Total/p' $(TOP_DIR)/logs/5_grt.log > $(TOP_DIR)/reports/grt_overflow.rpt
	test -s $(TOP_DIR)/reports/grt_overflow.rpt || { echo "no overflow table in the global route log"; exit 1; }
	$(PYTHON) $(TOP_FLOW)/congestion_map.py --def $(TOP_DIR)/5_grt.def --report $(TOP_DIR)/reports/grt_congestion.rpt \
	  --lef $(KIT_FAKERAM_LEFS) $(TOP_TILE_LEF) --png $(TOP_DIR)/reports/congestion.png > $(TOP_DIR)/reports/grt_regions.rpt

# Path metric loop across the hierarchy, from the tile's timing model and the
# placed shuffle wires
$(TOP_DIR)/reports/loop_estimate.rpt: $(TOP_DIR)/4_place.odb scripts/loop_estimate.tcl $(TOP_COMMON)
	env $(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/loop_estimate.log scripts/loop_estimate.tcl > /dev/null \
	  || { tail -30 $(TOP_DIR)/logs/loop_estimate.log; exit 1; }
	cat $@

# Constraints and taps on the placed top
top-early: $(TOP_DIR)/4_place.odb
	signoff run signoff/motueka_tsd$(GRADE_SUFFIX).toml --early $(TOP_DIR)/4_place.def --out $(BUILD)/signoff/motueka_tsd$(GRADE_SUFFIX).early

# Final stage, views and GDS of the top

TOP_FINAL_COMMON := $(TOP_COMMON)

top_late_stage = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && env $(TOP_ENV) $(2) $(PNR_RUN) \
  -log $(TOP_DIR)/logs/$(1)$(3).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -30 $(TOP_DIR)/logs/$(1)$(3).log; exit 1; }

.PHONY: top-eco top-final top-views top-gds
top-eco: $(TOP_DIR)/6_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-views: $(TOP_DIR)/views/motueka_tsd_ss.spef $(TOP_DIR)/views/motueka_tsd_pins.txt
top-gds: $(TOP_DIR)/reports/gds_check.rpt

# Final checks, fill, routed database and netlist
# Repair on the extracted routes, the touched nets routed again
$(TOP_DIR)/6_eco.hash: $(TOP_DIR)/6_route.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_route.odb $(TOP_FINAL_COMMON) $(TOP_FLOW)/6_eco.tcl,)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.hash | $(TOP_DIR)/6_route.odb $(KIT_LIBS_FF)
	$(call top_late_stage,6_eco,KIT_RCX_RULES=$(KIT_RCX_RULES) $(TOP_BOTH_CORNERS))

# Power recovery on the routed database, in the grades that name it as
# their routed stage (TOP_ROUTED)
$(TOP_DIR)/6_recover.hash: $(TOP_DIR)/6_eco.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_eco.odb $(TOP_FINAL_COMMON) $(TOP_FLOW)/6_recover.tcl flow/power_recovery.tcl,)

$(TOP_DIR)/6_recover.odb: $(TOP_DIR)/6_recover.hash | $(TOP_DIR)/6_eco.odb $(KIT_LIBS_FF)
	$(call top_late_stage,6_recover,KIT_RCX_RULES=$(KIT_RCX_RULES) $(TOP_BOTH_CORNERS))

$(TOP_DIR)/6_final.hash: $(TOP_DIR)/$(TOP_ROUTED).odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_FINAL_COMMON) $(TOP_FLOW)/6_final.tcl,)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.hash | $(TOP_DIR)/$(TOP_ROUTED).odb
	$(call top_late_stage,6_final,TOP_ROUTED=$(TOP_ROUTED))

# Static drop estimate of the grid at a stage, 4_place unless DROP_STAGE
# names another, with the instance power of the top's last sign-off run and
# the tile's own sign-off figure (reports/drop_STAGE/drop.rpt)
DROP_STAGE ?= 4_place
DROP_POWER ?= $(BUILD)/signoff/motueka_tsd$(GRADE_SUFFIX)/power/instances.tsv
DROP_BUMPS ?= signoff/motueka_tsd.bumps.toml
.PHONY: top-drop
top-drop: $(TOP_DIR)/$(DROP_STAGE).odb
	env $(TOP_ENV) DROP_STAGE=$(DROP_STAGE) DROP_POWER=$(DROP_POWER) DROP_BUMPS=$(DROP_BUMPS) \
	  DROP_TILE_REPORT=$(BUILD)/signoff/acs_tile$(GRADE_SUFFIX)/report.json \
	  DROP_REPORT=$(TOP_DIR)/reports/drop_$(DROP_STAGE)/drop.rpt \
	  $(PNR_RUN) -log $(TOP_DIR)/logs/drop_$(DROP_STAGE).log scripts/grid_drop.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/logs/drop_$(DROP_STAGE).log; exit 1; }
	cat $(TOP_DIR)/reports/drop_$(DROP_STAGE)/drop.rpt

# Edges at the tiles' path metric inputs over all hops, at the typical and
# slow corners (reports/hop_slew_CORNER.rpt)
.PHONY: hop-slew
hop-slew: $(TOP_DIR)/views/motueka_tsd_ss.spef
	$(call top_late_stage,hop_slew,VIEW_CORNER=TT TOP_LIBS="$(KIT_LIBS_TT) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_tt.lib",_tt)
	$(call top_late_stage,hop_slew,VIEW_CORNER=SS,_ss)
	cat $(TOP_DIR)/reports/hop_slew_tt.rpt $(TOP_DIR)/reports/hop_slew_ss.rpt

# Views for hand-off, one session a corner, and one more for the scan shift
# constraints
TOP_VIEW_ENV = KIT_RCX_RULES=$(KIT_RCX_RULES) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) VIEW_MODE=func

$(TOP_DIR)/views.hash: $(TOP_DIR)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_final.odb $(TOP_FINAL_COMMON) $(TOP_SHIFT_SDC) $(TOP_FLOW)/7_views.tcl,)

$(TOP_DIR)/views/motueka_tsd_ss.spef: $(TOP_DIR)/views.hash | $(KIT_LIBS_TT) $(KIT_LIBS_FF)
	@mkdir -p $(TOP_DIR)/views
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=shift,_shift)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=SS,_ss)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=TT TOP_LIBS="$(KIT_LIBS_TT) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_tt.lib",_tt)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=FF TOP_LIBS="$(KIT_LIBS_FF) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_ff.lib",_ff)

# Pin order along each edge, from the routed DEF
$(TOP_DIR)/views/motueka_tsd_pins.txt: $(TOP_DIR)/6_final.odb scripts/pin_order.py
	@mkdir -p $(TOP_DIR)/views
	$(PYTHON) scripts/pin_order.py --def --name motueka_tsd $(TOP_DIR)/6_final.def -o $@

# GDS: the kit's cell layouts, the tile's GDS, and the SRAMs as empty cells,
# since the kit has no layout of them; then the merged GDS checked
TOP_GDS_CELLS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(TOP_DIR)/6_final.def --top motueka_tsd \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_FAKERAM_LEFS) $(TOP_TILE_LEF) \
	  --cells $(TOP_GDS_CELLS) --macro acs_tile=$(TILE_DIR)/6_final.gds \
	  --empty fakeram_256x128 fakeram7_256x32 -o $@.tmp > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	mv $@.tmp $@

# Taps inside each tile copy, against the tile's own DEF
$(TOP_DIR)/reports/gds_check.rpt: $(TOP_DIR)/6_final.gds scripts/check_gds.py scripts/count_taps.py
	@mkdir -p $(TOP_DIR)/reports
	set -o pipefail; $(PYTHON) scripts/check_gds.py $< --top motueka_tsd --def $(TOP_DIR)/6_final.def \
	  --macros acs_tile --empty fakeram_256x128 fakeram7_256x32 | tee $@.tmp
	set -o pipefail; $(PYTHON) scripts/count_taps.py $< --top motueka_tsd --def $(TOP_DIR)/6_final.def \
	  --block acs_tile --block-def $(TILE_DIR)/6_final.def --lef $(KIT_CELL_LEFS) | tee -a $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy and the clock report
#
# The top netlist with each u_tile_k linked to the tile's routed netlist, the
# tile's SPEF on every copy (read_spef -path) and the top's own SPEF, one
# corner and mode a session (scripts/flat_timing.tcl), then the gate
# (scripts/flat_gate.py): a missing input, a missing or unparsed report, or a
# negative slack that tb/pending does not list (flat-motueka_tsd-ITEM, or
# flat-motueka_tsd_GRADE-ITEM for a grade other than 1g05)
# fails. The top's views come from its routed build; a % in a SPEF or Liberty
# path stands for the corner (ss, tt, ff).
#
# Each flat session takes its port budget reference from a session of the top
# alone with the tile's timing model (scripts/flat_reference.tcl), as the
# top's sign-off times it.
FLAT_DIR := $(TOP_DIR)/reports/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/views/motueka_tsd.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/views/motueka_tsd_%.spef
FLAT_TILE_NETLIST ?= $(TILE_DIR)/views/acs_tile.v
FLAT_TILE_SPEF ?= $(TILE_DIR)/views/acs_tile_%.spef
FLAT_TILE_LIB ?= $(TILE_DIR)/views/acs_tile_%.lib
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
CLOCK_CORNERS ?= ss ff
CLOCK_MODES ?= func
FLAT_PENDING ?= tb/pending

FLAT_ENV = FLAT_LIBS_SS="$(KIT_LIBS_SS)" FLAT_LIBS_TT="$(KIT_LIBS_TT)" FLAT_LIBS_FF="$(KIT_LIBS_FF)" \
  FLAT_SRAM_LIBS="$(KIT_FAKERAM_LIBS)" FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_TILE_LIB=$(FLAT_TILE_LIB) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SDC_FUNC=$(TOP_SDC) FLAT_SDC_SHIFT=$(TOP_SHIFT_SDC) \
  CLOCK_TILE_SDC_FUNC=$(TILE_SDC) CLOCK_TILE_SDC_SHIFT=$(TILE_SHIFT_SDC) FLAT_REPORTS=$(FLAT_DIR)

# $(call flat_inputs,CORNERS,TOP?): stop on any input that is not there
flat_inputs = missing=0; \
  for f in $(FLAT_TILE_NETLIST) $(foreach c,$(1),$(subst %,$(c),$(FLAT_TILE_SPEF))) \
    $(if $(2),$(FLAT_TOP_NETLIST) $(foreach c,$(1),$(subst %,$(c),$(FLAT_TOP_SPEF) $(FLAT_TILE_LIB)))) \
    $(KIT_FAKERAM_LIBS) $(TOP_SDC_ALL) $(TILE_SDC) $(TILE_SHIFT_SDC); do \
    test -s $$f || { echo "missing input: $$f"; missing=1; }; \
  done; exit $$missing

# $(call flat_session,SCRIPT,CORNER,MODE,LOG,EXTRA ENV)
flat_session = env $(FLAT_ENV) FLAT_CORNER=$(2) FLAT_MODE=$(3) $(5) $(PNR_RUN) -log $(4) $(1) > /dev/null \
  || { tail -20 $(4); exit 1; }

.PHONY: flat-timing clock-report
flat-timing: $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_inputs,$(FLAT_CORNERS),top)
	rm -f $(FLAT_DIR)/flat_* $(FLAT_DIR)/clock_flat_*
	@set -e; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_DIR)/flat_reference_$${mode}_$$corner.log; \
	  $(call flat_session,scripts/flat_reference.tcl,$$corner,$$mode,$$log,); \
	  grep '^flat reference ' $$log; \
	  log=$(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	  $(call flat_session,scripts/flat_timing.tcl,$$corner,$$mode,$$log,); \
	  grep '^flat timing .*: corner=' $$log; \
	done; done
	cat $(foreach c,$(FLAT_CORNERS),$(foreach m,$(FLAT_MODES),$(FLAT_DIR)/flat_$(m)_$(c).kv)) > $(FLAT_DIR)/flat_summary.kv
	$(PYTHON) scripts/flat_gate.py --reports $(FLAT_DIR) --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" \
	  --pending $(FLAT_PENDING) --level motueka_tsd$(GRADE_SUFFIX)

# Clock insertion delay and skew of the tile alone and of the flat top
clock-report: $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_inputs,$(CLOCK_CORNERS),top)
	rm -f $(foreach c,$(CLOCK_CORNERS),$(foreach m,$(CLOCK_MODES),$(FLAT_DIR)/clock_tile_$(m)_$(c).* $(FLAT_DIR)/clock_flat_$(m)_$(c).*))
	@set -e; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do for level in tile flat; do \
	  log=$(FLAT_DIR)/clock_$${level}_$${mode}_$$corner.log; \
	  $(call flat_session,scripts/clock_report.tcl,$$corner,$$mode,$$log,CLOCK_LEVEL=$$level); \
	  grep '^clock report' $$log; \
	done; done; done
	$(PYTHON) scripts/flat_gate.py --reports $(FLAT_DIR) --corners "$(CLOCK_CORNERS)" --modes "$(CLOCK_MODES)" \
	  --clock-levels "tile flat"

# The tile's timing model against flat timing. Each corner times every tile
# pin in func mode twice, on the top alone with the tile's Liberty and flat,
# with the same port budget reference, and the comparison fails where the
# model is more optimistic at a pin than the margin. The margins are the
# ones the integration notes give for each grade (flow/motueka_tsd/grade_*.mk).
MODEL_DIR := $(TOP_DIR)/reports/model
MODEL_CORNERS ?= ss ff

.PHONY: model-timing
model-timing: $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)
	@mkdir -p $(MODEL_DIR)
	@$(call flat_inputs,$(MODEL_CORNERS),top)
	rm -f $(MODEL_DIR)/*
	@set -e; for corner in $(MODEL_CORNERS); do \
	  log=$(MODEL_DIR)/flat_reference_func_$$corner.log; \
	  $(call flat_session,scripts/flat_reference.tcl,$$corner,func,$$log,FLAT_REPORTS=$(MODEL_DIR)); \
	  for side in model flat; do \
	    log=$(MODEL_DIR)/model_$${side}_func_$$corner.log; \
	    $(call flat_session,scripts/model_timing.tcl,$$corner,func,$$log,FLAT_REPORTS=$(MODEL_DIR) MODEL_SIDE=$$side); \
	    grep '^model timing ' $$log; \
	  done; \
	done
	$(PYTHON) scripts/model_compare.py --reports $(MODEL_DIR) --corners "$(MODEL_CORNERS)" \
	  --margin-setup $(MODEL_MARGIN_SETUP) --margin-hold $(MODEL_MARGIN_HOLD)
