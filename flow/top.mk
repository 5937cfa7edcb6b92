# top level: wfe_top with eight hardened lanes
TOP_BUILD ?= build/top
TOP_RTL ?= rtl/wfe_pkg.sv $(filter-out rtl/wfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/wfe_top.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SLOW_LIBS ?= $(LANE_SLOW_LIBS)
TOP_DONT_USE ?= DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# lane views: the lane flow's abstract and its timing views. The paths are fixed rather than found by wildcard,
# because make exports them to the sub-makes of a whole run before the lane is built, and a stand-in chosen
# then (the placed lane's abstract, the slow view for the fast one) stayed for the whole run.
TOP_LANE_DB ?= $(LANE_BUILD)/final.odb
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds
TOP_LANE_LEF ?= $(LANE_BUILD)/wfe_lane.lef
TOP_LANE_LIB ?= $(LANE_BUILD)/wfe_lane_ss.lib

TOP_FAST_LIBS ?= $(subst _SS_,_FF_,$(TOP_SLOW_LIBS))
TOP_LANE_FAST_LIB ?= $(LANE_BUILD)/wfe_lane_ff.lib

# placement and scan
TOP_PLACE_DENSITY ?= 0.6
# spare cells: the lane's mix, in groups about 37 um apart along the strip and the channel
TOP_SPARE_MIX ?= $(LANE_SPARE_MIX)
TOP_SPARE_PITCH ?= 38
TOP_SCAN_CHAINS := $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/wfe_pkg.sv)
TOP_SCAN_MAX_LENGTH ?= 800
TOP_BUMP_TABLE ?= flow/top/bump_sources.toml

# clock tree, repair margins (ps) and routing
TOP_CLOCK_BUFFERS ?= BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TOP_CLOCK_ROOT ?= BUFx16f_ASAP7_75t_L
TOP_CLOCK_SKEW ?= 20
TOP_CLOCK_CLUSTER_SIZE ?= 64
TOP_CLOCK_CLUSTER_DIAMETER ?= 60
# Each lane's clock buffer takes one of these sizes, the one that brings the lane's registers nearest this many
# ps behind the strip's mean arrival at both corners.
TOP_CLOCK_LANE_BUFFERS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TOP_CLOCK_LANE_LATENESS ?= 60
TOP_SETUP_MARGIN ?= 20
TOP_HOLD_MARGIN ?= 5
TOP_ROUTE_THREADS ?= 8
TOP_LAYOUT_STEPS ?= tools/layout.tcl
# On routes, hold is mended only where it misses the margin, without the padding for coupling that repair gives
# every narrow end otherwise (about 7,500 cells at each step): sign-off does not count coupling.
TOP_ROUTE_HOLD_MARGIN ?= 10
TOP_SHIFT_HOLD_MARGIN ?= 15
# Hold cells are taken out of the routed top while each end keeps this much over its margin, with this much
# for the wire that joins a removed cell's nets.
TOP_RECOVER_ALLOWANCE ?= 2
TOP_RECOVER_WIRE ?= 1
# the database that the final stage fills: the recovered one, or the repaired one where the placement is frozen
TOP_FINAL_FROM ?= recovered
# Sign-off reads the wires to the north lanes slower than the flow. At a margin of 40 ps the top with its spare
# cells read +76.8 ps at SS in sign-off against +101.4 ps in release 1.1, on broadcast paths into lane 1.
TOP_ECO_SETUP_MARGIN ?= 100
TOP_FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
TOP_FIGURE ?= doc/figures/top_congestion.png
# goal for the delay cells of hold repair in the final layout, half of release 1.0's count
TOP_HOLD_CELLS_GOAL ?= 2277
TOP_LAYER_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_CELL_GDS ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

export TOP_BUILD TOP_SDC TOP_NETLIST TOP_SLOW_LIBS TOP_DONT_USE TOP_LANE_LEF TOP_LANE_LIB TOP_PLACE_DENSITY TOP_SCAN_CHAINS
export TOP_SPARE_MIX TOP_SPARE_PITCH
export TOP_FAST_LIBS TOP_LANE_FAST_LIB TOP_CLOCK_BUFFERS TOP_CLOCK_ROOT TOP_CLOCK_SKEW TOP_CLOCK_CLUSTER_SIZE TOP_CLOCK_CLUSTER_DIAMETER
export TOP_CLOCK_LANE_BUFFERS TOP_CLOCK_LANE_LATENESS
export TOP_SETUP_MARGIN TOP_HOLD_MARGIN
export TOP_ROUTE_THREADS TOP_LAYOUT_STEPS TOP_ECO_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_SHIFT_HOLD_MARGIN TOP_RECOVER_ALLOWANCE TOP_RECOVER_WIRE TOP_FINAL_FROM TOP_FILL_CELLS TOP_BUMP_TABLE TOP_FIGURE
TOP_SETTINGS = TOP_SLOW_LIBS TOP_DONT_USE TOP_LANE_LIB PLATFORM_DIR
TOP_COMMON = flow/top/views.tcl $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB)
TOP_BACK_SETTINGS = $(TOP_SETTINGS) TOP_FAST_LIBS TOP_LANE_FAST_LIB
TOP_BACK = $(TOP_COMMON) $(TOP_LANE_FAST_LIB) flow/top/reports.tcl $(TOP_LAYOUT_STEPS)

# $(call top_run,STAGE,COMMAND) logs the stage and its run time into the top's build folder
define top_run
	@echo "$(1): running"
	@mkdir -p $(TOP_BUILD)
	@start=$$(date +%s); $(2) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -40 $(TOP_BUILD)/$(1).log; echo "$(1): failed, see $(TOP_BUILD)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/$(1).time
endef

.PHONY: handoff handoff-top picture-top synth-top lane-abstract-top floorplan-top pdn-top place-top bumps-top cts-top repair-top groute-top \
  congestion-top droute-top recover-top eco-top final-top gds-top layout-signoff-top clean-top

# synthesis, the lanes as black boxes
$(TOP_BUILD)/synth.stamp: $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LIB),$(TOP_SETTINGS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call top_run,synth_top,SYNTH_TOP=wfe_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_BUILD) \
	  SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_LANE_LIB)" SYNTH_BLACKBOXES=wfe_lane SYNTH_DONT_USE="$(TOP_DONT_USE)" $(SYNTH))
	@cat $(TOP_BUILD)/synth_vt.txt

synth-top: $(TOP_BUILD)/synth.v

# lane abstract, until the lane flow writes its own
$(TOP_BUILD)/lane_abstract.stamp: $(TOP_LANE_DB) FORCE
	$(call stamp,$(TOP_LANE_DB) flow/top/lane_abstract.tcl,)

$(TOP_BUILD)/wfe_lane.lef: $(TOP_BUILD)/lane_abstract.stamp
	$(call top_run,lane_abstract,LANE_DB=$(TOP_LANE_DB) $(PNR) flow/top/lane_abstract.tcl)

lane-abstract-top: $(TOP_LANE_LEF)

# floorplan: outline from the lane abstract, lanes, channels, taps and pins
$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_COMMON) flow/top/floorplan.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_run,floorplan_top,$(PNR) flow/top/floorplan.tcl)

floorplan-top: $(TOP_BUILD)/floorplan.odb

# power grid, and the bump table that the drop analysis takes as feed points
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/floorplan.odb $(TOP_COMMON) flow/top/pdn.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_run,pdn_top,$(PNR) flow/top/pdn.tcl)

pdn-top: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/bumps.stamp: $(TOP_BUILD)/pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/pdn.odb flow/top/bumps.tcl,)

$(TOP_BUMP_TABLE): $(TOP_BUILD)/bumps.stamp
	$(call top_run,bumps_top,BUMP_TABLE=$(TOP_BUMP_TABLE) $(PNR) flow/top/bumps.tcl)

bumps-top: $(TOP_BUMP_TABLE)

# placement: scan flops, global placement, chains, port buffers, repair and legal placement
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/pdn.odb $(TOP_COMMON) flow/top/place.tcl flow/top/stitch.tcl flow/scan_swap.tcl \
	  flow/spares.tcl,$(TOP_SETTINGS) TOP_PLACE_DENSITY TOP_SCAN_CHAINS TOP_SCAN_MAX_LENGTH TOP_SPARE_MIX TOP_SPARE_PITCH)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(call top_run,place_top,SCAN_MAX_LENGTH=$(TOP_SCAN_MAX_LENGTH) SCAN_REPORT=$(TOP_BUILD)/scan_chains.txt \
	  $(PNR) flow/top/place.tcl)
	@cat $(TOP_BUILD)/place_summary.txt

place-top: $(TOP_BUILD)/placed.odb

# clock tree, with the port budgets taken again from its mean arrival
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/placed.odb FORCE
	$(call stamp,$(TOP_BUILD)/placed.odb $(TOP_BACK) flow/top/cts.tcl flow/spares.tcl,\
	  $(TOP_BACK_SETTINGS) TOP_CLOCK_BUFFERS TOP_CLOCK_ROOT TOP_CLOCK_SKEW TOP_CLOCK_CLUSTER_SIZE TOP_CLOCK_CLUSTER_DIAMETER \
	  TOP_CLOCK_LANE_BUFFERS TOP_CLOCK_LANE_LATENESS)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_run,cts_top,$(PNR) flow/top/cts.tcl)
	@grep -v ' u_lane' $(TOP_BUILD)/cts_clock.txt | head -4

cts-top: $(TOP_BUILD)/cts.odb

# setup repair at the slow corner, hold repair at the fast one, legal placement
$(TOP_BUILD)/repair.stamp: $(TOP_BUILD)/cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/cts.odb $(TOP_BACK) flow/top/repair.tcl,$(TOP_BACK_SETTINGS) TOP_SETUP_MARGIN TOP_HOLD_MARGIN)

$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/repair.stamp
	$(call top_run,repair_top,$(PNR) flow/top/repair.tcl)
	@head -4 $(TOP_BUILD)/repair_summary.txt

repair-top: $(TOP_BUILD)/repaired.odb

# global route with repair on its wires, and the route guides
$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/repaired.odb FORCE
	$(call stamp,$(TOP_BUILD)/repaired.odb $(TOP_BACK) flow/top/groute.tcl,\
	  $(TOP_BACK_SETTINGS) TOP_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_SHIFT_HOLD_MARGIN)

$(TOP_BUILD)/grouted.odb: $(TOP_BUILD)/groute.stamp
	$(call top_run,groute_top,$(PNR) flow/top/groute.tcl)
	@grep -h '^Total  \|GRT-9011' $(TOP_BUILD)/groute_top.log | tail -2
	@head -4 $(TOP_BUILD)/groute_summary.txt

$(TOP_BUILD)/grouted.def $(TOP_BUILD)/route.guide: $(TOP_BUILD)/grouted.odb

groute-top: $(TOP_BUILD)/grouted.odb

# congestion map of the global route, for the documents
$(TOP_BUILD)/congestion.stamp: $(TOP_BUILD)/grouted.odb FORCE
	$(call stamp,$(TOP_BUILD)/grouted.def $(TOP_BUILD)/route.guide $(TOP_LANE_LEF) flow/top/congestion.tcl,PLATFORM_DIR)

$(TOP_FIGURE): $(TOP_BUILD)/congestion.stamp
	@mkdir -p $(@D)
	$(call top_run,congestion_top,openroad -no_init -exit flow/top/congestion.tcl)
	@tail -1 $(TOP_BUILD)/congestion_top.log

congestion-top: $(TOP_FIGURE)

# detailed route
$(TOP_BUILD)/droute.stamp: $(TOP_BUILD)/grouted.odb FORCE
	$(call stamp,$(TOP_BUILD)/grouted.odb $(TOP_COMMON) $(TOP_LANE_FAST_LIB) flow/top/droute.tcl,\
	  $(TOP_BACK_SETTINGS) TOP_ROUTE_THREADS)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/droute.stamp
	$(call top_run,droute_top,$(PNR) flow/top/droute.tcl)
	@grep -h 'DRT-0199' $(TOP_BUILD)/droute_top.log | tail -1

droute-top: $(TOP_BUILD)/routed.odb

# repair on extracted wires, routed again
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/routed.odb FORCE
	$(call stamp,$(TOP_BUILD)/routed.odb $(TOP_BACK) flow/top/eco.tcl flow/top/lane_hold.tcl,\
	  $(TOP_BACK_SETTINGS) TOP_ROUTE_THREADS TOP_ECO_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_run,eco_top,$(PNR) flow/top/eco.tcl)
	@head -4 $(TOP_BUILD)/eco_summary.txt

eco-top: $(TOP_BUILD)/eco.odb

# hold cells that the repaired routes can spare, taken out, their nets routed again and the repair run again
$(TOP_BUILD)/recover.stamp: $(TOP_BUILD)/eco.odb FORCE
	$(call stamp,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef $(TOP_BACK) flow/top/recover.tcl flow/top/lane_hold.tcl \
	  flow/hold_recover.tcl,$(TOP_BACK_SETTINGS) TOP_ROUTE_THREADS TOP_ECO_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN \
	  TOP_SHIFT_HOLD_MARGIN TOP_RECOVER_ALLOWANCE TOP_RECOVER_WIRE)

$(TOP_BUILD)/recovered.odb: $(TOP_BUILD)/recover.stamp
	$(call top_run,recover_top,$(PNR) flow/top/recover.tcl)
	@grep -h '^recover:' $(TOP_BUILD)/recover_top.log

recover-top: $(TOP_BUILD)/recovered.odb

# fill, final database and DEF, then the router's checks, extracted timing and the drop at the bumps
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_BUMP_TABLE) FORCE
	$(call stamp,$(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_BACK) $(TOP_BUMP_TABLE) flow/top/finish.tcl,$(TOP_BACK_SETTINGS) TOP_FILL_CELLS)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.stamp
	$(call top_run,final_top,$(PNR) flow/top/finish.tcl)
	@head -4 $(TOP_BUILD)/final_summary.txt

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.def

final-top: $(TOP_BUILD)/final.def

# GDS: the cells' and the lanes' layouts merged under the final DEF
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def FORCE
	@test -f $(TOP_LANE_GDS) || { echo "gds-top: $(TOP_LANE_GDS) does not exist yet"; exit 1; }
	$(call stamp,$(TOP_BUILD)/final.def $(TOP_LANE_GDS) $(TOP_LANE_LEF) flow/top/stream.py,\
	  TOP_LEFS TOP_LAYER_TECH TOP_CELL_GDS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(call top_run,gds_top,klayout -zz -r flow/top/stream.py -rd def_file=$(TOP_BUILD)/final.def -rd top=wfe_top \
	  -rd tech=$(TOP_LAYER_TECH) -rd lefs="$(abspath $(TOP_LEFS) $(TOP_LANE_LEF))" \
	  -rd cells="$(TOP_CELL_GDS)" -rd lane_gds=$(TOP_LANE_GDS) -rd lane=wfe_lane -rd allow_empty='fakeregfile.*' \
	  -rd out_file=$@)
	@tail -1 $(TOP_BUILD)/gds_top.log

gds-top: $(TOP_BUILD)/final.gds

# sign-off of the layout, without the long deck runs
layout-signoff-top: $(TOP_BUILD)/final.def
	signoff run signoff/wfe_top.toml --only slack,electrical,clocks,routing,placement,grid -j 4 --out build/signoff/top_layout

clean-top:
	rm -rf $(TOP_BUILD)

# hand-off views of the routed top: GDS, abstract, timing views at SS, TT and FF, netlist, parasitics
# and constraints; the lane's own views go with them
TOP_HANDOFF = build/handoff/top

handoff-top: $(TOP_BUILD)/final.gds
	@rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/wfe_top.gds
	cp $(TOP_BUILD)/final.v $(TOP_HANDOFF)/wfe_top.v
	cp $(TOP_BUILD)/final.spef $(TOP_HANDOFF)/wfe_top.spef
	cp $(TOP_SDC) $(TOP_HANDOFF)/wfe_top.sdc
	cp $(TOP_BUILD)/spares.txt $(TOP_HANDOFF)/wfe_top_spares.txt
	$(call top_run,handoff_ss,TOP_HANDOFF=$(TOP_HANDOFF) TOP_VIEW_CORNER=ss TOP_VIEW_LIBS="$(TOP_SLOW_LIBS)" \
	  TOP_VIEW_LANE_LIB=$(LANE_BUILD)/wfe_lane_ss.lib $(PNR) flow/top/handoff.tcl)
	$(call top_run,handoff_tt,TOP_HANDOFF=$(TOP_HANDOFF) TOP_VIEW_CORNER=tt TOP_VIEW_LIBS="$(subst _SS_,_TT_,$(TOP_SLOW_LIBS))" \
	  TOP_VIEW_LANE_LIB=$(LANE_BUILD)/wfe_lane_tt.lib $(PNR) flow/top/handoff.tcl)
	$(call top_run,handoff_ff,TOP_HANDOFF=$(TOP_HANDOFF) TOP_VIEW_CORNER=ff TOP_VIEW_LIBS="$(TOP_FAST_LIBS)" \
	  TOP_VIEW_LANE_LIB=$(LANE_BUILD)/wfe_lane_ff.lib $(PNR) flow/top/handoff.tcl)
	cd $(TOP_HANDOFF) && sha256sum wfe_top* > SHA256SUMS


# picture of the routed top for the documents, its cells by kind as in the lane's and the range top's pictures
# (lanes, the channels' and the pin strip's cells, the spine's flops, clock and hold cells, spares and pins) at
# 2 pixels a micron; doc/figures/top.png is generated here
TOP_PICTURE = doc/figures/top.png

$(TOP_PICTURE): $(TOP_BUILD)/final.def flow/lane/picture.tcl flow/lane/picture.py
	$(call top_run,picture_top_boxes,LANE_PICTURE_DB=$(TOP_BUILD)/final.odb LANE_PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt \
	  $(PNR) flow/lane/picture.tcl)
	$(call top_run,picture_top,python3 flow/lane/picture.py $(TOP_BUILD)/picture_boxes.txt $@ --scale 2)

picture-top: $(TOP_PICTURE)
