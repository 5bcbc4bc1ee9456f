# Top level: synthesis, floorplan, power grid, placement and global route

TOP_DIR := $(BUILD)/motueka_tsd
TOP_FLOW := flow/motueka_tsd
TOP_RTL := rtl/clock_gate.v rtl/sync_2ff.v rtl/reset_sync.v rtl/sram_256x128.v rtl/sram_256x32.v \
  rtl/bmu.v rtl/survivor_bank.v rtl/traceback.v rtl/reorder.v rtl/sym_input.v rtl/ahb_regs.v \
  rtl/motueka_tsd.v
TOP_SDC := constraints/motueka_tsd_func.sdc
TOP_SHIFT_SDC := constraints/motueka_tsd_shift.sdc
TOP_SDC_ALL := $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/motueka_tsd_common.sdc
TOP_TILE_LEF := $(TILE_DIR)/views/acs_tile.lef
TOP_TILE_LIB := $(TILE_DIR)/views/acs_tile_ss.lib
TOP_COMMON := $(TOP_FLOW)/kit.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/tile_order.tcl $(TOP_SDC_ALL) $(PNR_HOOKS)

# The reset synchronizers assert asynchronously, so the top keeps the
# asynchronous reset flops that the shared list leaves out.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) \
  KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_SET_RC=$(KIT_SET_RC) \
  KIT_TRACKS=$(KIT_TRACKS) KIT_FAKERAM_LEFS="$(KIT_FAKERAM_LEFS)" TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_LIBS="$(KIT_LIBS_SS) $(KIT_FAKERAM_LIBS) $(TOP_TILE_LIB)" TOP_DONT_USE="$(TOP_DONT_USE)" \
  PNR_HOOKS=$(PNR_HOOKS)

top_stage = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && env $(TOP_ENV) $(PNR_RUN) \
  -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }

.PHONY: top top-synth top-floorplan top-pdn top-place top-grt top-loop top-order top-early
top: top-grt top-loop
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-grt: $(TOP_DIR)/5_grt.odb
top-loop: $(TOP_DIR)/reports/loop_estimate.rpt

# Tile order and array geometry, rewritten only on request because the result
# is committed with its generator
top-order: $(TOP_TILE_LEF)
	$(PYTHON) scripts/tile_order.py --lef $(TOP_TILE_LEF) --threads $(THREADS)

# Synthesis, with the tile and the SRAMs as cells of their Liberty views
$(TOP_DIR)/1_synth.hash: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl,$(TOP_DONT_USE) keep)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash $(KIT_LIBS_SS) $(TOP_TILE_LIB)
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

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash $(TOP_DIR)/1_synth.v
	$(call top_stage,2_floorplan)

# Power grid
$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/3_pdn.tcl,)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash $(TOP_DIR)/2_floorplan.odb
	$(call top_stage,3_pdn)

# Placement of the top's own logic, with ideal clocks
$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/3_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/4_place.tcl,)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash $(TOP_DIR)/3_pdn.odb
	$(call top_stage,4_place)

# Trial global route, congestion map and spine loads
$(TOP_DIR)/5_grt.hash: $(TOP_DIR)/4_place.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/4_place.odb $(TOP_COMMON) $(TOP_FLOW)/5_grt.tcl $(TOP_FLOW)/congestion_map.py,)

$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/5_grt.hash $(TOP_DIR)/4_place.odb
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
	signoff run signoff/motueka_tsd.toml --early $(TOP_DIR)/4_place.def --out $(BUILD)/signoff/motueka_tsd.early

# Final stage, views and GDS of the top

# The stage that the final one starts from. TOP_ROUTED=5_grt runs the final
# stage, the views and the GDS on the global routes while the detailed route
# is not there; its checks are then printed and recorded but do not stop it.
TOP_ROUTED ?= 6_route
TOP_FINAL_COMMON := $(TOP_COMMON) $(TOP_FLOW)/final_settings.tcl

top_late_stage = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && env $(TOP_ENV) $(2) $(PNR_RUN) \
  -log $(TOP_DIR)/logs/$(1)$(3).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -30 $(TOP_DIR)/logs/$(1)$(3).log; exit 1; }

.PHONY: top-final top-views top-gds
top-final: $(TOP_DIR)/6_final.odb
top-views: $(TOP_DIR)/views/motueka_tsd_ss.spef
top-gds: $(TOP_DIR)/reports/gds_check.rpt

# Final checks, fill, routed database and netlist
$(TOP_DIR)/6_final.hash: $(TOP_DIR)/$(TOP_ROUTED).odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_FINAL_COMMON) $(TOP_FLOW)/6_final.tcl,$(TOP_ROUTED))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.hash
	$(call top_late_stage,6_final,TOP_ROUTED_STAGE=$(TOP_ROUTED))

# Views for hand-off, one session a corner, and one more for the scan shift
# constraints
TOP_VIEW_ENV = KIT_RCX_RULES=$(KIT_RCX_RULES) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) VIEW_MODE=func

$(TOP_DIR)/views.hash: $(TOP_DIR)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_final.odb $(TOP_FINAL_COMMON) $(TOP_SHIFT_SDC) $(TOP_FLOW)/7_views.tcl,)

$(TOP_DIR)/views/motueka_tsd_ss.spef: $(TOP_DIR)/views.hash $(KIT_LIBS_TT) $(KIT_LIBS_FF)
	@mkdir -p $(TOP_DIR)/views
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=shift,_shift)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=SS,_ss)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=TT TOP_LIBS="$(KIT_LIBS_TT) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_tt.lib",_tt)
	$(call top_late_stage,7_views,$(TOP_VIEW_ENV) VIEW_CORNER=FF TOP_LIBS="$(KIT_LIBS_FF) $(KIT_FAKERAM_LIBS) $(TILE_DIR)/views/acs_tile_ff.lib",_ff)

# GDS: the kit's cell layouts, the tile's GDS, and the SRAMs from their
# abstracts, since the kit has no layout of them; then the merged GDS checked
TOP_GDS_CELLS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(TOP_DIR)/6_final.def --top motueka_tsd \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_FAKERAM_LEFS) $(TOP_TILE_LEF) \
	  --cells $(TOP_GDS_CELLS) --macro acs_tile=$(TILE_DIR)/6_final.gds \
	  --abstract fakeram_256x128 fakeram7_256x32 -o $@.tmp > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	mv $@.tmp $@

$(TOP_DIR)/reports/gds_check.rpt: $(TOP_DIR)/6_final.gds scripts/check_gds.py
	@mkdir -p $(TOP_DIR)/reports
	set -o pipefail; $(PYTHON) scripts/check_gds.py $< --top motueka_tsd --def $(TOP_DIR)/6_final.def \
	  --macros acs_tile fakeram_256x128 fakeram7_256x32 | tee $@.tmp
	mv $@.tmp $@
