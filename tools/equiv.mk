# Equivalence of each level's last netlist with its RTL: each level's routed
# netlist from its views.

EQCHECK := eqcheck
EQUIV_JOB := $(PYTHON) tools/equiv/job.py
EQUIV_TILE_WALL := 300
EQUIV_TOP_WALL := 900

EQUIV_TILE_DIR := $(TILE_DIR)/equiv
EQUIV_TOP_DIR := $(TOP_DIR)/equiv
EQUIV_TILE_NETLIST ?= $(TILE_DIR)/views/acs_tile.v
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/views/motueka_tsd.v

.PHONY: equiv equiv-tile equiv-top
# One proof at a time, each on its own thread budget
.NOTPARALLEL: equiv
equiv: equiv-tile equiv-top

# Last netlists, which come with the views
$(TILE_DIR)/views/acs_tile.v: $(TILE_DIR)/views/acs_tile.lef
$(TOP_DIR)/views/motueka_tsd.v: $(TOP_DIR)/views/motueka_tsd_ss.spef

$(TILE_DIR)/4_place.v: $(TILE_DIR)/4_place.odb $(TILE_FLOW)/netlist.tcl
	env LEVEL_DIR=$(TILE_DIR) $(PNR_RUN) -log $(TILE_DIR)/logs/4_netlist.log $(TILE_FLOW)/netlist.tcl > /dev/null \
	  || { tail -20 $(TILE_DIR)/logs/4_netlist.log; exit 1; }

$(TOP_DIR)/4_place.v: $(TOP_DIR)/4_place.odb $(TOP_FLOW)/netlist.tcl
	env LEVEL_DIR=$(TOP_DIR) $(PNR_RUN) -log $(TOP_DIR)/logs/4_netlist.log $(TOP_FLOW)/netlist.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/logs/4_netlist.log; exit 1; }

# References: the RTL as word-level cells, without the scan outputs, which
# the RTL ties to 0 and the layout drives from the chains. At the top the
# tiles and SRAMs stay boxes, compared at their pins.
$(EQUIV_TILE_DIR)/in/ref.v: $(TILE_RTL) $(KIT_LIBS_SS) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top acs_tile $(addprefix --lib ,$(KIT_LIBS_SS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(TILE_RTL) > $(EQUIV_TILE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_TILE_DIR)/ref.log; exit 1; }

EQUIV_TOP_BOXES := acs_tile fakeram_256x128 fakeram7_256x32
$(EQUIV_TOP_DIR)/in/ref.v: $(TOP_RTL) $(TILE_RTL) $(KIT_LIBS_SS) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top motueka_tsd $(addprefix --lib ,$(KIT_LIBS_SS) $(KIT_FAKERAM_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_TOP_BOXES)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL)) > $(EQUIV_TOP_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_TOP_DIR)/ref.log; exit 1; }

# Jobs. Scan is held off, and the scan outputs leave the netlist copy too.
# The top's chains run through the tiles' scan inputs, which the RTL ties low,
# so the copy ties them low as well; with several clocks the pulse guard is off.
EQUIV_COMMON = --remove-port scan_out --constant scan_en=0 --threads $(THREADS)

$(EQUIV_TILE_DIR)/job.yaml: $(EQUIV_TILE_NETLIST) $(EQUIV_TILE_DIR)/in/ref.v tools/equiv/job.py FORCE
	$(EQUIV_JOB) --workdir $(EQUIV_TILE_DIR) --netlist $(EQUIV_TILE_NETLIST) --top acs_tile \
	  --lib $(KIT_LIBS_SS) --clock core_clk $(EQUIV_COMMON) --wall $(EQUIV_TILE_WALL)

$(EQUIV_TOP_DIR)/job.yaml: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/in/ref.v tools/equiv/job.py FORCE
	$(EQUIV_JOB) --workdir $(EQUIV_TOP_DIR) --netlist $(EQUIV_TOP_NETLIST) --top motueka_tsd \
	  --lib $(KIT_LIBS_SS) $(KIT_FAKERAM_LIBS) --clock core_clk fabric_clk --several-clocks \
	  --reset core_rst_n=0 fabric_rst_n=0 --tie-box-inputs acs_tile.scan_in $(EQUIV_COMMON) --wall $(EQUIV_TOP_WALL)

# The checker refuses paths through symbolic links, so it runs in the real
# folder. Only exit 0 with an equivalent verdict passes.
define equiv_run
dir=$$(realpath -e $(1)) && cd "$$dir" && rm -f report.json eqcheck.log eqcheck.out && start=$$(date +%s); \
  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h -e 'Found difference for' -e 'Verdict:' eqcheck.out | sed 's/^.*\[eqcheck\] //' || tail -5 eqcheck.out; \
  echo "$(2) against its RTL: exit $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' eqcheck.out
endef

equiv-tile: $(EQUIV_TILE_DIR)/job.yaml
	@$(call equiv_run,$(EQUIV_TILE_DIR),$(notdir $(EQUIV_TILE_NETLIST)) of acs_tile)

equiv-top: $(EQUIV_TOP_DIR)/job.yaml
	@$(call equiv_run,$(EQUIV_TOP_DIR),$(notdir $(EQUIV_TOP_NETLIST)) of motueka_tsd)
