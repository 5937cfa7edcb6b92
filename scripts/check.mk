# floorplan and scan targets of the placed lane and top
FPCHECK_BUILD ?= build/fpcheck
FPCHECK = python3 scripts/check_floorplan.py
FPCHECK_CASES = tests/cases/floorplan_check
LANE_BUILD ?= build/lane
TOP_BUILD ?= build/top
TOP_LANE_LEF ?= $(TOP_BUILD)/wfe_lane.lef

# The specification sets the lane outline at RTL freeze for 55% utilization. Until then the outline is the
# first estimate, and CI passes the bar of the current stage here.
LANE_UTILIZATION_BAR ?= 55

FPCHECK_LANE = $(FPCHECK) lane --def $(LANE_BUILD)/place.def --chains $(LANE_BUILD)/scan_chains.txt \
  --settings flow/lane.cfg --scripts flow/lane --package rtl/wfe_pkg.sv \
  --lef $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS) --utilization-bar $(LANE_UTILIZATION_BAR)
FPCHECK_TOP = $(FPCHECK) top --def $(TOP_BUILD)/placed.def --chains $(TOP_BUILD)/scan_chains.txt \
  --settings flow/top.mk --scripts flow/top --package rtl/wfe_pkg.sv --lef $(LANE_CELL_LEFS) $(TOP_LANE_LEF)

# The range revision keeps the base revision's outline, macro placement, pins and power grid at both
# levels. Each level's latest DEF is compared with the base revision's.
LANE_RANGE_BUILD ?= build/lane_range
TOP_RANGE_BUILD ?= build/top_range
FPCHECK_RANGE_BUILD ?= build/range/fpcheck
FPCHECK_RANGE_LANE = $(FPCHECK) compare --def $(firstword $(wildcard $(LANE_RANGE_BUILD)/final.def) $(LANE_RANGE_BUILD)/place.def) \
  --base-def $(firstword $(wildcard $(LANE_BUILD)/final.def) $(LANE_BUILD)/place.def) --lef $(LANE_MACRO_LEFS)
FPCHECK_RANGE_TOP = $(FPCHECK) compare --def $(TOP_RANGE_BUILD)/final.def --base-def $(TOP_BUILD)/final.def \
  --lef $(LANE_MACRO_LEFS) $(TOP_LANE_LEF)

.PHONY: check-floorplan check-floorplan-faults check-floorplan-range

# both levels run, so that one report shows every miss
check-floorplan: $(LANE_BUILD)/place.odb $(TOP_BUILD)/placed.odb
	@mkdir -p $(FPCHECK_BUILD)
	@status=0; \
	  $(FPCHECK_LANE) > $(FPCHECK_BUILD)/lane.txt || status=1; cat $(FPCHECK_BUILD)/lane.txt; \
	  $(FPCHECK_TOP) > $(FPCHECK_BUILD)/top.txt || status=1; cat $(FPCHECK_BUILD)/top.txt; \
	  exit $$status

check-floorplan-range:
	@mkdir -p $(FPCHECK_RANGE_BUILD)
	@status=0; \
	  $(FPCHECK_RANGE_LANE) > $(FPCHECK_RANGE_BUILD)/lane.txt || status=1; cat $(FPCHECK_RANGE_BUILD)/lane.txt; \
	  $(FPCHECK_RANGE_TOP) > $(FPCHECK_RANGE_BUILD)/top.txt || status=1; cat $(FPCHECK_RANGE_BUILD)/top.txt; \
	  exit $$status

# $(call fpcheck_fault,CASE,ITEM,FAULT,ARGUMENTS) passes when the check fails ITEM on the case and names FAULT
define fpcheck_fault
	@if $(FPCHECK) $(4) --only $(2) > $(FPCHECK_BUILD)/faults/$(1).txt 2>&1; then \
	  cat $(FPCHECK_BUILD)/faults/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL $(2):' $(FPCHECK_BUILD)/faults/$(1).txt && grep -qF '$(3)' $(FPCHECK_BUILD)/faults/$(1).txt || \
	  { cat $(FPCHECK_BUILD)/faults/$(1).txt; echo "$(1): $(2) did not report '$(3)'"; exit 1; }
	@echo "$(1): $(2) fails with '$(3)'"
endef

check-floorplan-faults:
	@mkdir -p $(FPCHECK_BUILD)/faults
	$(call fpcheck_fault,lane_pin_north,lane-pins,bc_key[56] on the north edge,\
	  lane --def $(FPCHECK_CASES)/lane_pin_north.def --settings flow/lane.cfg)
	$(call fpcheck_fault,lane_macro_turned,lane-macros,in N where the floorplan intends FN,\
	  lane --def $(FPCHECK_CASES)/lane_macro_turned.def --settings flow/lane.cfg --scripts flow/lane \
	  --lef $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS))
	$(call fpcheck_fault,lane_cell_in_halo,lane-keepouts,inside the halo of u_buffer.g_bank[0].u_key.u_macro,\
	  lane --def $(FPCHECK_CASES)/lane_cell_in_halo.def --settings flow/lane.cfg \
	  --lef $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS))
	$(call fpcheck_fault,lane_chain_801,lane-chains,chain 0 holds 801 flops,\
	  lane --chains $(FPCHECK_CASES)/lane_chain_801.txt --settings flow/lane.cfg --package rtl/wfe_pkg.sv)
	$(call fpcheck_fault,top_groups_swapped,top-pin-order,groups from the west: m0 m1 m3 m2 s,\
	  top --def $(FPCHECK_CASES)/top_groups_swapped.def)
	$(call fpcheck_fault,top_channel_13um,top-channels,vertical channel of 13.000 um between u_lane4 and u_lane6,\
	  top --def $(FPCHECK_CASES)/top_channel_13um.def --lef $(FPCHECK_CASES)/wfe_lane_outline.lef)
	$(call fpcheck_fault,range_row_short,compare-outline,row at 0.540 0.810 of the base is missing,\
	  compare --def $(FPCHECK_CASES)/range_changed.def --base-def $(FPCHECK_CASES)/range_base.def)
	$(call fpcheck_fault,range_macro_moved,compare-macros,FIXED at 19.656 103.824 N,\
	  compare --def $(FPCHECK_CASES)/range_changed.def --base-def $(FPCHECK_CASES)/range_base.def --lef $(LANE_MACRO_LEFS))
	$(call fpcheck_fault,range_pin_moved,compare-pins,pin bc_key[0]: INPUT SIGNAL M5 (47.040 0.000 47.064 0.084),\
	  compare --def $(FPCHECK_CASES)/range_changed.def --base-def $(FPCHECK_CASES)/range_base.def)
	$(call fpcheck_fault,range_strap_moved,compare-grid,VDD: M5 216 + SHAPE STRIPE ( 86382 70608 ) ( 86382 103728 ) of the base is missing,\
	  compare --def $(FPCHECK_CASES)/range_changed.def --base-def $(FPCHECK_CASES)/range_base.def)
