# =============================================================================
# Makefile
# Reddingite-EQ synthesis, layout, checks and sign-off
# =============================================================================

include tools/tools.mk

BUILD        := build
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TILE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/eq_tile.json files)
TOP_RTL  := $(shell $(PYTHON) scripts/design_files.py designs/eq_top.json files)

STAMP := scripts/stamp.sh

.PHONY: vt-mix vt-mix-bad pictures all synth tile-place tile-views top-place bench tile-checks floorplan-check floorplan-check-bad tile-equiv tile-equiv-bad ci signoff clean FORCE
FORCE:

all: tile-place top-place

# =============================================================================
# Synthesis
# =============================================================================

TILE_SYNTH := $(BUILD)/eq_tile/synth/eq_tile.v
TOP_SYNTH  := $(BUILD)/eq_top/synth/eq_top.v

synth: $(TILE_SYNTH) $(TOP_SYNTH)

$(BUILD)/stamps/tile-synth: FORCE
	@$(STAMP) $@ $(TILE_RTL) tools/synth.tcl constraints/eq_tile/flow.sdc

$(TILE_SYNTH): $(BUILD)/stamps/tile-synth
	@mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	$(SYNTHESIZE) eq_tile $(@D) constraints/eq_tile/flow.sdc $(@D)/files.f "" "" > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(BUILD)/stamps/top-synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) tools/synth.tcl constraints/eq_top/flow.sdc

$(TOP_SYNTH): $(BUILD)/stamps/top-synth
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(SYNTHESIZE) eq_top $(@D) constraints/eq_top/flow.sdc $(@D)/files.f "eq_tile" "" > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# =============================================================================
# Layout stages
# =============================================================================

# Each stage reads the database of the one before and writes its own. A stage
# is redone when its database input or the content of its scripts changes.
TILE_LAYOUT := $(BUILD)/eq_tile/layout
TILE_FLOW   := flow/eq_tile/settings.tcl flow/eq_tile/load.tcl constraints/eq_tile/flow.sdc
TILE_ENV    := NETLIST=$(abspath $(TILE_SYNTH)) SDC=$(abspath constraints/eq_tile/flow.sdc) OUT=$(abspath $(TILE_LAYOUT))

# stage(level, layout folder, stage, script, previous database, common files, environment)
define stage
$(BUILD)/stamps/$(1)-$(3): FORCE
	@$$(STAMP) $$@ $(4) $(6)

$(2)/$(3).odb: $(5) $(BUILD)/stamps/$(1)-$(3)
	@mkdir -p $(2)
	$(7) $$(PNR) -log $(2)/$(3).log $(4) > /dev/null 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef

$(eval $(call stage,eq_tile,$(TILE_LAYOUT),1_floorplan,flow/eq_tile/floorplan.tcl,$(TILE_SYNTH),$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),2_pdn,flow/eq_tile/pdn.tcl,$(TILE_LAYOUT)/1_floorplan.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),3_scan_swap,flow/eq_tile/scan_swap.tcl,$(TILE_LAYOUT)/2_pdn.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),4_place,flow/eq_tile/place.tcl,$(TILE_LAYOUT)/3_scan_swap.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),5_scan_stitch,flow/eq_tile/scan_stitch.tcl,$(TILE_LAYOUT)/4_place.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),6_legalize,flow/eq_tile/legalize.tcl,$(TILE_LAYOUT)/5_scan_stitch.odb,$(TILE_FLOW),$(TILE_ENV)))

tile-place: $(TILE_LAYOUT)/6_legalize.odb

# Tile views for the top, one corner a session
TILE_VIEWS := $(BUILD)/eq_tile/views
TILE_VIEW_STAGE ?= 6_legalize

$(BUILD)/stamps/eq_tile-views: FORCE
	@$(STAMP) $@ flow/eq_tile/views.tcl $(TILE_FLOW)

$(TILE_VIEWS)/eq_tile_%.lib: $(TILE_LAYOUT)/$(TILE_VIEW_STAGE).odb $(BUILD)/stamps/eq_tile-views
	@mkdir -p $(@D)
	$(TILE_ENV) CORNER=$* VIEWS=$(abspath $(TILE_VIEWS)) STAGE=$(TILE_VIEW_STAGE) \
	  $(PNR) -log $(@D)/views_$*.log flow/eq_tile/views.tcl > /dev/null 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }

$(TILE_VIEWS)/eq_tile.lef: $(TILE_VIEWS)/eq_tile_SS.lib

tile-views: $(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile_TT.lib $(TILE_VIEWS)/eq_tile_FF.lib

# =============================================================================
# Top layout stages
# =============================================================================

TOP_LAYOUT := $(BUILD)/eq_top/layout
TOP_FLOW   := flow/eq_top/settings.tcl constraints/eq_top/flow.sdc $(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile_SS.lib
TOP_ENV    := NETLIST=$(abspath $(TOP_SYNTH)) SDC=$(abspath constraints/eq_top/flow.sdc) OUT=$(abspath $(TOP_LAYOUT)) \
              TILE_LEF=$(abspath $(TILE_VIEWS)/eq_tile.lef) TILE_LIB=$(abspath $(TILE_VIEWS)/eq_tile_SS.lib) \
              TILE_NETLIST=$(abspath $(TILE_SYNTH))

$(eval $(call stage,eq_top,$(TOP_LAYOUT),1_floorplan,flow/eq_top/floorplan.tcl,$(TOP_SYNTH) $(TILE_VIEWS)/eq_tile.lef,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),2_pdn,flow/eq_top/pdn.tcl,$(TOP_LAYOUT)/1_floorplan.odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),3_scan_swap,flow/eq_top/scan_swap.tcl,$(TOP_LAYOUT)/2_pdn.odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),4_place,flow/eq_top/place.tcl,$(TOP_LAYOUT)/3_scan_swap.odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),5_scan_stitch,flow/eq_top/scan_stitch.tcl,$(TOP_LAYOUT)/4_place.odb,$(TOP_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),6_legalize,flow/eq_top/legalize.tcl,$(TOP_LAYOUT)/5_scan_stitch.odb,$(TOP_FLOW),$(TOP_ENV)))

top-place: $(TOP_LAYOUT)/6_legalize.odb

# =============================================================================
# Pictures for the run records
# =============================================================================

PICTURE_STAGE ?= 6_legalize

pictures:
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) STAGE=$(PICTURE_STAGE) PICTURE=$(abspath runs/eq_tile_$(PICTURE_STAGE).png) \
	  PICTURE_WIDTH=1000 $(OPENROAD) flow/eq_tile/picture.tcl > $(BUILD)/pictures_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) STAGE=$(PICTURE_STAGE) PICTURES=$(abspath runs) PICTURE_RESOLUTION=0.5 \
	  $(OPENROAD) flow/eq_top/picture.tcl > $(BUILD)/pictures_top.log 2>&1

# =============================================================================
# Checks
# =============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

bench:
	signoff run signoff/eq_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eq_tile.bench
	signoff run signoff/eq_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eq_top.bench

# Placed tile: constraints, legality and supplies; any timing warning fails
tile-checks: $(TILE_LAYOUT)/6_legalize.odb
	$(TILE_ENV) $(PNR) -log $(TILE_LAYOUT)/checks.log flow/eq_tile/checks.tcl > /dev/null 2>&1 \
	  || { tail -30 $(TILE_LAYOUT)/checks.log; exit 1; }
	! grep -E "WARNING (STA|ORD)-" $(TILE_LAYOUT)/checks.log | grep -v "ORD-2056"

FLOORPLAN_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

floorplan-check: $(TILE_LAYOUT)/6_legalize.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_LAYOUT)/6_legalize.def $(FLOORPLAN_LEFS) \
	  --settings flow/eq_tile/settings.tcl

# The same check on a copy of the placed tile without its keep-out; it must fail
floorplan-check-bad: $(TILE_LAYOUT)/6_legalize.odb
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $(TILE_LAYOUT)/6_legalize.def > $(TILE_LAYOUT)/bad_keepout.def
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_LAYOUT)/bad_keepout.def $(FLOORPLAN_LEFS) \
	  --settings flow/eq_tile/settings.tcl

# SLVT share of the placed levels, and a copy of the tile in SLVT alone
vt-mix: $(TILE_LAYOUT)/6_legalize.odb
	cd scripts && $(PYTHON) vt_mix.py $(abspath $(wildcard $(TILE_LAYOUT)/6_legalize.def $(TOP_LAYOUT)/6_legalize.def))

vt-mix-bad: $(TILE_LAYOUT)/6_legalize.odb
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(TILE_LAYOUT)/6_legalize.def > $(TILE_LAYOUT)/bad_slvt.def
	cd scripts && $(PYTHON) vt_mix.py $(abspath $(TILE_LAYOUT)/bad_slvt.def)

# Placed tile netlist against the RTL, and a copy with one gate changed
tile-equiv: tile-checks
	$(PROVE) eq_tile $(TILE_LAYOUT)/6_legalize.v $(BUILD)/equiv/eq_tile_place $(BUILD)/eq_tile/synth/stages core_clk

tile-equiv-bad: tile-checks
	sed '0,/NAND2xp5_ASAP7_75t_L /s//NOR2xp33_ASAP7_75t_L /' $(TILE_LAYOUT)/6_legalize.v > $(TILE_LAYOUT)/bad_gate.v
	! cmp -s $(TILE_LAYOUT)/6_legalize.v $(TILE_LAYOUT)/bad_gate.v
	$(PROVE) eq_tile $(TILE_LAYOUT)/bad_gate.v $(BUILD)/equiv/eq_tile_bad $(BUILD)/eq_tile/synth/stages core_clk

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/eq_tile $(BUILD)/eq_top $(BUILD)/stamps $(SIGNOFF_OUT)
