SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include flow/lane.cfg

# lane sources and build folder
LANE_BUILD ?= build/lane
LANE_RTL ?= rtl/wfe_pkg.sv $(filter-out rtl/wfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_SDC ?= constraints/wfe_lane.sdc
export LANE_BUILD LANE_SDC FLOW_THREADS
export LANE_NETLIST = $(LANE_BUILD)/synth.v
export FLOW_DIR = flow

# A stage runs again only when the content of its inputs or its settings change: its stamp
# holds their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call run,STAGE,COMMAND) logs the stage and its run time into the build folder
define run
	@echo "$(1): running"
	@start=$$(date +%s); $(2) > $(LANE_BUILD)/$(1).log 2>&1 || { tail -40 $(LANE_BUILD)/$(1).log; echo "$(1): failed, see $(LANE_BUILD)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LANE_BUILD)/$(1).time
endef

LANE_KIT = LANE_SLOW_LIBS LANE_FAST_LIBS LANE_TYPICAL_LIBS LANE_MACRO_LIBS LANE_TECH_LEF LANE_CELL_LEFS LANE_MACRO_LEFS LANE_DONT_USE
LANE_FLOORPLAN = LANE_CORE_SITES LANE_CORE_ROWS LANE_CORE_MARGIN LANE_EDGE_CHANNEL LANE_MACRO_HALO \
  LANE_MACRO_PATTERN LANE_SUM_PATTERN LANE_KEY_PATTERN LANE_BANK_REGEXP LANE_TAP_CELL LANE_TAP_DISTANCE \
  LANE_ROW_MIN_WIDTH LANE_PIN_LAYERS LANE_PIN_MARGIN LANE_ROUTING_LAYERS $(LANE_M5_GRID)
LANE_M5_GRID = LANE_M5_PITCH LANE_M5_OFFSET LANE_M5_WIDTH LANE_M5_SPACING
LANE_COMMON = flow/lane/common.tcl $(LANE_SDC)

.PHONY: help synth-lane floorplan-lane pdn-lane place-lane cts-lane route-lane final-lane signoff-lane-views check-lane equiv-lane views-lane picture-lane macro-clocks-lane early-lane ci-flow clean-lane FORCE

help:
	@echo "lane: synth-lane floorplan-lane place-lane cts-lane route-lane final-lane views-lane signoff-lane-views"
	@echo "      check-lane equiv-lane picture-lane macro-clocks-lane early-lane ci-flow clean-lane"

# synthesis
$(LANE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,LANE_SLOW_LIBS LANE_MACRO_LIBS LANE_LEAK_PRICE)

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(call run,synth,SYNTH_TOP=wfe_lane SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_OUT=$(LANE_BUILD) \
	  SYNTH_LIBS="$(LANE_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(LANE_MACRO_LIBS)" SYNTH_LEAK_PRICE=$(LANE_LEAK_PRICE) $(SYNTH))
	@cat $(LANE_BUILD)/synth_vt.txt

synth-lane: $(LANE_BUILD)/synth.v

# floorplan: outline, macros, pins, taps and the scan flops
$(LANE_BUILD)/floorplan.stamp: $(LANE_BUILD)/synth.v FORCE
	$(call stamp,$(LANE_NETLIST) $(LANE_COMMON) flow/lane/floorplan.tcl flow/scan_swap.tcl,$(LANE_KIT) $(LANE_FLOORPLAN))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.stamp
	$(call run,floorplan,$(PNR) flow/lane/floorplan.tcl)

# power grid
LANE_GRID = $(LANE_M5_GRID) LANE_M6_PITCH LANE_MACRO_STRAP_WIDTH LANE_MACRO_STRAP_SPACING LANE_MACRO_STRAP_PITCH \
  LANE_MACRO_STRAP_COUNT LANE_MACRO_STRAP_CLEARANCE

$(LANE_BUILD)/pdn.stamp: $(LANE_BUILD)/floorplan.odb FORCE
	$(call stamp,$(LANE_BUILD)/floorplan.odb $(LANE_COMMON) flow/lane/pdn.tcl,$(LANE_KIT) $(LANE_GRID))

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.stamp
	$(call run,pdn,$(PNR) flow/lane/pdn.tcl)

floorplan-lane pdn-lane: $(LANE_BUILD)/pdn.odb

# placement, with the scan chains stitched after the first global placement
$(LANE_BUILD)/place.stamp: $(LANE_BUILD)/pdn.odb FORCE
	$(call stamp,$(LANE_BUILD)/pdn.odb $(LANE_COMMON) flow/lane/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(LANE_KIT) \
	  LANE_SCAN_MAX_LENGTH LANE_PLACE_DENSITY LANE_SPARE_MIX LANE_SPARE_PITCH LANE_SPARE_DENSE)

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.stamp
	$(call run,place,$(PNR) flow/lane/place.tcl)
	@cat $(LANE_BUILD)/place_summary.txt

place-lane: $(LANE_BUILD)/place.odb

# clock tree, setup and hold repair at both corners
LANE_CLOCK = LANE_CLOCK_BUFFERS LANE_MACRO_CLOCK_GATE LANE_CLOCK_ROOT LANE_CLOCK_LAYER LANE_MAX_SKEW LANE_MACRO_CLOCK_LEAD LANE_EARLY_GATES LANE_INPUT_CLOCK_LEAD LANE_SETUP_MARGIN LANE_HOLD_MARGIN

$(LANE_BUILD)/cts.stamp: $(LANE_BUILD)/place.odb FORCE
	$(call stamp,$(LANE_BUILD)/place.odb $(LANE_COMMON) flow/lane/cts.tcl flow/spares.tcl,$(LANE_KIT) $(LANE_CLOCK))

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.stamp
	$(call run,cts,$(PNR) flow/lane/cts.tcl)
	@cat $(LANE_BUILD)/cts_summary.txt

cts-lane: $(LANE_BUILD)/cts.odb

# global route with repair, detailed route, and hold repair on the extracted wires
LANE_ROUTE = LANE_ROUTING_LAYERS LANE_CLOCK_ROUTING_LAYERS LANE_ROUTING_ADJUSTMENT LANE_ROUTE_THREADS LANE_CLOCK_LAYER \
  LANE_HOLD_MARGIN LANE_ROUTED_HOLD_MARGIN LANE_PORT_HOLD_ALLOWANCE LANE_PORT_HOLD_REFERENCE

$(LANE_BUILD)/route.stamp: $(LANE_BUILD)/cts.odb FORCE
	$(call stamp,$(LANE_BUILD)/cts.odb $(LANE_COMMON) flow/lane/route.tcl $(LANE_LAYOUT_STEPS),$(LANE_KIT) $(LANE_ROUTE))

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.stamp
	$(call run,route,$(PNR) flow/lane/route.tcl)
	@cat $(LANE_BUILD)/global_route_repaired.txt

route-lane: $(LANE_BUILD)/route.odb

# fill, final database, DEF and netlist, extraction and reports
$(LANE_BUILD)/final.stamp: $(LANE_BUILD)/route.odb FORCE
	$(call stamp,$(LANE_BUILD)/route.odb $(LANE_COMMON) flow/lane/final.tcl,$(LANE_KIT) LANE_FILL_CELLS)

$(LANE_BUILD)/final.def: $(LANE_BUILD)/final.stamp
	$(call run,final,$(PNR) flow/lane/final.tcl)
	@cat $(LANE_BUILD)/final_summary.txt

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef $(LANE_BUILD)/final.sdc: $(LANE_BUILD)/final.def

# GDS, the cells' layouts merged
$(LANE_BUILD)/gds.stamp: $(LANE_BUILD)/final.def FORCE
	$(call stamp,$(LANE_BUILD)/final.def flow/lane/stream.py,LANE_TECH_LEF LANE_CELL_LEFS LANE_MACRO_LEFS \
	  LANE_LAYER_TECH LANE_CELL_GDS LANE_GDS_ALLOW_EMPTY)

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.stamp
	$(call run,gds,klayout -zz -r flow/lane/stream.py -rd def_file=$(LANE_BUILD)/final.def -rd top=wfe_lane \
	  -rd tech=$(LANE_LAYER_TECH) -rd lefs="$(LANE_TECH_LEF) $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS)" \
	  -rd cells="$(LANE_CELL_GDS)" -rd allow_empty=$(LANE_GDS_ALLOW_EMPTY) -rd out_file=$@)

final-lane: $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds

# constraints, macros, placement and supplies of the placed lane
$(LANE_BUILD)/check.stamp: $(LANE_BUILD)/place.odb FORCE
	$(call stamp,$(LANE_BUILD)/place.odb $(LANE_COMMON) flow/lane/check.tcl,$(LANE_KIT))

$(LANE_BUILD)/check.txt: $(LANE_BUILD)/check.stamp
	$(call run,check,$(PNR) flow/lane/check.tcl)

check-lane: $(LANE_BUILD)/check.txt

# equivalence of the placed, scan-stitched netlist with the RTL, scan_en held at 0
$(LANE_BUILD)/equiv.stamp: $(LANE_BUILD)/place.odb FORCE
	$(call stamp,$(LANE_BUILD)/place.odb $(LANE_BUILD)/spares.txt $(LANE_RTL) $(LANE_COMMON) flow/lane/equiv_netlist.tcl \
	  tools/equiv.sh,$(LANE_KIT))

$(LANE_BUILD)/equiv.pass: $(LANE_BUILD)/equiv.stamp
	@rm -f $@
	$(call run,equiv_netlist,EQUIV_NETLIST=$(LANE_BUILD)/equiv_netlist.v $(PNR) flow/lane/equiv_netlist.tcl)
	$(call run,equiv,EQUIV_DIR=$(LANE_BUILD)/equiv EQUIV_TOP=wfe_lane EQUIV_RTL="$(LANE_RTL)" \
	  EQUIV_NETLIST=$(LANE_BUILD)/equiv_netlist.v EQUIV_STAGES=$(LANE_BUILD)/synth_stages \
	  EQUIV_LIBS="$(LANE_SLOW_LIBS) $(LANE_MACRO_LIBS)" EQUIV_REMOVE=scan_out EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_CLOCKS=clk EQUIV_IGNORED=$(LANE_TAP_CELL) EQUIV_WALL=3600 $(EQUIV))
	@tail -2 $(LANE_BUILD)/equiv.log
	@cp $(LANE_BUILD)/equiv/result.txt $@

equiv-lane: $(LANE_BUILD)/equiv.pass

# views for the top: abstract and timing views at SS, TT and FF, one session each
$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/final.def FORCE
	$(call stamp,$(LANE_BUILD)/final.def $(LANE_BUILD)/final.spef $(LANE_COMMON) flow/lane/views.tcl \
	  flow/lane/abstract.tcl,$(LANE_KIT))

$(LANE_BUILD)/wfe_lane_ss.lib: $(LANE_BUILD)/views.stamp
	$(call run,abstract,$(PNR) flow/lane/abstract.tcl)
	$(call run,views_ss,LANE_VIEW_CORNER=slow LANE_VIEW_NAME=ss $(PNR) flow/lane/views.tcl)
	$(call run,views_tt,LANE_VIEW_CORNER=typical LANE_VIEW_NAME=tt $(PNR) flow/lane/views.tcl)
	$(call run,views_ff,LANE_VIEW_CORNER=fast LANE_VIEW_NAME=ff $(PNR) flow/lane/views.tcl)
	@cp $(LANE_BUILD)/wfe_lane_ss.lib $(LANE_BUILD)/wfe_lane_slow.lib

$(LANE_BUILD)/wfe_lane_tt.lib $(LANE_BUILD)/wfe_lane_ff.lib $(LANE_BUILD)/wfe_lane_slow.lib $(LANE_BUILD)/wfe_lane.lef: \
  $(LANE_BUILD)/wfe_lane_ss.lib

views-lane: $(LANE_BUILD)/wfe_lane_ss.lib

# views handed to the top; the kit has one set of extraction rules, so the parasitics are the
# same at every corner
LANE_HANDOFF = build/handoff/lane

signoff-lane-views: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	@rm -rf $(LANE_HANDOFF) && mkdir -p $(LANE_HANDOFF)
	cp $(LANE_BUILD)/final.gds $(LANE_HANDOFF)/wfe_lane.gds
	cp $(LANE_BUILD)/wfe_lane.lef $(LANE_HANDOFF)/wfe_lane.lef
	cp $(LANE_BUILD)/final.v $(LANE_HANDOFF)/wfe_lane.v
	cp $(LANE_BUILD)/final.sdc $(LANE_HANDOFF)/wfe_lane.sdc
	cp $(LANE_BUILD)/spares.txt $(LANE_HANDOFF)/wfe_lane_spares.txt
	for corner in ss tt ff; do \
	  cp $(LANE_BUILD)/wfe_lane_$$corner.lib $(LANE_HANDOFF)/wfe_lane_$$corner.lib; \
	  cp $(LANE_BUILD)/final.spef $(LANE_HANDOFF)/wfe_lane_$$corner.spef; \
	done
	cd $(LANE_HANDOFF) && sha256sum wfe_lane* > SHA256SUMS

# picture of the routed lane for the documents; doc/figures/lane.png is generated here
LANE_PICTURE = doc/figures/lane.png

$(LANE_PICTURE): $(LANE_BUILD)/final.def flow/lane/picture.tcl flow/lane/picture.py
	$(call run,picture,LANE_PICTURE_DB=$(LANE_BUILD)/final.odb LANE_PICTURE_BOXES=$(LANE_BUILD)/picture_boxes.txt \
	  $(PNR) flow/lane/picture.tcl && python3 flow/lane/picture.py $(LANE_BUILD)/picture_boxes.txt $@)

picture-lane: $(LANE_PICTURE)

# the macros' clock pins in the final layout: insertion delay, skew to the registers that drive them, hold
$(LANE_BUILD)/macro_clocks_%.txt: $(LANE_BUILD)/final.def flow/lane/macro_clocks.tcl
	$(call run,macro_clocks_$*,MACRO_CLOCK_CORNER=$* MACRO_CLOCK_REPORT=$@ $(PNR) flow/lane/macro_clocks.tcl)

macro-clocks-lane: $(LANE_BUILD)/macro_clocks_fast.txt $(LANE_BUILD)/macro_clocks_slow.txt

# constraints and taps of the placed lane, by the sign-off command
early-lane: $(LANE_BUILD)/place.odb
	@test -f signoff/wfe_lane.toml || { echo "early-lane: signoff/wfe_lane.toml is missing"; exit 1; }
	signoff run signoff/wfe_lane.toml --early $(LANE_BUILD)/place.def

# what CI runs for the lane
ci-flow: check-lane equiv-lane

clean-lane:
	rm -rf $(LANE_BUILD)

-include flow/top.mk
-include tools/sim.mk
-include tb/bench.mk
-include scripts/check.mk
-include scripts/ci.mk
-include scripts/own.mk
-include scripts/power.mk
-include scripts/eco.mk
include flow/range.mk
include flow/trial.mk
include flow/trial_top.mk
include flow/metal_eco.mk
include flow/top_equiv.mk
include flow/g1100.mk
-include scripts/draws.mk
