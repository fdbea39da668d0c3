# =============================================================================
# Makefile
# Reddingite-EQ synthesis, layout, checks and sign-off
# =============================================================================

include tools/tools.mk

BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TILE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/eq_tile.json files)
TOP_RTL  := $(shell $(PYTHON) scripts/design_files.py designs/eq_top.json files)

STAMP := scripts/stamp.sh

# SS Liberty of the cell flavours in use
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: abstract-route abstract-route-bad step-fails-test step-fails-test-bad drc-markers-empty drc-markers-missing-bad drc-markers-cut-bad drc-markers-text-bad handoff-sdc-check-tt-bad hold-paths release-figures drc-markers-grid-bad extraction-correlation extraction-correlation-bad stage-correlation stage-correlation-bad wire-rc tile-views-compare tile-views-compare-bad package-read package-read-bad top-views-check top-views-check-bad drc-markers drc-markers-bad top-abstract-check top-abstract-check-bad gate-toggle-rate gate-toggle-rate-bad gate-toggle-activity gate-toggle-activity-bad handoff-sdc handoff-sdc-check handoff-sdc-check-bad ir-maps ir-maps-bad tile-bench tile-bench-bad cell-total-bad tile-maps top-views handoff flat-timing flat-timing-bad ir-total-bad ir-total cell-total vt-mix-final reset-check reset-check-frozen reset-check-bad scan-flush-top scan-flush-tile scan-flush-tile-bad toggle-rate toggle-rate-bad vt-mix vt-mix-bad pictures all synth tile-place tile-final tile-gds-bad tile-views top-place bench tile-checks floorplan-check floorplan-check-bad tile-equiv tile-equiv-bad ci signoff clean FORCE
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
TILE_FLOW   := flow/eq_tile/settings.tcl flow/eq_tile/load.tcl flow/eq_tile/load_corners.tcl constraints/eq_tile/flow.sdc
TILE_ENV    := NETLIST=$(abspath $(TILE_SYNTH)) SDC=$(abspath constraints/eq_tile/flow.sdc) OUT=$(abspath $(TILE_LAYOUT))

# stage(level, layout folder, stage, script, previous database, common files, environment)
define stage
$(BUILD)/stamps/$(1)-$(3): FORCE $(filter $(BUILD)/%,$(6))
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

# Clock tree, routing, ECO and fill. The route stage also writes the extracted
# parasitics that the ECO repairs against. Routed stages extract with the
# sign-off's extractor and settings.
EXTRACT_FLOW := flow/common/parasitics.tcl flow/common/extract.tcl
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),7_cts,flow/eq_tile/cts.tcl,$(TILE_LAYOUT)/6_legalize.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),8_route,flow/eq_tile/route.tcl,$(TILE_LAYOUT)/7_cts.odb,$(TILE_FLOW) $(EXTRACT_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),9_eco,flow/eq_tile/eco.tcl,$(TILE_LAYOUT)/8_route.odb,$(TILE_FLOW),$(TILE_ENV)))
$(eval $(call stage,eq_tile,$(TILE_LAYOUT),10_finish,flow/eq_tile/finish.tcl,$(TILE_LAYOUT)/9_eco.odb,$(TILE_FLOW) $(EXTRACT_FLOW),$(TILE_ENV)))

# Final layout, netlist and GDS
TILE_FINAL := $(BUILD)/eq_tile/final
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
TILE_GDS_ARGS := --top eq_tile --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef=$(PLATFORM_DIR)/lef/$(lef).lef) \
  $(foreach vt,L SL,--gds=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_FINAL)/eq_tile.def: $(TILE_LAYOUT)/10_finish.odb
	@mkdir -p $(@D)
	cp $(TILE_LAYOUT)/10_finish.def $@

$(TILE_FINAL)/eq_tile.v: $(TILE_LAYOUT)/10_finish.odb
	@mkdir -p $(@D)
	cp $(TILE_LAYOUT)/10_finish.v $@

$(BUILD)/stamps/eq_tile-gds: FORCE
	@$(STAMP) $@ flow/eq_tile/gds.py

$(TILE_FINAL)/eq_tile.gds: $(TILE_FINAL)/eq_tile.def $(BUILD)/stamps/eq_tile-gds
	$(GDS_PYTHON) flow/eq_tile/gds.py --def $< $(TILE_GDS_ARGS) --out $@ > $(@D)/gds.log 2>&1 \
	  || { grep -v "^Warning" $(@D)/gds.log | tail -20; exit 1; }

tile-final: $(TILE_FINAL)/eq_tile.def $(TILE_FINAL)/eq_tile.v $(TILE_FINAL)/eq_tile.gds

# The merge without the technology LEF loses the routed vias; it must fail
tile-gds-bad: $(TILE_FINAL)/eq_tile.def
	$(GDS_PYTHON) flow/eq_tile/gds.py --def $< $(filter-out --lef=%/asap7_tech_1x_201209.lef,$(TILE_GDS_ARGS)) \
	  --out $(TILE_FINAL)/bad_vias.gds > $(TILE_FINAL)/bad_vias.log 2>&1 || { grep "^gds.py" $(TILE_FINAL)/bad_vias.log; exit 1; }
	grep "^gds.py" $(TILE_FINAL)/bad_vias.log

# Tile views for the top, one corner a session
TILE_VIEWS := $(BUILD)/eq_tile/views
TILE_VIEW_STAGE ?= 10_finish

$(BUILD)/stamps/eq_tile-views: FORCE
	@$(STAMP) $@ flow/eq_tile/views.tcl $(TILE_FLOW)

$(TILE_VIEWS)/eq_tile_%.lib: $(TILE_LAYOUT)/$(TILE_VIEW_STAGE).odb $(BUILD)/stamps/eq_tile-views
	@mkdir -p $(@D)
	$(TILE_ENV) CORNER=$* VIEWS=$(abspath $(TILE_VIEWS)) STAGE=$(TILE_VIEW_STAGE) \
	  $(PNR) -log $(@D)/views_$*.log flow/eq_tile/views.tcl > /dev/null 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }

$(TILE_VIEWS)/eq_tile.lef: $(TILE_VIEWS)/eq_tile_SS.lib

tile-views: $(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile_TT.lib $(TILE_VIEWS)/eq_tile_FF.lib

# The tile's views written again from the tile's sign-off parasitics, against
# those that the top reads, which come from the flow's extraction. Every entry
# must agree within 2 ps or 1%.
TILE_VIEWS_SIGNOFF := $(BUILD)/tile_views_signoff
VIEWS_BOUND        := 2,0.01

tile-views-compare: tile-views
	@mkdir -p $(TILE_VIEWS_SIGNOFF)
	for corner in SS TT FF; do \
	  $(TILE_ENV) CORNER=$$corner VIEWS=$(abspath $(TILE_VIEWS_SIGNOFF)) STAGE=$(TILE_VIEW_STAGE) \
	    SPEF=$(abspath $(SIGNOFF_OUT))/eq_tile/parasitics/$$corner.spef \
	    $(PNR) -log $(TILE_VIEWS_SIGNOFF)/views_$$corner.log flow/eq_tile/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(TILE_VIEWS_SIGNOFF)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/compare_views.py --bound $(VIEWS_BOUND) \
	  $(foreach corner,SS TT FF,$(TILE_VIEWS)/eq_tile_$(corner).lib $(TILE_VIEWS_SIGNOFF)/eq_tile_$(corner).lib)

# The same against a copy of the fast view cut short; it must fail
tile-views-compare-bad: tile-views-compare
	head -n 2000 $(TILE_VIEWS_SIGNOFF)/eq_tile_FF.lib > $(TILE_VIEWS_SIGNOFF)/cut_short.lib
	$(PYTHON) scripts/compare_views.py --bound $(VIEWS_BOUND) $(TILE_VIEWS)/eq_tile_FF.lib $(TILE_VIEWS_SIGNOFF)/cut_short.lib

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

# Clock trees, routing, ECO and fill are timed at SS and FF and in the shift
# mode too, so the fast tile view and the shift constraints join the stamps.
TOP_LATE_FLOW := $(TOP_FLOW) $(TILE_VIEWS)/eq_tile_FF.lib constraints/eq_top/shift.sdc

$(eval $(call stage,eq_top,$(TOP_LAYOUT),7_cts,flow/eq_top/cts.tcl,$(TOP_LAYOUT)/6_legalize.odb,$(TOP_LATE_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),8_route,flow/eq_top/route.tcl,$(TOP_LAYOUT)/7_cts.odb,$(TOP_LATE_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),9_eco,flow/eq_top/eco.tcl,$(TOP_LAYOUT)/8_route.odb,$(TOP_LATE_FLOW) $(EXTRACT_FLOW),$(TOP_ENV)))
$(eval $(call stage,eq_top,$(TOP_LAYOUT),10_finish,flow/eq_top/finish.tcl,$(TOP_LAYOUT)/9_eco.odb,$(TOP_LATE_FLOW) $(EXTRACT_FLOW),$(TOP_ENV)))

# Final layout, netlist and GDS, with the tile's layout merged in
TOP_FINAL    := $(BUILD)/eq_top/final
TOP_GDS_ARGS := --top eq_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(foreach lef,asap7_tech_1x_201209 $(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a),--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
  --lef $(TILE_VIEWS)/eq_tile.lef \
  $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --gds $(TILE_FINAL)/eq_tile.gds

$(TOP_FINAL)/eq_top.def: $(TOP_LAYOUT)/10_finish.odb
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/10_finish.def $@

$(TOP_FINAL)/eq_top.v: $(TOP_LAYOUT)/10_finish.odb
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/10_finish.v $@

$(BUILD)/stamps/eq_top-gds: FORCE
	@$(STAMP) $@ flow/eq_top/gds.py

$(TOP_FINAL)/eq_top.gds: $(TOP_FINAL)/eq_top.def $(TILE_FINAL)/eq_tile.gds $(BUILD)/stamps/eq_top-gds
	$(GDS_PYTHON) flow/eq_top/gds.py --def $< $(TOP_GDS_ARGS) --out $@ > $(@D)/gds.log 2>&1 \
	  || { grep -v "^Warning" $(@D)/gds.log | tail -20; exit 1; }

.PHONY: top-cts top-route top-final top-bumps top-backend
top-cts: $(TOP_LAYOUT)/7_cts.odb
top-route: $(TOP_LAYOUT)/9_eco.odb
top-final: $(TOP_FINAL)/eq_top.def $(TOP_FINAL)/eq_top.v $(TOP_FINAL)/eq_top.gds

# Bump feed points of the sign-off configuration, and the drop analysis's
# source files beside them
signoff/eq_top.bumps.toml: $(TOP_LAYOUT)/2_pdn.def scripts/bumps.py
	$(PYTHON) scripts/bumps.py $< --out $@ --sources $(BUILD)/eq_top/ir

top-bumps: signoff/eq_top.bumps.toml

# Timing and layout checks of the final top, in a folder of their own
top-backend: top-final
	signoff run signoff/eq_top.toml --only timing,layout --out $(SIGNOFF_OUT)/top_backend -j 8

# =============================================================================
# The released top
# =============================================================================

# Views, hand-off package and the checks of the top's whole sign-off run are
# made for the top that is handed off, the ECO'd top (level eq_top_eco). The
# frozen top's routed database is the ECO's start and is not packaged.
override RELEASE_TOP := eq_top_eco
REL_LAYOUT := $(BUILD)/eq_top_eco/layout
REL_STAGE  := 7_finish
REL_FINAL  := $(BUILD)/eq_top_eco/final
REL_SOURCE := $(BUILD)/eco/src
REL_BENCH  := $(BUILD)/eco/bench.f
REL_SDC    := constraints/eq_top_eco/flow.sdc
REL_DB      := $(REL_LAYOUT)/$(REL_STAGE).odb
TOP_SIGNOFF := $(SIGNOFF_OUT)/$(RELEASE_TOP)

# Top views, one corner a session, each from its corner's parasitics of the
# top's whole sign-off run
TOP_VIEWS := $(BUILD)/$(RELEASE_TOP)/views

$(TOP_VIEWS)/eq_top_%.lib: $(REL_DB) flow/eq_top/views.tcl $(REL_SDC) $(TOP_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(TOP_ENV) FINAL_DB=$(abspath $(REL_DB)) EXTRA_SDC="$(abspath $(REL_SDC))" CORNER=$* VIEWS=$(abspath $(TOP_VIEWS)) \
	  SPEF=$(abspath $(TOP_SIGNOFF)/parasitics/$*.spef) \
	  $(PNR) -log $(@D)/views_$*.log flow/eq_top/views.tcl > /dev/null 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }

# Top abstract: pins and supply straps from the routed top, obstructions cut
# out round the pins and over the layout's own metal
$(TOP_VIEWS)/eq_top.lef: $(REL_DB) $(REL_FINAL)/eq_top.gds flow/eq_top/abstract.tcl scripts/abstract_obstructions.py
	@mkdir -p $(@D)
	$(TOP_ENV) FINAL_DB=$(abspath $(REL_DB)) VIEWS=$(abspath $(@D)) $(PNR) -log $(@D)/abstract.log flow/eq_top/abstract.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/abstract.log; exit 1; }
	$(GDS_PYTHON) scripts/abstract_obstructions.py $(@D)/eq_top.pins.lef $(REL_FINAL)/eq_top.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $@

# The top abstract against the routed top, its GDS, the final netlist and the bumps
ABSTRACT_CHECK := $(BUILD)/abstract_check
ABSTRACT_ARGS   = --def $(REL_FINAL)/eq_top.def --gds $(REL_FINAL)/eq_top.gds \
  --netlist $(TOP_SIGNOFF)/layout/final.v --bumps signoff/eq_top.bumps.toml \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

top-abstract-check: $(TOP_VIEWS)/eq_top.lef
	$(GDS_PYTHON) scripts/check_abstract.py --lef $< $(ABSTRACT_ARGS)

# Copies with a pin moved east, a pin dropped and an obstruction over core_clk.
# Each must fail on its own fault, and the target then fails; it passes only
# where a planted fault went unseen.
top-abstract-check-bad: $(TOP_VIEWS)/eq_top.lef
	@mkdir -p $(ABSTRACT_CHECK)
	sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/ s/RECT 0\.000 \([0-9.]*\) 0\.084 \([0-9.]*\) ;/RECT 378.780 \1 378.864 \2 ;/' \
	  $< > $(ABSTRACT_CHECK)/moved_pin.lef
	sed '/^  PIN reg_ack$$/,/^  END reg_ack$$/d' $< > $(ABSTRACT_CHECK)/dropped_pin.lef
	sed 's/^    LAYER M4 ;$$/&\n      RECT 0.000 58.400 1.000 58.600 ;/' $< > $(ABSTRACT_CHECK)/buried_pin.lef
	for case in moved_pin dropped_pin buried_pin; do \
	  if cmp -s $< $(ABSTRACT_CHECK)/$$case.lef; then echo "$$case: copy not changed"; exit 0; fi; \
	done
	for case in "moved_pin:pin adc_valid: M4 shape" "dropped_pin:port reg_ack of the netlist" \
	            "buried_pin:pin core_clk: buried under"; do \
	  name=$${case%%:*}; log=$(ABSTRACT_CHECK)/$$name.log; \
	  $(GDS_PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_CHECK)/$$name.lef $(ABSTRACT_ARGS) > $$log; \
	  if tail -1 $$log | grep -qx "ABSTRACT FAIL eq_top" && grep -qF "fault: $${case#*:}" $$log; then \
	    echo "$$name: failed with $$(grep -c '^fault: ' $$log) faults"; \
	  else echo "$$name: did not fail on its planted fault"; exit 0; fi; \
	done; \
	exit 1

# Routes from the die edge to every signal pin of a scratch design that holds
# one instance of the abstract and nothing else of the top. The folder is
# cleared first, so that no file of an earlier run is judged.
ABSTRACT_ROUTE     := $(BUILD)/abstract_route
ABSTRACT_ROUTE_BAD := $(BUILD)/abstract_route_bad

# route_abstract(abstract, folder)
route_abstract = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/abstract_route.py design $(1) $(2)/design.def \
  && { OUT=$(abspath $(2)) ABSTRACT=$(abspath $(1)) DESIGN=$(abspath $(2))/design.def \
       $(PNR) -log $(2)/route.log flow/eq_top/abstract_route.tcl > /dev/null 2>&1 || { tail -30 $(2)/route.log; false; }; } \
  && $(PYTHON) scripts/abstract_route.py check $(1) $(TECH_LEF) \
       $(2)/routed.def $(2)/route_drc_check.rpt $(2)/route.log

abstract-route: $(TOP_VIEWS)/eq_top.lef scripts/abstract_route.py flow/eq_top/abstract_route.tcl
	$(call route_abstract,$<,$(ABSTRACT_ROUTE))

# A copy with the cut-out of dec_valid closed. It must fail on that pin, and
# the target then fails; it passes only where the planted fault went unseen.
abstract-route-bad: $(TOP_VIEWS)/eq_top.lef scripts/abstract_route.py flow/eq_top/abstract_route.tcl
	@mkdir -p $(BUILD)/abstract_route_copy
	$(PYTHON) scripts/abstract_route.py close $< dec_valid $(BUILD)/abstract_route_copy/closed_cut_out.lef
	if cmp -s $< $(BUILD)/abstract_route_copy/closed_cut_out.lef; then echo "closed_cut_out: copy not changed"; exit 0; fi
	log=$(BUILD)/abstract_route_copy/closed_cut_out.log; \
	{ $(call route_abstract,$(BUILD)/abstract_route_copy/closed_cut_out.lef,$(ABSTRACT_ROUTE_BAD)); } > $$log 2>&1; \
	if tail -1 $$log | grep -q "^ABSTRACT ROUTE FAIL eq_top: " && grep -qF "fault: pin dec_valid: " $$log; then \
	  grep "^fault: " $$log; echo "closed_cut_out: failed on pin dec_valid with $$(grep -c '^fault: ' $$log) faults"; \
	else tail -5 $$log; echo "closed_cut_out: did not fail on its planted fault"; exit 0; fi; \
	exit 1

top-views: $(TOP_VIEWS)/eq_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/eq_top_$(corner).lib)

# Each corner's view against the routed top, under one probe timed on both
# sides, and the fast view's outputs to the decoder against flat timing
TOP_VIEWS_CHECK := $(BUILD)/top_views_check
TOP_VIEWS_ENV   := TILE_VIEWS=$(TILE_VIEWS) TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(SIGNOFF_OUT)/eq_tile

top-views-check: top-views
	@mkdir -p $(TOP_VIEWS_CHECK)
	rm -f $(TOP_VIEWS_CHECK)/*.rpt
	for corner in SS TT FF; do \
	  lib=$(TOP_VIEWS)/eq_top_$$corner.lib; view=$(TOP_VIEWS_CHECK)/view.$$corner; routed=$(TOP_VIEWS_CHECK)/routed.$$corner; \
	  $(PYTHON) scripts/check_views.py wrapper $$lib $$view.v || exit 1; \
	  SIDE=view CORNER=$$corner VIEW_LIB=$$lib WRAPPER=$$view.v REPORT=$$view.rpt \
	    $(STA) flow/eq_top/views_check.tcl > $$view.log 2>&1 || { tail -20 $$view.log; exit 1; }; \
	  SIDE=routed CORNER=$$corner $(TOP_VIEWS_ENV) REPORT=$$routed.rpt \
	    $(STA) flow/eq_top/views_check.tcl > $$routed.log 2>&1 || { tail -20 $$routed.log; exit 1; }; \
	done
	SIDE=flat CORNER=FF $(TOP_VIEWS_ENV) REPORT=$(TOP_VIEWS_CHECK)/flat.FF.rpt \
	  $(STA) flow/eq_top/views_check.tcl > $(TOP_VIEWS_CHECK)/flat.FF.log 2>&1 || { tail -20 $(TOP_VIEWS_CHECK)/flat.FF.log; exit 1; }
	$(PYTHON) scripts/check_views.py compare \
	  $(foreach corner,SS TT FF,--corner $(corner) $(TOP_VIEWS)/eq_top_$(corner).lib $(TOP_VIEWS_CHECK)/view.$(corner).rpt $(TOP_VIEWS_CHECK)/routed.$(corner).rpt) \
	  --flat FF $(TOP_VIEWS_CHECK)/view.FF.rpt $(TOP_VIEWS_CHECK)/flat.FF.rpt

# A fast view with one early clock-to-output 10 ps late, and the slow view
# offered as the fast one. Each must fail, and the target then fails; it
# passes only where a planted fault went unseen.
top-views-check-bad: top-views-check
	$(PYTHON) scripts/check_views.py shift $(TOP_VIEWS)/eq_top_FF.lib "dec_hard[0]" 10 $(TOP_VIEWS_CHECK)/late_hold.lib
	! cmp -s $(TOP_VIEWS)/eq_top_FF.lib $(TOP_VIEWS_CHECK)/late_hold.lib
	cp $(TOP_VIEWS)/eq_top_SS.lib $(TOP_VIEWS_CHECK)/slow_as_fast.lib
	for bad in late_hold slow_as_fast; do \
	  name=$(TOP_VIEWS_CHECK)/$$bad; rm -f $$name.rpt; \
	  $(PYTHON) scripts/check_views.py wrapper $$name.lib $$name.v || exit 0; \
	  SIDE=view CORNER=FF VIEW_LIB=$$name.lib WRAPPER=$$name.v REPORT=$$name.rpt \
	    $(STA) flow/eq_top/views_check.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 0; }; \
	  if $(PYTHON) scripts/check_views.py compare --corner FF $$name.lib $$name.rpt $(TOP_VIEWS_CHECK)/routed.FF.rpt \
	    --flat FF $$name.rpt $(TOP_VIEWS_CHECK)/flat.FF.rpt > $$name.compare.log; then echo "$$bad: passed"; exit 0; fi; \
	  tail -1 $$name.compare.log; \
	done; \
	exit 1

# =============================================================================
# Release 1.2: the link-quality monitor as an ECO on the routed top
# =============================================================================

# The frozen design's RTL, model and testbench with the ECO's patches applied,
# in a copy that is made anew when a source or a patch changes
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/testbench.patch eco/monitor_bench.patch
ECO_RTL     := $(shell $(PYTHON) scripts/design_files.py designs/eq_top_eco.json files)

$(BUILD)/stamps/eco-src: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)

$(ECO_SRC)/applied: $(BUILD)/stamps/eco-src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, the new unit kept whole so that its cells can
# be taken over into the routed top
ECO_SYNTH := $(BUILD)/eco/synth/eq_top.v

$(BUILD)/stamps/eco-synth: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(TOP_RTL) tools/synth.tcl constraints/eq_top/flow.sdc

$(ECO_SYNTH): $(ECO_SRC)/applied $(BUILD)/stamps/eco-synth
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	SYNTH_KEEP=eq_quality_monitor $(SYNTHESIZE) eq_top $(@D) constraints/eq_top/flow.sdc $(@D)/files.f "eq_tile" "" \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -A4 "^=== eq_quality_monitor ===" $(@D)/cells.rpt | tail -1

# Start: the routed top of the frozen design, against release 1.1's hand-off
# manifests
ECO_LAYOUT := $(BUILD)/eq_top_eco/layout
ECO_START  := $(TOP_LAYOUT)/10_finish.odb

eco-start: top-final tile-final tile-views
	$(PYTHON) scripts/release_match.py --manifest eco/release_1.1/eq_top.MANIFEST \
	  eq_top.gds=$(TOP_FINAL)/eq_top.gds \
	  --manifest eco/release_1.1/eq_tile.MANIFEST eq_tile.gds=$(TILE_FINAL)/eq_tile.gds eq_tile.lef=$(TILE_VIEWS)/eq_tile.lef \
	  $(foreach corner,SS TT FF,eq_tile_$(corner).lib=$(TILE_VIEWS)/eq_tile_$(corner).lib) \
	  --record $(ECO_START) --record $(TOP_LAYOUT)/10_finish.def

# The top's GDS offered as the tile's; it must fail
eco-start-bad: top-final
	$(PYTHON) scripts/release_match.py --manifest eco/release_1.1/eq_tile.MANIFEST eq_tile.gds=$(TOP_FINAL)/eq_top.gds

# Database edits: the unit's cells, the new registers and the written patch
ECO_LEFS := $(foreach lef,$(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a),--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
            --lef $(TILE_VIEWS)/eq_tile.lef

$(BUILD)/eq_top_eco/edits.tcl: $(ECO_SYNTH) $(ECO_START) eco/read_patch.v eco/bridge_patch.v scripts/eco_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --start $(TOP_LAYOUT)/10_finish.v --synth $(ECO_SYNTH) --patch eco/read_patch.v \
	  --bridge-patch eco/bridge_patch.v $(ECO_LEFS) --tcl $@ --cells $(@D)/new_cells.txt

ECO_FLOW := flow/eq_top_eco/settings.tcl flow/eq_top/settings.tcl constraints/eq_top_eco/flow.sdc constraints/eq_top/flow.sdc \
            constraints/eq_top/shift.sdc \
            $(TILE_VIEWS)/eq_tile.lef $(TILE_VIEWS)/eq_tile_SS.lib $(TILE_VIEWS)/eq_tile_FF.lib
ECO_ENV  := OUT=$(abspath $(ECO_LAYOUT)) START_DB=$(abspath $(ECO_START)) EDITS=$(abspath $(BUILD)/eq_top_eco/edits.tcl) \
            TILE_LEF=$(abspath $(TILE_VIEWS)/eq_tile.lef) TILE_LIB=$(abspath $(TILE_VIEWS)/eq_tile_SS.lib) \
            REPAIR_HOOK=$(abspath $(ECO_REPAIR_HOOK))

$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),1_netlist,flow/eq_top_eco/netlist.tcl,$(ECO_START) $(BUILD)/eq_top_eco/edits.tcl,$(ECO_FLOW),$(ECO_ENV)))

# The ECO netlist proved equal to the patched RTL before any layout step, scan
# held off; placement waits for the proof
ECO_EQUIV := $(BUILD)/equiv/eq_top_eco

$(ECO_EQUIV)/proved: $(ECO_LAYOUT)/1_netlist.odb
	DESIGN=designs/eq_top_eco.json $(PROVE) eq_top $(ECO_LAYOUT)/1_netlist.v $(ECO_EQUIV) $(BUILD)/eco/synth/stages "core_clk, reg_clk" eq_tile
	touch $@

eco-equiv: $(ECO_EQUIV)/proved

# The same with the patch's bits 9 and 10 swapped at the read hold; it must fail
eco-equiv-bad: $(ECO_LAYOUT)/1_netlist.odb
	@mkdir -p $(BUILD)/eq_top_eco/bad
	sed -e 's/\.Y(new_data\[9\])/.Y(new_data_swap)/' -e 's/\.Y(new_data\[10\])/.Y(new_data[9])/' \
	    -e 's/\.Y(new_data_swap)/.Y(new_data[10])/' eco/read_patch.v > $(BUILD)/eq_top_eco/bad/read_patch.v
	! cmp -s eco/read_patch.v $(BUILD)/eq_top_eco/bad/read_patch.v
	$(PYTHON) scripts/eco_netlist.py --start $(TOP_LAYOUT)/10_finish.v --synth $(ECO_SYNTH) \
	  --patch $(BUILD)/eq_top_eco/bad/read_patch.v --bridge-patch eco/bridge_patch.v $(ECO_LEFS) \
	  --tcl $(BUILD)/eq_top_eco/bad/edits.tcl \
	  --cells $(BUILD)/eq_top_eco/bad/new_cells.txt
	$(ECO_ENV) OUT=$(abspath $(BUILD)/eq_top_eco/bad) EDITS=$(abspath $(BUILD)/eq_top_eco/bad/edits.tcl) \
	  $(PNR) -log $(BUILD)/eq_top_eco/bad/1_netlist.log flow/eq_top_eco/netlist.tcl > /dev/null 2>&1
	DESIGN=designs/eq_top_eco.json $(PROVE) eq_top $(BUILD)/eq_top_eco/bad/1_netlist.v $(ECO_EQUIV)_bad \
	  $(BUILD)/eco/synth/stages "core_clk, reg_clk" eq_tile

$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),2_place,flow/eq_top_eco/place.tcl,$(ECO_LAYOUT)/1_netlist.odb $(ECO_EQUIV)/proved,$(ECO_FLOW),$(ECO_ENV)))
$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),3_scan,flow/eq_top_eco/scan.tcl,$(ECO_LAYOUT)/2_place.odb,$(ECO_FLOW),$(ECO_ENV)))
$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),4_clock,flow/eq_top_eco/clock.tcl,$(ECO_LAYOUT)/3_scan.odb,$(ECO_FLOW),$(ECO_ENV)))
# Held routing: a stage's script takes out the wires of the nets that it
# changed and lists them; every other net becomes a special net in a scratch
# DEF, the router lays the listed nets around them, and their wiring is
# spliced into the stage's DEF, which is read back into the database. Held
# nets that a round's violations name are released to the next round.
HELD_FLOW   := scripts/def_hold.py flow/eq_top_eco/held_route.tcl flow/eq_top_eco/load_def.tcl
HELD_ROUNDS := 1 2 3 4 5

define held_route
$(BUILD)/stamps/eq_top_eco-$(1): FORCE
	@$$(STAMP) $$@ $(HELD_FLOW) $(ECO_FLOW)

$(ECO_LAYOUT)/$(1).odb: $(2) $(BUILD)/stamps/eq_top_eco-$(1)
	@rm -f $(ECO_LAYOUT)/$(1)_release_*.txt $(ECO_LAYOUT)/$(1)_routed.def
	@: > $(ECO_LAYOUT)/reports/$(1)_released.txt
	@if ! grep -q . $(ECO_LAYOUT)/reports/$(1)_nets.txt; then echo "held routing of $(1): no nets to route"; \
	  else for round in $(HELD_ROUNDS); do \
	  $$(PYTHON) scripts/def_hold.py hold $(ECO_LAYOUT)/$(1)_open.def $(ECO_LAYOUT)/reports/$(1)_nets.txt \
	    $(ECO_LAYOUT)/$(1)_held.def --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --released $(ECO_LAYOUT)/reports/$(1)_released.txt --rule-spacing || exit 1; \
	  echo "held routing of $(1), round $$$$round"; \
	  if $(ECO_ENV) STAGE=$(1) HELD_DEF=$(abspath $(ECO_LAYOUT)/$(1)_held.def) ROUTED_DEF=$(abspath $(ECO_LAYOUT)/$(1)_routed.def) \
	    RELEASE_OUT=$(abspath $(ECO_LAYOUT)/$(1)_release_$$$$round.txt) \
	    $$(PNR) -log $(ECO_LAYOUT)/$(1)_held_$$$$round.log flow/eq_top_eco/held_route.tcl > /dev/null 2>&1; then break; fi; \
	  if [ ! -s $(ECO_LAYOUT)/$(1)_release_$$$$round.txt ] || [ $$$$round = $(lastword $(HELD_ROUNDS)) ]; then \
	    tail -30 $(ECO_LAYOUT)/$(1)_held_$$$$round.log; exit 1; fi; \
	  sort -u $(ECO_LAYOUT)/reports/$(1)_released.txt $(ECO_LAYOUT)/$(1)_release_$$$$round.txt \
	    -o $(ECO_LAYOUT)/reports/$(1)_released.txt; \
	done; fi
	grep -h . $(ECO_LAYOUT)/reports/$(1)_nets.txt $(ECO_LAYOUT)/reports/$(1)_released.txt | sort -u > $(ECO_LAYOUT)/$(1)_routed_nets.txt
	if [ -s $(ECO_LAYOUT)/$(1)_routed_nets.txt ]; then \
	  $$(PYTHON) scripts/def_hold.py splice $(ECO_LAYOUT)/$(1)_open.def $(ECO_LAYOUT)/$(1)_routed.def \
	    $(ECO_LAYOUT)/$(1)_routed_nets.txt $(ECO_LAYOUT)/$(1)_spliced.def; \
	else cp $(ECO_LAYOUT)/$(1)_open.def $(ECO_LAYOUT)/$(1)_spliced.def; fi
	$(ECO_ENV) STAGE=$(1) $$(PNR) -log $(ECO_LAYOUT)/$(1).log flow/eq_top_eco/load_def.tcl > /dev/null 2>&1 || { tail -30 $(ECO_LAYOUT)/$(1).log; exit 1; }
	$$(PYTHON) scripts/def_hold.py compare $(ECO_LAYOUT)/$(1)_open.def $(ECO_LAYOUT)/$(1).def $(ECO_LAYOUT)/$(1)_routed_nets.txt \
	  > $(ECO_LAYOUT)/reports/$(1)_held.rpt || { cat $(ECO_LAYOUT)/reports/$(1)_held.rpt; rm -f $$@; exit 1; }
endef

$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),5_route_open,flow/eq_top_eco/route.tcl,$(ECO_LAYOUT)/4_clock.odb,$(ECO_FLOW),$(ECO_ENV)))
$(eval $(call held_route,5_route,$(ECO_LAYOUT)/5_route_open.odb))
$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),6_repair_open,flow/eq_top_eco/repair.tcl,$(ECO_LAYOUT)/5_route.odb,$(ECO_FLOW) $(EXTRACT_FLOW) $(ECO_REPAIR_HOOK),$(ECO_ENV)))
$(eval $(call held_route,6_repair,$(ECO_LAYOUT)/6_repair_open.odb))
$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),6_repair_2_open,flow/eq_top_eco/repair.tcl,$(ECO_LAYOUT)/6_repair.odb,$(ECO_FLOW) $(EXTRACT_FLOW) $(ECO_REPAIR_HOOK),$(ECO_ENV) REPAIR_FROM=6_repair REPAIR_STAGE=6_repair_2))
$(eval $(call held_route,6_repair_2,$(ECO_LAYOUT)/6_repair_2_open.odb))

# Failing case of the held nets' comparison: the repair's database against
# the routing stage's list, which lacks the nets that the repair changed
held-nets-bad: $(ECO_LAYOUT)/6_repair.odb
	$(PYTHON) scripts/def_hold.py compare $(ECO_LAYOUT)/5_route_open.def $(ECO_LAYOUT)/6_repair.def $(ECO_LAYOUT)/5_route_routed_nets.txt
$(eval $(call stage,eq_top_eco,$(ECO_LAYOUT),7_finish,flow/eq_top_eco/finish.tcl,$(ECO_LAYOUT)/6_repair_2.odb,$(ECO_FLOW) $(EXTRACT_FLOW) flow/common/start_paths.tcl,$(ECO_ENV)))

# Final layout, netlist and GDS of the ECO'd top
ECO_FINAL := $(BUILD)/eq_top_eco/final

# The clock rule's spacing between ruled nets and the ECO's wires, and the
# start clock nets that the ECO routed again, which must be leaves with a new
# pin; the failing cases plant a wire one track beside a ruled wire and a
# segment on a branch
ECO_CLOCK := $(BUILD)/eq_top_eco/clock_check

eco-clock-check: $(ECO_FINAL)/eq_top.def
	@mkdir -p $(ECO_CLOCK)
	$(PYTHON) scripts/eco_clock_check.py spacing $(TOP_LAYOUT)/10_finish.def $< --tech $(TECH_LEF) --report $(ECO_CLOCK)/spacing.rpt
	$(PYTHON) scripts/eco_clock_check.py nets $(TOP_LAYOUT)/10_finish.def $< > $(ECO_CLOCK)/nets.rpt || { cat $(ECO_CLOCK)/nets.rpt; exit 1; }
	tail -2 $(ECO_CLOCK)/nets.rpt

eco-clock-spacing-bad: $(ECO_FINAL)/eq_top.def
	@mkdir -p $(ECO_CLOCK)
	$(PYTHON) scripts/eco_clock_check.py plant $< $(ECO_CLOCK)/planted_wire.def --fault wire --tech $(TECH_LEF)
	$(PYTHON) scripts/eco_clock_check.py spacing $(TOP_LAYOUT)/10_finish.def $(ECO_CLOCK)/planted_wire.def --tech $(TECH_LEF)

eco-clock-nets-bad: $(ECO_FINAL)/eq_top.def
	@mkdir -p $(ECO_CLOCK)
	$(PYTHON) scripts/eco_clock_check.py plant $< $(ECO_CLOCK)/planted_branch.def --fault branch --tech $(TECH_LEF)
	$(PYTHON) scripts/eco_clock_check.py nets $(TOP_LAYOUT)/10_finish.def $(ECO_CLOCK)/planted_branch.def

# Hold of scan_en at the reg_clk flip-flops and clock gates at FF, with the
# sign-off's shift constraints on both tops and with the ECO's flow
# constraints on the ECO'd top. Each such pin must end a timed hold path.
SCAN_EN_HOLD := $(BUILD)/scan_en_hold

# scan_en_hold(case, netlist, parasitics, constraints)
scan_en_hold = rm -f $(SCAN_EN_HOLD)/$(1).rpt; \
  CORNER=FF NETLIST=$(abspath $(2)) SPEF=$(abspath $(3)) SDC="$(4)" \
  REPORT=$(abspath $(SCAN_EN_HOLD))/$(1).rpt $(STA) flow/eq_top/scan_en_hold.tcl > $(SCAN_EN_HOLD)/$(1).log 2>&1 \
  || { grep -h "SCAN EN HOLD\|Error" $(SCAN_EN_HOLD)/$(1).log; exit 1; }; tail -1 $(SCAN_EN_HOLD)/$(1).rpt

scan-en-hold: $(TOP_FINAL)/eq_top.v $(ECO_FINAL)/eq_top.v
	@mkdir -p $(SCAN_EN_HOLD)
	$(call scan_en_hold,eq_top.shift,$(TOP_FINAL)/eq_top.v,$(TOP_LAYOUT)/10_finish.spef,constraints/eq_top/shift.sdc)
	$(call scan_en_hold,eq_top_eco.shift,$(ECO_FINAL)/eq_top.v,$(ECO_LAYOUT)/7_finish.spef,constraints/eq_top/shift.sdc)
	$(call scan_en_hold,eq_top_eco.flow,$(ECO_FINAL)/eq_top.v,$(ECO_LAYOUT)/7_finish.spef,constraints/eq_top/flow.sdc constraints/eq_top_eco/flow.sdc)

# The shift constraints with release 1.1's hold exception over both whole
# clocks put back; it must fail
scan-en-hold-bad: $(ECO_FINAL)/eq_top.v
	@mkdir -p $(SCAN_EN_HOLD)
	cp constraints/eq_top/shift.sdc $(SCAN_EN_HOLD)/shift_clock_wide.sdc
	echo 'set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]' >> $(SCAN_EN_HOLD)/shift_clock_wide.sdc
	$(call scan_en_hold,clock_wide.shift,$(ECO_FINAL)/eq_top.v,$(ECO_LAYOUT)/7_finish.spef,$(SCAN_EN_HOLD)/shift_clock_wide.sdc)

$(ECO_FINAL)/eq_top.def: $(ECO_LAYOUT)/7_finish.odb
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/7_finish.def $@

$(ECO_FINAL)/eq_top.v: $(ECO_LAYOUT)/7_finish.odb
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/7_finish.v $@

$(ECO_FINAL)/eq_top.gds: $(ECO_FINAL)/eq_top.def $(TILE_FINAL)/eq_tile.gds $(BUILD)/stamps/eq_top-gds
	$(GDS_PYTHON) flow/eq_top/gds.py --def $< $(TOP_GDS_ARGS) --out $@ > $(@D)/gds.log 2>&1 \
	  || { grep -v "^Warning" $(@D)/gds.log | tail -20; exit 1; }

# Picture of the ECO'd top with its new cells marked, and of its east end; to
# the build, or ECO_PICTURE=runs/release_1.2.1_eq_top_eco.png for the record
ECO_PICTURE ?= $(BUILD)/eq_top_eco/eq_top_eco.png
ECO_PICTURE_WIDTH ?= 1600

eco-picture: $(ECO_FINAL)/eq_top.def
	$(GDS_PYTHON) scripts/eco_picture.py --def $< --start-cells $(ECO_LAYOUT)/start_cells.txt \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(TILE_VIEWS)/eq_tile.lef \
	  --out $(ECO_PICTURE) --window 300,40,378.864,86 --width $(ECO_PICTURE_WIDTH)

.PHONY: scan-en-hold scan-en-hold-bad start-hold eco-clock-check eco-clock-spacing-bad eco-clock-nets-bad held-nets-bad eco-picture tile-unchanged eco-start-bad eco-paths eco-bench-e1-bad eco-bench-e3-bad eco-bench-bridge-bad eco-src eco-synth eco-start eco-equiv eco-equiv-bad eco-final monitor-bench monitor-bench-bad
eco-synth: $(ECO_SYNTH)
eco-final: $(ECO_FINAL)/eq_top.def $(ECO_FINAL)/eq_top.v $(ECO_FINAL)/eq_top.gds

# The ECO's top bench on copies of the patched RTL with each fault of the
# review: without the core reset in the enable of the LOWCONF and WINDOWS gate
# (E1), and with the block beside a MONITOR write still counted (E3). The
# monitor run must fail on its own compares; the good run is the sign-off's.
ECO_BENCH := $(BUILD)/eco/bench
ECO_FAULT_e1 := 's/window_end | clear | ~rst_n;/window_end | clear;/'
ECO_FAULT_e3 := 's/stage_valid <= sym_valid & ~clear;/stage_valid <= sym_valid;/'

eco-bench-e1-bad eco-bench-e3-bad: eco-bench-%-bad: $(BUILD)/eco/bench.f
	@mkdir -p $(ECO_BENCH)/$*
	sed $(ECO_FAULT_$*) $(ECO_SRC)/rtl/eq_quality_monitor.sv > $(ECO_BENCH)/$*/eq_quality_monitor.sv
	! cmp -s $(ECO_SRC)/rtl/eq_quality_monitor.sv $(ECO_BENCH)/$*/eq_quality_monitor.sv
	sed 's#^.*/eq_quality_monitor.sv$$#$(ECO_BENCH)/$*/eq_quality_monitor.sv#' $< > $(ECO_BENCH)/$*/bad.f
	! cmp -s $< $(ECO_BENCH)/$*/bad.f
	$(SIMULATE_BENCH_FILES) -f $(ECO_BENCH)/$*/bad.f +test=monitor +period_ns=0.9645 > $(ECO_BENCH)/$*/bad.log 2>&1; \
	  grep -m 3 "^BENCH FAIL [0-9]" $(ECO_BENCH)/$*/bad.log; ! grep -q "^BENCH FAIL monitor:" $(ECO_BENCH)/$*/bad.log

# The ECO's top bench on a copy of the patched RTL and model whose bridge
# handshake keeps running until the reg_clk side is cleared, as in release 1.1.
# The run's one-cycle reg_clk resets must fail on their own checks.
BRIDGE_BAD := $(ECO_BENCH)/bridge

eco-bench-bridge-bad: $(BUILD)/eco/bench.f
	@mkdir -p $(BRIDGE_BAD)/rtl $(BRIDGE_BAD)/model
	sed 's/assign bridge_open = reg_first_rst_n;/assign bridge_open = 1'"'"'b1;/' $(ECO_SRC)/rtl/eq_core_reset.sv \
	  > $(BRIDGE_BAD)/rtl/eq_core_reset.sv
	sed 's/open = !reg_stopped();/open = 1'"'"'b1;/' $(ECO_SRC)/model/eq_model.sv > $(BRIDGE_BAD)/model/eq_model.sv
	! cmp -s $(ECO_SRC)/rtl/eq_core_reset.sv $(BRIDGE_BAD)/rtl/eq_core_reset.sv
	! cmp -s $(ECO_SRC)/model/eq_model.sv $(BRIDGE_BAD)/model/eq_model.sv
	sed -e 's#^.*/eq_core_reset.sv$$#$(BRIDGE_BAD)/rtl/eq_core_reset.sv#' \
	    -e 's#^.*/eq_model.sv$$#$(BRIDGE_BAD)/model/eq_model.sv#' $< > $(BRIDGE_BAD)/bad.f
	test $$(grep -c "^$(BRIDGE_BAD)/" $(BRIDGE_BAD)/bad.f) = 2
	$(SIMULATE_BENCH_FILES) -f $(BRIDGE_BAD)/bad.f +test=reg_reset +period_ns=0.9645 > $(BRIDGE_BAD)/bad.log 2>&1; \
	  grep "^BENCH FAIL [0-9]" $(BRIDGE_BAD)/bad.log; \
	  ! grep -q "one-cycle reset returned" $(BRIDGE_BAD)/bad.log || ! grep -q "one-cycle reset was made before" $(BRIDGE_BAD)/bad.log

# Unit testbench of the link-quality monitor on the patched RTL, every run
MONITOR_BENCH := $(BUILD)/eco/monitor_bench
MONITOR_TB    := $(ECO_SRC)/tb/eq_quality_monitor_tb.sv
MONITOR_FILES := eq_pkg.sv eq_clock_gate.sv eq_quality_monitor.sv
MONITOR_RUNS  := read_map write_clear core_reset largest_every largest_random windows_wrap

monitor-bench: $(ECO_SRC)/applied
	@mkdir -p $(MONITOR_BENCH)
	for run in $(MONITOR_RUNS); do \
	  log=$(MONITOR_BENCH)/$$run.log; started=$$(date +%s); \
	  $(SIMULATE_MONITOR_BENCH) $(addprefix $(ECO_SRC)/rtl/,$(MONITOR_FILES)) $(MONITOR_TB) +test=$$run > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "$$run: $$(tail -1 $$log) in $$(( $$(date +%s) - started )) s"; test "$$(tail -1 $$log)" = "BENCH PASS" || exit 1; \
	done

# Copies of the patched RTL with a 28-bit count and with the window mask one
# bit short. Each must fail on its own fault in the largest window, and the
# target then fails; it passes only where a planted fault went unseen.
monitor-bench-bad: $(ECO_SRC)/applied
	for case in count_28 mask_short; do \
	  rm -rf $(MONITOR_BENCH)/$$case && mkdir -p $(MONITOR_BENCH)/$$case || exit 0; \
	  cp $(addprefix $(ECO_SRC)/rtl/,$(MONITOR_FILES)) $(MONITOR_BENCH)/$$case/ || exit 0; \
	done
	sed -i 's/COUNT_W        = 29;/COUNT_W        = 28;/' $(MONITOR_BENCH)/count_28/eq_pkg.sv
	sed -i "s/k < WINDOW_MIN_LOG + 32'(code)/k < BLOCKS_W - 1 \&\& &/" $(MONITOR_BENCH)/mask_short/eq_quality_monitor.sv
	! cmp -s $(ECO_SRC)/rtl/eq_pkg.sv $(MONITOR_BENCH)/count_28/eq_pkg.sv
	! cmp -s $(ECO_SRC)/rtl/eq_quality_monitor.sv $(MONITOR_BENCH)/mask_short/eq_quality_monitor.sv
	for case in "count_28:after 2^23 blocks: LOWCONF 134217728" \
	            "mask_short:read at 0x07 gave 0x00000001, expected 0x00000000"; do \
	  name=$${case%%:*}; log=$(MONITOR_BENCH)/$$name.log; \
	  if $(SIMULATE_MONITOR_BENCH) $(addprefix $(MONITOR_BENCH)/$$name/,$(MONITOR_FILES)) $(MONITOR_TB) \
	    +test=largest_every > $$log 2>&1; then echo "$$name: the run ended without an error"; exit 0; fi; \
	  if grep -q "^BENCH FAIL largest_every:" $$log && grep -qF "$${case#*:}" $$log; then \
	    echo "$$name: failed with $$(grep -c '^BENCH FAIL [0-9]' $$log) failing lines, the first:"; \
	    grep -m 1 '^BENCH FAIL [0-9]' $$log; \
	  else echo "$$name: did not fail on its planted fault"; exit 0; fi; \
	done; \
	exit 1

# =============================================================================
# Hand-off package
# =============================================================================

# Each level's folder holds its GDS, abstract, timing views, the sign-off's
# final netlist and parasitics, plain SDC of each mode, and the results of its
# last whole sign-off run; the top's also the tile's views, which its netlist
# needs, and each a manifest of checksums. Both whole runs must have finished.
HANDOFF     := $(BUILD)/handoff
HANDOFF_RUN ?= $(SIGNOFF_OUT)
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)

handoff: $(REL_FINAL)/eq_top.gds top-views tile-final tile-views handoff-sdc ir-maps
	for spec in eq_tile:eq_tile:$(TILE_FINAL):$(TILE_VIEWS) eq_top:$(RELEASE_TOP):$(REL_FINAL):$(TOP_VIEWS); do \
	  level=$$(echo $$spec | cut -d: -f1); run=$(HANDOFF_RUN)/$$(echo $$spec | cut -d: -f2); \
	  final=$$(echo $$spec | cut -d: -f3); views=$$(echo $$spec | cut -d: -f4); dir=$(HANDOFF)/$$level; mkdir -p $$dir/results; \
	  $(PYTHON) scripts/signoff_verdict.py $$run/report.json signoff/pending > $$dir/results/verdict.txt \
	    || { cat $$dir/results/verdict.txt; echo "$$run: no whole sign-off pass"; exit 1; }; \
	  cp $$final/$$level.gds $$views/$$level.lef $$dir/; \
	  for corner in SS TT FF; do \
	    cp $$views/$${level}_$$corner.lib $$dir/; \
	    cp $$run/parasitics/$$corner.spef $$dir/$$level.$$corner.spef; \
	  done; \
	  cp $$run/layout/final.v $$dir/$$level.v; \
	  cp $$run/report.json $$dir/results/signoff_report.json; \
	  for mode in func shift; do for corner in SS FF; do for check in setup hold; do \
	    cp $$run/timing/$$mode/$$corner/$$check.rpt $$dir/results/$$check.$$mode.$$corner.rpt; \
	  done; done; done; \
	  cp $(IR_PICTURES)/$${level}_ir_VDD.png $(IR_PICTURES)/$${level}_ir_VSS.png $(IR_MAPS)/$$level.txt $$dir/results/; \
	done
	cd scripts && $(PYTHON) scan_lengths.py --tile-def $(abspath $(TILE_FINAL)/eq_tile.def) $(CELL_LEFS) \
	  --order $(abspath $(HANDOFF))/eq_tile/scan_chains.txt > /dev/null
	cd scripts && $(PYTHON) scan_lengths.py --tile-def $(abspath $(TILE_FINAL)/eq_tile.def) \
	  --top-def $(abspath $(REL_FINAL)/eq_top.def) $(CELL_LEFS) --order $(abspath $(HANDOFF))/eq_top/scan_chains.txt > /dev/null
	cp $(TOP_LAYOUT)/reports/tile_clock.rpt $(HANDOFF)/eq_top/results/
	mkdir -p $(HANDOFF)/eq_top/eq_tile
	cp $(TILE_VIEWS)/eq_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/eq_tile_$(corner).lib) $(HANDOFF)/eq_top/eq_tile/
	for level in eq_tile eq_top; do \
	  (cd $(HANDOFF)/$$level && rm -f MANIFEST && { echo "# $$level from commit $(HANDOFF_COMMIT)"; \
	    find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > MANIFEST); \
	done
	ls -R $(HANDOFF)

# The tile's GDS, final netlist and views in the hand-off package against
# release 1.1's manifest: the ECO leaves the tile as it was. Its SPEF carries
# the date of extraction, so it is not compared.
tile-unchanged: handoff
	$(PYTHON) scripts/release_match.py --manifest eco/release_1.1/eq_tile.MANIFEST \
	  $(foreach file,eq_tile.gds eq_tile.lef eq_tile.v $(foreach corner,SS TT FF,eq_tile_$(corner).lib),$(file)=$(HANDOFF)/eq_tile/$(file))

# The released top's report with a failed goal that the pending list lacks;
# it must fail
handoff-verdict-bad:
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); report['verdict'] = 'FAIL'; \
	  report['checks']['goals']['status'] = 'fail'; \
	  report['checks']['goals']['items'].append({'name': 'unlisted_goal', 'status': 'fail', 'text': 'planted'}); \
	  json.dump(report, open(sys.argv[2], 'w'))" $(HANDOFF_RUN)/$(RELEASE_TOP)/report.json $(BUILD)/bad_verdict_report.json
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/bad_verdict_report.json signoff/pending

# The top's package read alone in a scratch folder, as chip integration reads it
PACKAGE_READ     := $(BUILD)/package_read
PACKAGE_READ_RUN  = LAYOUT_TOOL="$(PNR)" TIMING_TOOL="$(STA)" PYTHON=$(GDS_PYTHON) FLOW_HOME=$(FLOW_HOME) scripts/read_package.sh

package-read: handoff
	$(PACKAGE_READ_RUN) $(HANDOFF)/eq_top

# Copies of the package without one SPEF, with a pin label renamed in the GDS,
# with an SDC port that the netlist lacks, without one net's parasitics and
# with one file changed after the manifest. Each must fail for its own fault,
# and the target then fails; it passes only where a planted fault went unseen.
package-read-bad:
	rm -rf $(PACKAGE_READ) && mkdir -p $(PACKAGE_READ)
	for case in no_spef renamed_label unknown_port unannotated_net changed_file; do \
	  cp -rs $(abspath $(HANDOFF))/eq_top $(PACKAGE_READ)/$$case; \
	done
	rm $(PACKAGE_READ)/no_spef/eq_top.FF.spef
	rm $(PACKAGE_READ)/renamed_label/eq_top.gds
	$(GDS_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF)/eq_top/eq_top.gds'); \
	  top = layout.cell('eq_top'); options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; \
	  renamed = [setattr(shape, 'text_string', 'reg_ack_renamed') for shape in top.shapes(layout.layer(30, 2)).each() \
	             if shape.is_text() and shape.text_string == 'reg_ack']; \
	  assert len(renamed) == 1; layout.write('$(PACKAGE_READ)/renamed_label/eq_top.gds', options)"
	rm $(PACKAGE_READ)/unknown_port/eq_top.func.sdc
	sed 's/get_ports {adc_data\[0\]}/get_ports {adc_data_renamed[0]}/' $(HANDOFF)/eq_top/eq_top.func.sdc \
	  > $(PACKAGE_READ)/unknown_port/eq_top.func.sdc
	! cmp -s $(HANDOFF)/eq_top/eq_top.func.sdc $(PACKAGE_READ)/unknown_port/eq_top.func.sdc
	rm $(PACKAGE_READ)/unannotated_net/eq_top.SS.spef
	awk '/^\*D_NET/ && !skipped { skipping = 1 } !skipping { print } skipping && /^\*END/ { skipping = 0; skipped = 1 }' \
	  $(HANDOFF)/eq_top/eq_top.SS.spef > $(PACKAGE_READ)/unannotated_net/eq_top.SS.spef
	rm $(PACKAGE_READ)/changed_file/scan_chains.txt
	sed '$$d' $(HANDOFF)/eq_top/scan_chains.txt > $(PACKAGE_READ)/changed_file/scan_chains.txt
	for case in "no_spef:missing eq_top.FF.spef" "renamed_label:eq_top.gds: .* 1 unknown names, 1 pins unlabelled" \
	            "unknown_port:timing.func.SS: .*adc_data_renamed" "unannotated_net:timing.func.SS: .* 1 of them with a load" \
	            "changed_file:MANIFEST: .* 1 changed"; do \
	  name=$${case%%:*}; log=$(PACKAGE_READ)/$$name.log; \
	  $(PACKAGE_READ_RUN) $(PACKAGE_READ)/$$name > $$log 2>&1 && { echo "$$name: passed on a bad input"; exit 0; }; \
	  grep "^FAIL" $$log; \
	  grep -q "^FAIL $${case#*:}" $$log && tail -1 $$log | grep -q "^PACKAGE FAIL" \
	    || { echo "$$name: did not fail for its planted fault"; exit 0; }; \
	done; \
	exit 1

# Plain SDC of each level and mode, with the port delays resolved against the
# routed design of the level's whole sign-off run
HANDOFF_SDC := $(BUILD)/handoff_sdc

handoff-sdc:
	@mkdir -p $(HANDOFF_SDC)
	for spec in eq_tile:eq_tile eq_top:$(RELEASE_TOP); do for mode in func shift; do \
	  level=$${spec%%:*}; run=$(HANDOFF_RUN)/$${spec#*:}; \
	  mkdir -p $(HANDOFF)/$$level; sdc=$(HANDOFF)/$$level/$$level.$$mode.sdc; log=$(HANDOFF_SDC)/write.$$level.$$mode.log; rm -f $$sdc; \
	  LEVEL=$$level MODE=$$mode SIGNOFF=$$run TILE_VIEWS=$(TILE_VIEWS) SDC_OUT=$$sdc \
	    $(PNR) -log $$log flow/handoff/write_sdc.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	  test -s $$sdc || exit 1; \
	  if grep -nE "^\s*source|/opt/signoff|at_mean_arrival" $$sdc; then echo "$$sdc is not plain SDC"; exit 1; fi; \
	done; done

# Each level and mode timed at SS, TT and FF from the hand-off files alone,
# within 1 ps of the sign-off's worst slacks
HANDOFF_SDC_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(HANDOFF_SDC)/$(1).$(mode).$(corner).rpt))

handoff-sdc-check: handoff-sdc
	for spec in eq_tile:eq_tile eq_top:$(RELEASE_TOP); do for mode in func shift; do for corner in SS TT FF; do \
	  level=$${spec%%:*}; name=$(HANDOFF_SDC)/$$level.$$mode.$$corner; rm -f $$name.rpt; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner SIGNOFF=$(HANDOFF_RUN)/$${spec#*:} TILE_VIEWS=$(TILE_VIEWS) \
	    SDC_FILE=$(HANDOFF)/$$level/$$level.$$mode.sdc REPORT=$$name.rpt $(STA) flow/handoff/check_sdc.tcl > $$name.log 2>&1 \
	    || { tail -20 $$name.log; exit 1; }; \
	done; done; done
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_RUN)/eq_tile/report.json $(call HANDOFF_SDC_REPORTS,eq_tile); \
	  tile=$$?; $(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_RUN)/$(RELEASE_TOP)/report.json $(call HANDOFF_SDC_REPORTS,eq_top) \
	  && test $$tile -eq 0

# The same check on a copy of the tile's service SDC with every maximum input
# delay 50 ps later, beside the good shift reports; it must fail
handoff-sdc-check-bad: handoff-sdc-check
	awk '$$1 == "set_input_delay" && / -max / { $$2 += 50 } { print }' $(HANDOFF)/eq_tile/eq_tile.func.sdc > $(HANDOFF_SDC)/late_inputs.sdc
	! cmp -s $(HANDOFF)/eq_tile/eq_tile.func.sdc $(HANDOFF_SDC)/late_inputs.sdc
	for corner in SS TT FF; do \
	  name=$(HANDOFF_SDC)/late_inputs.$$corner; rm -f $$name.rpt; \
	  LEVEL=eq_tile MODE=func CORNER=$$corner SIGNOFF=$(HANDOFF_RUN)/eq_tile \
	    SDC_FILE=$(HANDOFF_SDC)/late_inputs.sdc REPORT=$$name.rpt $(STA) flow/handoff/check_sdc.tcl > $$name.log 2>&1 \
	    || { tail -20 $$name.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_RUN)/eq_tile/report.json \
	  $(foreach corner,SS TT FF,$(HANDOFF_SDC)/late_inputs.$(corner).rpt $(HANDOFF_SDC)/eq_tile.shift.$(corner).rpt)

# The top's good reports against a copy of its sign-off report without the TT
# figures, which the check needs
handoff-sdc-check-tt-bad: handoff-sdc-check
	rm -f $(HANDOFF_SDC)/no_tt_report.json
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); figures = report['figures']; \
	  report['figures'] = {name: value for name, value in figures.items() if '_TT_' not in name}; \
	  json.dump(report, open(sys.argv[2], 'w')) if len(report['figures']) < len(figures) \
	  else sys.exit('no TT figure to take out')" $(HANDOFF_RUN)/$(RELEASE_TOP)/report.json $(HANDOFF_SDC)/no_tt_report.json
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_SDC)/no_tt_report.json $(call HANDOFF_SDC_REPORTS,eq_top)

# =============================================================================
# Scan shift simulation of the final netlists
# =============================================================================

SCAN := $(BUILD)/scan
CELL_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(SCAN)/cells.v:
	@mkdir -p $(@D)
	$(CELL_MODELS) $@ > $(SCAN)/cells.log 2>&1 || { tail -5 $(SCAN)/cells.log; exit 1; }

$(SCAN)/tile_stubs.v: $(SCAN)/cells.v $(TILE_FINAL)/eq_tile.v
	$(PYTHON) scripts/cell_stubs.py $^ > $@

$(SCAN)/tile.plusargs: $(TILE_FINAL)/eq_tile.def
	@mkdir -p $(@D)
	cd scripts && $(PYTHON) scan_lengths.py --tile-def $(abspath $<) $(CELL_LEFS) > $(abspath $@)

scan-flush-tile: $(SCAN)/cells.v $(SCAN)/tile_stubs.v $(SCAN)/tile.plusargs
	$(SIMULATE_SCAN) $(SCAN)/cells.v $(SCAN)/tile_stubs.v $(TILE_FINAL)/eq_tile.v tests/scan_flush_tb.sv \
	  $$(cat $(SCAN)/tile.plusargs) > $(SCAN)/tile.log 2>&1; tail -3 $(SCAN)/tile.log; grep -q "SCAN FLUSH PASS" $(SCAN)/tile.log

# The same on a copy of the tile with one scan input tied low; it must fail
scan-flush-tile-bad: $(SCAN)/cells.v $(SCAN)/tile_stubs.v $(SCAN)/tile.plusargs
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(TILE_FINAL)/eq_tile.v > $(SCAN)/tile_broken.v
	! cmp -s $(TILE_FINAL)/eq_tile.v $(SCAN)/tile_broken.v
	$(SIMULATE_SCAN) $(SCAN)/cells.v $(SCAN)/tile_stubs.v $(SCAN)/tile_broken.v tests/scan_flush_tb.sv \
	  $$(cat $(SCAN)/tile.plusargs) > $(SCAN)/tile_broken.log 2>&1; tail -3 $(SCAN)/tile_broken.log; grep -q "SCAN FLUSH PASS" $(SCAN)/tile_broken.log

$(SCAN)/top_stubs.v: $(SCAN)/cells.v $(TILE_FINAL)/eq_tile.v $(REL_FINAL)/eq_top.v
	$(PYTHON) scripts/cell_stubs.py $^ > $@

$(SCAN)/top.plusargs: $(TILE_FINAL)/eq_tile.def $(REL_FINAL)/eq_top.def
	@mkdir -p $(@D)
	cd scripts && $(PYTHON) scan_lengths.py --tile-def $(abspath $(TILE_FINAL)/eq_tile.def) \
	  --top-def $(abspath $(REL_FINAL)/eq_top.def) $(CELL_LEFS) > $(abspath $@)

scan-flush-top: $(SCAN)/cells.v $(SCAN)/top_stubs.v $(SCAN)/top.plusargs
	$(SIMULATE_SCAN) +define+TOP_LEVEL $(SCAN)/cells.v $(SCAN)/top_stubs.v $(TILE_FINAL)/eq_tile.v \
	  $(REL_FINAL)/eq_top.v tests/scan_flush_tb.sv $$(cat $(SCAN)/top.plusargs) > $(SCAN)/top.log 2>&1; \
	  tail -3 $(SCAN)/top.log; grep -q "SCAN FLUSH PASS" $(SCAN)/top.log

# =============================================================================
# Checks across both levels, from the whole sign-off runs
# =============================================================================

TILE_SIGNOFF := $(SIGNOFF_OUT)/eq_tile
FLAT         := $(BUILD)/flat

# Flat timing of the top with its eight tiles, every mode at SS and FF
flat-timing:
	@mkdir -p $(FLAT)
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner TILE_SIGNOFF=$(abspath $(TILE_SIGNOFF)) TOP_SIGNOFF=$(abspath $(TOP_SIGNOFF)) \
	    REPORT=$(abspath $(FLAT))/$$mode.$$corner.rpt $(PNR) -log $(FLAT)/$$mode.$$corner.log flow/flat/timing.tcl \
	    > /dev/null 2>&1 || { tail -20 $(FLAT)/$$mode.$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/flat_summary.py $(FLAT)/func.SS.rpt $(FLAT)/func.FF.rpt $(FLAT)/shift.SS.rpt $(FLAT)/shift.FF.rpt

# The flow's routed SPEF of each level against the sign-off's, net by net, then
# the slack of the 1,000 worst endpoints timed under each, setup at SS and hold
# at FF in both modes. The bounds are on the 95th percentile of each net's
# difference in total capacitance, coupling and resistance, in percent.
EXTRACT_CORR := $(BUILD)/extraction_correlation
SPEF_BOUNDS  := 1,1,1
SLACK_COUNT  := 1000
CORR_SLACKS   = LEVEL=$$level MODE=$$mode CORNER=$$corner NETLIST=$(abspath $(SIGNOFF_OUT))/$$(corr_run $$level)/layout/final.v \
                SDC=$(abspath constraints)/$$level/$$mode.sdc TILE_LIB=$(abspath $(TILE_VIEWS))/eq_tile_$$corner.lib \
                $(STA) flow/correlation/slacks.tcl

# Sign-off run and routed flow database of each level, the top's the released one
CORR_SHELL = corr_run() { if [ $$1 = eq_top ]; then echo $(RELEASE_TOP); else echo $$1; fi; }; \
             corr_db() { if [ $$1 = eq_top ]; then echo $(abspath $(REL_LAYOUT))/$(REL_STAGE); else echo $(abspath $(BUILD))/$$1/layout/10_finish; fi; };

extraction-correlation:
	@mkdir -p $(EXTRACT_CORR)
	$(CORR_SHELL) for level in eq_tile eq_top; do for mode in func shift; do for corner in SS FF; do \
	  for run in signoff:$(abspath $(SIGNOFF_OUT))/$$(corr_run $$level)/parasitics/$$corner.spef flow:$$(corr_db $$level).spef; do \
	    name=$(EXTRACT_CORR)/$$level.$$mode.$$corner.$${run%%:*}; rm -f $$name.rpt; \
	    SPEF=$${run#*:} REPORT=$$name.rpt $(CORR_SLACKS) > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
	  done; \
	done; done; done
	$(CORR_SHELL) status=0; for level in eq_tile eq_top; do \
	  $(PYTHON) scripts/compare_spef.py $(SIGNOFF_OUT)/$$(corr_run $$level)/parasitics/SS.spef $$(corr_db $$level).spef \
	    --bounds $(SPEF_BOUNDS) || status=1; \
	  for mode in func shift; do for corner in SS FF; do \
	    name=$(EXTRACT_CORR)/$$level.$$mode.$$corner; \
	    $(PYTHON) scripts/compare_slacks.py $$name.signoff.rpt $$name.flow.rpt --count $(SLACK_COUNT) || status=1; \
	  done; done; \
	done; exit $$status

# The same comparisons with the SPEF that release 1.0.1's flow wrote, from the
# layout tool's extractor on each level's finished layout. Each must fail on its
# bounds, and the target then fails. Shift setup at SS is only printed, because
# its slacks of over 1.7 ns give a 1% bound wider than that extractor's error.
extraction-correlation-bad: extraction-correlation
	$(CORR_SHELL) for level in eq_tile eq_top; do \
	  LEVEL=$$level ODB=$$(corr_db $$level).odb SPEF=$(abspath $(EXTRACT_CORR))/$$level.legacy.spef \
	    TILE_VIEWS=$(abspath $(TILE_VIEWS)) $(PNR) -log $(EXTRACT_CORR)/$$level.legacy_extract.log \
	    flow/correlation/legacy_extract.tcl > /dev/null 2>&1 || { tail -20 $(EXTRACT_CORR)/$$level.legacy_extract.log; exit 1; }; \
	  for mode in func shift; do for corner in SS FF; do \
	    name=$(EXTRACT_CORR)/$$level.$$mode.$$corner.legacy; rm -f $$name.rpt; \
	    SPEF=$(abspath $(EXTRACT_CORR))/$$level.legacy.spef REPORT=$$name.rpt $(CORR_SLACKS) > $$name.log 2>&1 \
	      || { tail -20 $$name.log; exit 1; }; \
	  done; done; \
	done
	$(CORR_SHELL) for level in eq_tile eq_top; do \
	  log=$(EXTRACT_CORR)/$$level.legacy.spef.cmp; \
	  $(PYTHON) scripts/compare_spef.py $(SIGNOFF_OUT)/$$(corr_run $$level)/parasitics/SS.spef $(EXTRACT_CORR)/$$level.legacy.spef \
	    --bounds $(SPEF_BOUNDS) > $$log; code=$$?; cat $$log; \
	  if [ $$code -eq 1 ] && grep -q '^SPEF FAIL' $$log; then echo "$$level legacy SPEF: failed its bounds"; \
	  else echo "$$level legacy SPEF: did not fail on its bounds (exit $$code)"; exit 0; fi; \
	  for case in func.SS func.FF shift.FF shift.SS; do \
	    name=$(EXTRACT_CORR)/$$level.$$case; \
	    $(PYTHON) scripts/compare_slacks.py $$name.signoff.rpt $$name.legacy.rpt --count $(SLACK_COUNT) > $$name.legacy.cmp; \
	    code=$$?; cat $$name.legacy.cmp; \
	    if [ $$code -eq 1 ] && tail -1 $$name.legacy.cmp | grep -qx 'SLACK FAIL'; then echo "$$level $$case legacy slacks: failed its bound"; \
	    elif [ $$case = shift.SS ] && [ $$code -eq 0 ]; then echo "$$level $$case legacy slacks: within its bound, not judged"; \
	    else echo "$$level $$case legacy slacks: did not fail on its bound (exit $$code)"; exit 0; fi; \
	  done; \
	done; \
	exit 1

# Slack at placement, after the clock tree and routed, on the same endpoints of
# each level: setup at SS and hold at FF, estimates as the flow makes them and
# the sign-off's parasitics once routed
STAGE_CORR := $(BUILD)/stage_correlation

stage-correlation:
	@mkdir -p $(STAGE_CORR)
	for level in eq_tile eq_top; do for corner in SS FF; do for stage in 6_legalize 7_cts 10_finish; do \
	  name=$(STAGE_CORR)/$$level.$$stage.$$corner; rm -f $$name.rpt; \
	  LEVEL=$$level STAGE=$$stage CORNER=$$corner STAGE_DIR=$(abspath $(BUILD))/$$level/layout \
	    SPEF=$(abspath $(SIGNOFF_OUT))/$$level/parasitics/$$corner.spef TILE_LIB=$(abspath $(TILE_VIEWS))/eq_tile_$$corner.lib \
	    REPORT=$(abspath $$name.rpt) $(PNR) -log $$name.log flow/correlation/stage_slacks.tcl > /dev/null 2>&1 \
	    || { tail -20 $$name.log; exit 1; }; \
	done; done; done
	status=0; for level in eq_tile eq_top; do for corner in SS FF; do \
	  $(PYTHON) scripts/stage_correlation.py $(foreach stage,6_legalize 7_cts 10_finish,$(STAGE_CORR)/$$level.$(stage).$$corner.rpt) || status=1; \
	done; done; exit $$status

# The tile's routed report with an unparsed line; it must fail
stage-correlation-bad:
	awk 'NR == 7 { print $$1 "  slack " $$2; next } { print }' $(STAGE_CORR)/eq_tile.10_finish.SS.rpt > $(STAGE_CORR)/unparsed.rpt
	$(PYTHON) scripts/stage_correlation.py $(STAGE_CORR)/eq_tile.6_legalize.SS.rpt $(STAGE_CORR)/eq_tile.7_cts.SS.rpt $(STAGE_CORR)/unparsed.rpt

# Signal and clock wire values that make the estimates of each routed level
# sum to its sign-off parasitics, from three estimates: at the flow's values,
# with the signal value doubled and with the clock layers' values doubled
WIRE_RC := $(BUILD)/wire_rc

wire-rc:
	@mkdir -p $(WIRE_RC)
	for level in eq_tile eq_top; do for run in base:1:1 signal2:2:1 clock2:1:2; do \
	  name=$$(echo $$run | cut -d: -f1); signal=$$(echo $$run | cut -d: -f2); clock=$$(echo $$run | cut -d: -f3); \
	  LEVEL=$$level STAGE=10_finish CORNER=SS STAGE_DIR=$(abspath $(BUILD))/$$level/layout TILE_LIB=$(abspath $(TILE_VIEWS))/eq_tile_SS.lib \
	    SIGNAL_SCALE="$$signal $$signal" CLOCK_LAYER_SCALE="$$clock $$clock" ESTIMATE_SPEF=$(abspath $(WIRE_RC))/$$level.$$name.spef \
	    CLOCK_NETS=$(abspath $(WIRE_RC))/$$level.clock_nets REPORT=/dev/null \
	    $(PNR) -log $(WIRE_RC)/$$level.$$name.log flow/correlation/stage_slacks.tcl > /dev/null 2>&1 \
	    || { tail -20 $(WIRE_RC)/$$level.$$name.log; exit 1; }; \
	done; done
	for level in eq_tile:M4-M6 eq_top:M4-M7; do name=$${level%%:*}; \
	  $(PYTHON) scripts/wire_rc.py --label $$name --signal @$(WIRE_RC)/$$name.base.signal --clock-layers $${level#*:} \
	    --signoff $(SIGNOFF_OUT)/$$name/parasitics/SS.spef --setrc $(PLATFORM_DIR)/setRC.tcl --clock-nets $(WIRE_RC)/$$name.clock_nets \
	    --base $(WIRE_RC)/$$name.base.spef --signal-doubled $(WIRE_RC)/$$name.signal2.spef --clock-doubled $(WIRE_RC)/$$name.clock2.spef || exit 1; \
	done

# Ten worst hold paths at FF in service, of the whole top and across the
# tiles' edges, in flat timing
hold-paths:
	@mkdir -p $(FLAT)
	MODE=func CORNER=FF TILE_SIGNOFF=$(abspath $(TILE_SIGNOFF)) TOP_SIGNOFF=$(abspath $(TOP_SIGNOFF)) \
	  REPORT=$(abspath $(FLAT))/hold_paths.summary.rpt HOLD_PATHS=$(abspath $(FLAT))/hold_paths.rpt \
	  $(STA) flow/flat/timing.tcl > $(FLAT)/hold_paths.log 2>&1 || { tail -20 $(FLAT)/hold_paths.log; exit 1; }
	grep -c "slack (MET)" $(FLAT)/hold_paths.rpt

# Five worst setup paths at SS and hold paths at FF in service through the
# cells that the ECO added, in flat timing of the ECO'd top
# Hold at FF of the paths of start cells alone, and of the start path whose
# capture leaf release 1.2 delayed, on the frozen and the ECO'd top
start-hold:
	@mkdir -p $(FLAT)
	for top in eq_top eq_top_eco; do \
	  MODE=func CORNER=FF TILE_SIGNOFF=$(abspath $(TILE_SIGNOFF)) TOP_SIGNOFF=$(abspath $(SIGNOFF_OUT))/$$top \
	    REPORT=$(abspath $(FLAT))/start_hold.$$top.summary.rpt START_CELLS=$(abspath $(ECO_LAYOUT))/start_cells.txt \
	    START_HOLD=$(abspath $(FLAT))/start_hold.$$top.rpt $(STA) flow/flat/timing.tcl > $(FLAT)/start_hold.$$top.log 2>&1 \
	    || { tail -20 $(FLAT)/start_hold.$$top.log; exit 1; }; \
	  sed "s/^/$$top /" $(FLAT)/start_hold.$$top.rpt; \
	done

eco-paths:
	@mkdir -p $(FLAT)
	for corner in SS FF; do \
	  MODE=func CORNER=$$corner TILE_SIGNOFF=$(abspath $(TILE_SIGNOFF)) TOP_SIGNOFF=$(abspath $(SIGNOFF_OUT))/eq_top_eco \
	    REPORT=$(abspath $(FLAT))/eco_paths.$$corner.summary.rpt NEW_CELLS=$(abspath $(ECO_LAYOUT))/new_cells.txt \
	    NEW_PATHS=$(abspath $(FLAT))/eco_paths.$$corner.rpt $(STA) flow/flat/timing.tcl > $(FLAT)/eco_paths.$$corner.log 2>&1 \
	    || { tail -20 $(FLAT)/eco_paths.$$corner.log; exit 1; }; \
	  grep -c "^Startpoint" $(FLAT)/eco_paths.$$corner.rpt; \
	done

# Main sign-off figures of an earlier build (OLD_BUILD, such as a release
# build of release 1.0.1) against this one
release-figures:
	$(PYTHON) scripts/release_figures.py $(OLD_BUILD) $(BUILD) $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Static drop of both levels added, at 1.25 times the virus power (at most 3%)
ir-total:
	$(PYTHON) scripts/ir_total.py $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Failing cases: a flat report with a hold miss, and a top report with a drop
# that takes the sum over 3%
flat-timing-bad:
	sed 's/^hold_wns_ps .*/hold_wns_ps -5.0/' $(FLAT)/func.FF.rpt > $(FLAT)/bad_hold.rpt
	$(PYTHON) scripts/flat_summary.py $(FLAT)/func.SS.rpt $(FLAT)/bad_hold.rpt

ir-total-bad:
	sed 's/"text": "[0-9.]* % (at most/"text": "2.5 % (at most/' $(TOP_SIGNOFF)/report.json > $(BUILD)/bad_ir_report.json
	$(PYTHON) scripts/ir_total.py $(TILE_SIGNOFF)/report.json $(BUILD)/bad_ir_report.json

# Static drop maps of both levels and the ten worst places of each rail. The
# pictures go to the build, so that a run leaves the checkout as it was;
# IR_PICTURES=runs renews those of the run records.
IR_MAPS     := $(BUILD)/ir_maps
IR_PICTURES ?= $(IR_MAPS)

ir-maps:
	@mkdir -p $(IR_MAPS)
	@mkdir -p $(IR_PICTURES)
	$(PYTHON) scripts/ir_maps.py eq_tile --run $(TILE_SIGNOFF) --pictures $(IR_PICTURES)/eq_tile_ir --table $(IR_MAPS)/eq_tile.txt
	$(PYTHON) scripts/ir_maps.py eq_top --run $(TOP_SIGNOFF) --pictures $(IR_PICTURES)/eq_top_ir --table $(IR_MAPS)/eq_top.txt

# Failing case: a tile run whose VDD voltage file holds its header alone
ir-maps-bad:
	@mkdir -p $(IR_MAPS)/bad/ir $(IR_MAPS)/bad/layout
	cp $(TILE_SIGNOFF)/report.json $(IR_MAPS)/bad/
	cp $(TILE_SIGNOFF)/layout/final.def $(IR_MAPS)/bad/layout/
	head -1 $(TILE_SIGNOFF)/ir/VDD.voltage.csv > $(IR_MAPS)/bad/ir/VDD.voltage.csv
	cp $(TILE_SIGNOFF)/ir/VSS.voltage.csv $(IR_MAPS)/bad/ir/
	$(PYTHON) scripts/ir_maps.py eq_tile --run $(IR_MAPS)/bad

# Sign-off DRC markers of both levels by rule, window and place, a record of
# what the merged GDS will show in chip integration's own DRC
DRC_MARKERS := $(BUILD)/drc_markers
TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

drc-markers:
	@mkdir -p $(DRC_MARKERS)
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(TILE_SIGNOFF)/drc --def $(TILE_SIGNOFF)/layout/final.def \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) > $(DRC_MARKERS)/eq_tile.txt || { tail -1 $(DRC_MARKERS)/eq_tile.txt; exit 1; }
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(TOP_SIGNOFF)/drc --def $(TOP_SIGNOFF)/layout/final.def \
	  --tile-def $(TILE_SIGNOFF)/layout/final.def --tech-lef $(TECH_LEF) $(CELL_LEFS) --lef $(TILE_VIEWS)/eq_tile.lef \
	  > $(DRC_MARKERS)/eq_top.txt || { tail -1 $(DRC_MARKERS)/eq_top.txt; exit 1; }
	tail -qn 1 $(DRC_MARKERS)/eq_tile.txt $(DRC_MARKERS)/eq_top.txt

# The tile's drc folder with its violations file cut to nine tenths of its lines
drc-markers-bad:
	rm -rf $(DRC_MARKERS)/bad && mkdir -p $(DRC_MARKERS)/bad/drc
	ln -s $(abspath $(TILE_SIGNOFF))/report.json $(DRC_MARKERS)/bad/report.json
	ln -s $(abspath $(TILE_SIGNOFF))/drc/deck.drc $(abspath $(TILE_SIGNOFF))/drc/window* $(DRC_MARKERS)/bad/drc/
	head -n $$(( $$(wc -l < $(TILE_SIGNOFF)/drc/violations.txt) * 9 / 10 )) $(TILE_SIGNOFF)/drc/violations.txt \
	  > $(DRC_MARKERS)/bad/drc/violations.txt
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(DRC_MARKERS)/bad/drc --def $(TILE_SIGNOFF)/layout/final.def \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS)

# The tile's drc folder with a report that notes 44 windows, which no grid of
# 10 um cells gives
drc-markers-grid-bad:
	rm -rf $(DRC_MARKERS)/grid_bad && mkdir -p $(DRC_MARKERS)/grid_bad/drc
	sed "s/of the die's 45 windows/of the die's 44 windows/" $(TILE_SIGNOFF)/report.json > $(DRC_MARKERS)/grid_bad/report.json
	! cmp -s $(TILE_SIGNOFF)/report.json $(DRC_MARKERS)/grid_bad/report.json
	ln -s $(abspath $(TILE_SIGNOFF))/drc/* $(DRC_MARKERS)/grid_bad/drc/
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(DRC_MARKERS)/grid_bad/drc --def $(TILE_SIGNOFF)/layout/final.def \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS)

# The tile's drc folder with window0's markers taken out of its report, and
# those that no other window found taken out of violations.txt and the count
drc-markers-empty:
	rm -rf $(DRC_MARKERS)/empty && mkdir -p $(DRC_MARKERS)/empty/drc
	ln -s $(abspath $(TILE_SIGNOFF))/drc/deck.drc $(abspath $(TILE_SIGNOFF))/drc/window* $(DRC_MARKERS)/empty/drc/
	rm $(DRC_MARKERS)/empty/drc/window0.lyrdb
	sed '/^ *<item>$$/,/^ *<\/item>$$/d' $(TILE_SIGNOFF)/drc/window0.lyrdb > $(DRC_MARKERS)/empty/drc/window0.lyrdb
	! grep -q '<item>' $(DRC_MARKERS)/empty/drc/window0.lyrdb
	$(GDS_PYTHON) -c "import json, os, sys; sys.path.insert(0, 'scripts'); import drc_markers as drc; \
	  source, out = sys.argv[1:]; report = drc.read_report(source); \
	  others = set().union(*(found for number, (found, _, _) in drc.read_windows(source, report).items() if number)); \
	  path = os.path.join(source, 'violations.txt'); lines = open(path).readlines(); \
	  kept = [line for line, marker in zip(lines, drc.read_markers(path)) if marker in others]; \
	  open(os.path.join(out, 'drc', 'violations.txt'), 'w').writelines(kept); \
	  whole = json.load(open(os.path.join(source, '..', 'report.json'))); \
	  whole['checks']['drc']['figures']['drc_stock_markers']['value'] -= len(lines) - len(kept); \
	  json.dump(whole, open(os.path.join(out, 'report.json'), 'w'), indent=1)" $(TILE_SIGNOFF)/drc $(DRC_MARKERS)/empty
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(DRC_MARKERS)/empty/drc --def $(TILE_SIGNOFF)/layout/final.def \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS) > $(DRC_MARKERS)/empty.txt || { tail -1 $(DRC_MARKERS)/empty.txt; exit 1; }
	grep '^windows without markers.*: window0$$' $(DRC_MARKERS)/empty.txt
	tail -n 1 $(DRC_MARKERS)/empty.txt

# The tile's drc folder with window0's report missing, cut in half, or not XML
DRC_WINDOW_CASES := missing cut text

$(foreach case,$(DRC_WINDOW_CASES),drc-markers-$(case)-bad): drc-markers-%-bad:
	rm -rf $(DRC_MARKERS)/window_$* && mkdir -p $(DRC_MARKERS)/window_$*/drc
	ln -s $(abspath $(TILE_SIGNOFF))/report.json $(DRC_MARKERS)/window_$*/report.json
	ln -s $(abspath $(TILE_SIGNOFF))/drc/deck.drc $(abspath $(TILE_SIGNOFF))/drc/violations.txt \
	  $(abspath $(TILE_SIGNOFF))/drc/window* $(DRC_MARKERS)/window_$*/drc/
	rm $(DRC_MARKERS)/window_$*/drc/window0.lyrdb
	case $* in \
	  cut) head -c $$(( $$(wc -c < $(TILE_SIGNOFF)/drc/window0.lyrdb) / 2 )) $(TILE_SIGNOFF)/drc/window0.lyrdb \
	         > $(DRC_MARKERS)/window_$*/drc/window0.lyrdb ;; \
	  text) cp $(TILE_SIGNOFF)/drc/window0.log $(DRC_MARKERS)/window_$*/drc/window0.lyrdb ;; \
	esac
	$(GDS_PYTHON) scripts/drc_markers.py --drc $(DRC_MARKERS)/window_$*/drc --def $(TILE_SIGNOFF)/layout/final.def \
	  --tech-lef $(TECH_LEF) $(CELL_LEFS)

# Placed cells of eight tiles and the top against the planned 114,000
cell-total:
	$(PYTHON) scripts/cell_total.py $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# The same with the tile's count halved, which takes the total out of range
cell-total-bad:
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  figure = report['checks']['placement']['figures']['placed_cells']; figure['value'] //= 2; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(TILE_SIGNOFF)/report.json $(BUILD)/bad_cells_report.json
	$(PYTHON) scripts/cell_total.py $(BUILD)/bad_cells_report.json $(TOP_SIGNOFF)/report.json

# Density and drop maps of the tile for the run records; slice edges are those
# of the floorplan report
TILE_SLICES := $(shell sed -n 's/^slice [0-9]*: x \([0-9.]*\) to \([0-9.]*\) um.*/\1 \2/p' $(TILE_LAYOUT)/reports/1_floorplan.rpt 2>/dev/null | tr ' ' '\n' | sort -nu | paste -sd,)

# Written to the build; TILE_MAPS_OUT=runs/eq_tile_map renews the record's maps
TILE_MAPS_OUT ?= $(BUILD)/tile_maps/eq_tile_map

tile-maps:
	@mkdir -p $(dir $(TILE_MAPS_OUT))
	test -n "$(TILE_SLICES)"
	$(PYTHON) scripts/tile_maps.py --def $(TILE_SIGNOFF)/layout/final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --voltage $(TILE_SIGNOFF)/ir/VDD.voltage.csv --slices $(TILE_SLICES) --out $(TILE_MAPS_OUT)

# SLVT share of the final levels
vt-mix-final:
	cd scripts && $(PYTHON) vt_mix.py $(abspath $(TILE_FINAL)/eq_tile.def $(REL_FINAL)/eq_top.def)

# Whole sign-off of both levels and the project's own checks; SIGNOFF_FLAGS
# passes --release to the sign-off command
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh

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

# File list of the released top's bench, RTL first
BENCH_LIST := $(REL_BENCH)

$(BUILD)/eco/bench.f: $(ECO_SRC)/applied designs/eq_top_eco.json
	printf '%s\n' $$($(PYTHON) scripts/design_files.py designs/eq_top_eco.json bench) > $@

# Four-state run of the released top: no output unknown from the end of reset on
reset-check: $(REL_BENCH)
	@mkdir -p $(BUILD)/reset_check
	$(SIMULATE_BENCH) +test=reset_check +period_ns=0.9645 > $(BUILD)/reset_check/run.log 2>&1 \
	  || { tail -20 $(BUILD)/reset_check/run.log; exit 1; }
	tail -2 $(BUILD)/reset_check/run.log
	test "$$(tail -1 $(BUILD)/reset_check/run.log)" = "BENCH PASS"

# The same on the frozen top's RTL, the ECO's start
reset-check-frozen:
	@mkdir -p $(BUILD)/reset_check/frozen
	$(SIMULATE_BENCH_FILES) -f tb/eq_tb.f +test=reset_check +period_ns=0.9645 > $(BUILD)/reset_check/frozen/run.log 2>&1 \
	  || { tail -20 $(BUILD)/reset_check/frozen/run.log; exit 1; }
	tail -2 $(BUILD)/reset_check/frozen/run.log
	test "$$(tail -1 $(BUILD)/reset_check/frozen/run.log)" = "BENCH PASS"

# The same on a copy of the RTL whose sample history has no reset; it must fail
reset-check-bad:
	@mkdir -p $(BUILD)/reset_check/rtl
	cp rtl/*.sv $(BUILD)/reset_check/rtl/
	sed -i "s/history <= '0;/history <= history;/" $(BUILD)/reset_check/rtl/eq_sample_in.sv
	! cmp -s rtl/eq_sample_in.sv $(BUILD)/reset_check/rtl/eq_sample_in.sv
	sed 's#^rtl/#$(BUILD)/reset_check/rtl/#' tb/eq_tb.f > $(BUILD)/reset_check/bad.f
	$(SIMULATE_BENCH_FILES) -f $(BUILD)/reset_check/bad.f +test=reset_check +period_ns=0.9645 > $(BUILD)/reset_check/bad.log 2>&1; \
	  tail -2 $(BUILD)/reset_check/bad.log; test "$$(tail -1 $(BUILD)/reset_check/bad.log)" = "BENCH PASS"

# Tile testbench on the tile's own ports, every run of its sign-off table
TILE_BENCH      := $(BUILD)/tile_bench
TILE_BENCH_RUNS := reset_power_up "reset_power_up +seed=2 +reset_cycles=1" reset_mid_traffic "reset_mid_traffic +seed=2"

tile-bench:
	@mkdir -p $(TILE_BENCH)
	for run in $(TILE_BENCH_RUNS); do \
	  log=$(TILE_BENCH)/$$(echo $$run | tr ' =+' '_-_').log; \
	  $(SIMULATE_TILE_BENCH) $(TILE_RTL) tb/eq_tile_tb.sv +test=$$run +period_ns=0.9645 > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  tail -1 $$log; test "$$(tail -1 $$log)" = "BENCH PASS" || exit 1; \
	done

# The same on a copy of the tile whose valid bits have no reset; it must fail
tile-bench-bad:
	@mkdir -p $(TILE_BENCH)/rtl
	sed "s/if (!reset_n) begin/if (1'b0) begin/" rtl/eq_tile.sv > $(TILE_BENCH)/rtl/eq_tile.sv
	! cmp -s rtl/eq_tile.sv $(TILE_BENCH)/rtl/eq_tile.sv
	$(SIMULATE_TILE_BENCH) $(patsubst rtl/eq_tile.sv,$(TILE_BENCH)/rtl/eq_tile.sv,$(TILE_RTL)) tb/eq_tile_tb.sv \
	  +test=reset_mid_traffic +period_ns=0.9645 > $(TILE_BENCH)/bad.log 2>&1; \
	  tail -2 $(TILE_BENCH)/bad.log; test "$$(tail -1 $(TILE_BENCH)/bad.log)" = "BENCH PASS"

# Toggle rate of the datapath flops in the workload run (at least 40%)
ACTIVITY := $(BUILD)/activity

$(BUILD)/stamps/activity: FORCE
	@$(STAMP) $@ $(TOP_RTL) tb/eq_tb.sv model/eq_model.sv tb/cells/icg_model.sv tb/eq_tb.f $(ECO_PATCHES)

$(ACTIVITY)/workload.vcd: $(BUILD)/stamps/activity $(REL_BENCH)
	@mkdir -p $(@D)
	$(SIMULATE_DUMP) $@ +test=workload +period_ns=0.9645 > $(ACTIVITY)/workload.log 2>&1 \
	  || { tail -20 $(ACTIVITY)/workload.log; exit 1; }

toggle-rate: $(ACTIVITY)/workload.vcd
	$(PYTHON) scripts/toggle_rate.py $< --log $(ACTIVITY)/workload.log

# The same dump judged over the reset, where nothing moves; it must fail
toggle-rate-bad: $(ACTIVITY)/workload.vcd
	sed -e 's/^FIGURE window_start_ns .*/FIGURE window_start_ns 0/' \
	    -e 's/^FIGURE window_end_ns .*/FIGURE window_end_ns 30/' $(ACTIVITY)/workload.log > $(ACTIVITY)/reset_window.log
	$(PYTHON) scripts/toggle_rate.py $< --log $(ACTIVITY)/reset_window.log

# The same flops in the workload run of the final netlists, both levels at
# gate level, over the same window; and their rate in the activity that the
# sign-off's power and drop analysis of both levels read, over the window that
# it was counted in (gate-toggle-activity alone judges the latter)
GATE_ACTIVITY := $(BUILD)/gate_activity
GATE_NETLISTS := $(TILE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v

# signoff_activity(tile's sign-off run): the check of the activity, with the top's run
signoff_activity = cd scripts && $(PYTHON) gate_toggle.py activity --top $(abspath $(TOP_SIGNOFF))/layout/final.v \
  --tile $(abspath $(TILE_SIGNOFF))/layout/final.v --top-run $(abspath $(TOP_SIGNOFF)) --tile-run $(abspath $(1))

gate-toggle-rate: $(SCAN)/cells.v $(REL_BENCH)
	@mkdir -p $(GATE_ACTIVITY)
	rm -f $(GATE_ACTIVITY)/counts.txt
	cd scripts && $(PYTHON) gate_toggle.py probe --top $(abspath $(TOP_SIGNOFF))/layout/final.v \
	  --tile $(abspath $(TILE_SIGNOFF))/layout/final.v --out $(abspath $(GATE_ACTIVITY))/probe.sv --counts $(GATE_ACTIVITY)/counts.txt
	$(PYTHON) scripts/cell_stubs.py $(SCAN)/cells.v $(GATE_NETLISTS) > $(GATE_ACTIVITY)/stubs.v
	$(SIMULATE_GATE_BENCH) $(SCAN)/cells.v $(GATE_ACTIVITY)/stubs.v $(GATE_NETLISTS) \
	  $(addprefix $(REL_SOURCE)/,rtl/eq_pkg.sv model/eq_model.sv tb/eq_tb.sv) \
	  $(GATE_ACTIVITY)/probe.sv +test=workload +period_ns=0.9645 > $(GATE_ACTIVITY)/workload.log 2>&1 \
	  || { tail -20 $(GATE_ACTIVITY)/workload.log; exit 1; }
	test "$$(tail -1 $(GATE_ACTIVITY)/workload.log)" = "BENCH PASS"
	cd scripts && $(PYTHON) gate_toggle.py rate --probe $(abspath $(GATE_ACTIVITY))/probe.sv \
	  --counts $(abspath $(GATE_ACTIVITY))/counts.txt --log $(abspath $(GATE_ACTIVITY))/workload.log
	$(call signoff_activity,$(TILE_SIGNOFF))

gate-toggle-activity:
	$(call signoff_activity,$(TILE_SIGNOFF))

# The same counts judged over the reset, where nothing moves; it must fail
gate-toggle-rate-bad:
	sed -e 's/^FIGURE window_start_ns .*/FIGURE window_start_ns 0/' \
	    -e 's/^FIGURE window_end_ns .*/FIGURE window_end_ns 30/' $(GATE_ACTIVITY)/workload.log > $(GATE_ACTIVITY)/reset_window.log
	cd scripts && $(PYTHON) gate_toggle.py rate --probe $(abspath $(GATE_ACTIVITY))/probe.sv \
	  --counts $(abspath $(GATE_ACTIVITY))/counts.txt --log $(abspath $(GATE_ACTIVITY))/reset_window.log

# The tile's power run again on a copy of its configuration without the window,
# whose activity averages the whole workload run with its reset and tap
# presets, judged with the top's run; it must fail under 40%
WHOLE_RUN := $(GATE_ACTIVITY)/whole_run

gate-toggle-activity-bad:
	@mkdir -p $(WHOLE_RUN)
	sed '/^from_ns *=/d; /^to_ns *=/d' signoff/eq_tile.toml > $(WHOLE_RUN)/eq_tile.toml
	! cmp -s signoff/eq_tile.toml $(WHOLE_RUN)/eq_tile.toml
	signoff run $(WHOLE_RUN)/eq_tile.toml --only power --out $(WHOLE_RUN)/eq_tile -j 8 > $(WHOLE_RUN)/signoff.log 2>&1 \
	  || { tail -20 $(WHOLE_RUN)/signoff.log; exit 1; }
	$(call signoff_activity,$(WHOLE_RUN)/eq_tile)

# Placed tile netlist against the RTL, and a copy with one gate changed
tile-equiv: tile-checks
	$(PROVE) eq_tile $(TILE_LAYOUT)/6_legalize.v $(BUILD)/equiv/eq_tile_place $(BUILD)/eq_tile/synth/stages core_clk

tile-equiv-bad: tile-checks
	sed '0,/NAND2xp5_ASAP7_75t_L /s//NOR2xp33_ASAP7_75t_L /' $(TILE_LAYOUT)/6_legalize.v > $(TILE_LAYOUT)/bad_gate.v
	! cmp -s $(TILE_LAYOUT)/6_legalize.v $(TILE_LAYOUT)/bad_gate.v
	$(PROVE) eq_tile $(TILE_LAYOUT)/bad_gate.v $(BUILD)/equiv/eq_tile_bad $(BUILD)/eq_tile/synth/stages core_clk

ci:
	scripts/ci.sh

# The failing-case step of CI and of make signoff counts only a failure on
# the planted fault; the bad case is a copy of CI's without that test of the
# log, whose failure without the message then counts as passed
step-fails-test:
	scripts/step_fails_test.sh scripts/ci.sh scripts/signoff.sh

step-fails-test-bad:
	@mkdir -p $(BUILD)/step_fails
	sed '/elif ! grep -qE/,/tail -15/d' scripts/ci.sh > $(BUILD)/step_fails/ci_without_message.sh
	scripts/step_fails_test.sh $(BUILD)/step_fails/ci_without_message.sh

clean:
	rm -rf $(BUILD)/eq_tile $(BUILD)/eq_top $(BUILD)/stamps $(SIGNOFF_OUT)
