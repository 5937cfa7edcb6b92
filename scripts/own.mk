# scan shift, reset from X, flat timing, SLVT share and drop shares of both levels
OWN_BUILD ?= build/own
OWN_CASES = tests/cases/own_checks
LANE_BUILD ?= build/lane
TOP_BUILD ?= build/top
TOP_LANE_LEF ?= $(TOP_BUILD)/wfe_lane.lef
OWN_RTL ?= rtl

.PHONY: own-checks own-checks-range own-faults check-scan check-reset-x check-reset-x-ci check-flat-timing check-vt-share check-ir-share \
  check-hold-cells

# $(call own_judge,REPORT,COMMAND) runs a check into its report, shows it and fails on any FAIL or a missing count
define own_judge
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || true
	@grep -E '^(PASS|FAIL|     )|items pass' $(1) || true
	@if ! grep -q -E '^\S+: [0-9]+ of [0-9]+ items pass$$' $(1) || grep -q '^FAIL' $(1); then \
	  echo "$(1): failed"; exit 1; fi
endef

# $(call own_fault,CASE,ITEM,COMMAND) passes only when the check fails ITEM on the bad input
define own_fault
	@mkdir -p $(OWN_BUILD)/faults
	@$(3) > $(OWN_BUILD)/faults/$(1).txt 2>&1 && \
	  { cat $(OWN_BUILD)/faults/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; } || true
	@grep -q '^FAIL $(2):' $(OWN_BUILD)/faults/$(1).txt || \
	  { cat $(OWN_BUILD)/faults/$(1).txt; echo "$(1): $(2) did not fail"; exit 1; }
	@echo "$(1): $$(grep -m1 '^FAIL $(2):' $(OWN_BUILD)/faults/$(1).txt)"
endef

# scan shift, on netlists written from the latest database of each level that holds the chains, the top's with
# its lanes as the lane's own netlist
OWN_LANE_DB ?= $(firstword $(wildcard $(addprefix $(LANE_BUILD)/,final.odb route.odb cts.odb)) $(LANE_BUILD)/place.odb)
OWN_TOP_DB ?= $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,final.odb eco.odb routed.odb repaired.odb cts.odb)) \
  $(TOP_BUILD)/placed.odb)
# the frame-buffer macros' clock gates are sized up to ICGx5 in the layout
SCAN_MODELS = tb/cells/ICGx2_ASAP7_75t_L.sv scripts/cells/ICGx5_ASAP7_75t_L.sv macros/fakeregfile_128x64.sv
scan_shift = python3 scripts/scan_shift.py $(1) --liberty $(LANE_SLOW_LIBS) --models $(SCAN_MODELS) \
  --package $(OWN_RTL)/wfe_pkg.sv

$(OWN_BUILD)/scan/wfe_lane.v: $(OWN_LANE_DB) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(OWN_LANE_DB) SCAN_NETLIST=$@ $(PNR) scripts/scan_shift.tcl > $(@D)/wfe_lane.log 2>&1 || \
	  { tail $(@D)/wfe_lane.log; exit 1; }

$(OWN_BUILD)/scan/wfe_top.v: $(OWN_TOP_DB) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(OWN_TOP_DB) SCAN_NETLIST=$@ $(PNR) scripts/scan_shift.tcl > $(@D)/wfe_top.log 2>&1 || \
	  { tail $(@D)/wfe_top.log; exit 1; }

check-scan: $(OWN_BUILD)/scan/wfe_lane.v $(OWN_BUILD)/scan/wfe_top.v
	@echo "scan: lane from $(OWN_LANE_DB), top from $(OWN_TOP_DB)"
	$(call own_judge,$(OWN_BUILD)/scan/lane.txt,$(call scan_shift,lane) --netlist $(OWN_BUILD)/scan/wfe_lane.v \
	  --build $(OWN_BUILD)/scan/lane)
	$(call own_judge,$(OWN_BUILD)/scan/top.txt,$(call scan_shift,top) --netlist $(OWN_BUILD)/scan/wfe_top.v \
	  --lane-netlist $(OWN_BUILD)/scan/wfe_lane.v --build $(OWN_BUILD)/scan/top)

# reset from an unknown state, in the four-state simulator, on the RTL or on a patched copy of it
RESET_X_RTL = $(addprefix $(1)/,wfe_pkg.sv $(filter-out wfe_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv)))))
reset_x = printf '%s\n' $(call RESET_X_RTL,$(1)) macros/fakeregfile_128x64.sv scripts/reset_x.sv > $(2)/files.f && \
  $(call sim_four_state,$(2)/files.f,reset_x,)

check-reset-x:
	@mkdir -p $(OWN_BUILD)/reset_x
	$(call own_judge,$(OWN_BUILD)/reset_x/report.txt,$(call reset_x,$(OWN_RTL),$(OWN_BUILD)/reset_x))

# The reset check on the RTL of both revisions, and on its bad input of the pins gated between clock edges; CI
# runs it, since it needs no layout.
RESET_X_CI_BUILD = build/own_ci

check-reset-x-ci: rtl-range
	$(MAKE) --no-print-directory check-reset-x OWN_BUILD=$(RESET_X_CI_BUILD)/base
	$(MAKE) --no-print-directory check-reset-x OWN_BUILD=$(RESET_X_CI_BUILD)/range OWN_RTL=$(RANGE_BUILD)/rtl
	@rm -rf $(RESET_X_CI_BUILD)/faults/reset_x && mkdir -p $(RESET_X_CI_BUILD)/faults/reset_x && \
	  cp -r rtl $(RESET_X_CI_BUILD)/faults/reset_x/rtl
	@patch -s -p1 -d $(RESET_X_CI_BUILD)/faults/reset_x < $(OWN_CASES)/reset_x_async_pins.patch
	$(call own_fault,reset_x_async_pins,pins-between-edges,\
	  $(call reset_x,$(RESET_X_CI_BUILD)/faults/reset_x/rtl,$(RESET_X_CI_BUILD)/faults/reset_x))

# flat timing of the top with the eight lanes, from both levels' final netlists and parasitics
FLAT_LANE_NETLIST ?= $(LANE_BUILD)/final.v
FLAT_LANE_SPEF ?= $(LANE_BUILD)/final.spef
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_MODES = func shift
FLAT_TOP_DB ?= $(TOP_BUILD)/final.odb
# the top's port budgets, written from a session of the top with its lanes' timing views
flat_sdc = FLAT_LANE_LIB=$(TOP_LANE_LIB) FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLOW_LIBS="$(LANE_SLOW_LIBS)" FLAT_MACRO_LIBS="$(LANE_MACRO_LIBS)" FLAT_SDC=$(2) \
  FLAT_WRITTEN_SDC=$(OWN_BUILD)/flat/wfe_top_$(1).sdc MODE=$(1) $(PNR) scripts/flat_sdc.tcl \
  > $(OWN_BUILD)/flat/sdc_$(1).log 2>&1 || { tail -5 $(OWN_BUILD)/flat/sdc_$(1).log; false; }
flat_timing = $(call flat_sdc,$(1),$(2)) && FLAT_TECH_LEF=$(LANE_TECH_LEF) FLAT_LEFS="$(LANE_CELL_LEFS) $(LANE_MACRO_LEFS)" \
  FLAT_SLOW_LIBS="$(LANE_SLOW_LIBS)" FLAT_FAST_LIBS="$(LANE_FAST_LIBS)" FLAT_MACRO_LIBS="$(LANE_MACRO_LIBS)" \
  FLAT_LANE_NETLIST=$(OWN_BUILD)/flat/wfe_lane.v FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_TOP_NETLIST=$(OWN_BUILD)/flat/wfe_top.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(OWN_BUILD)/flat/wfe_top_$(1).sdc \
  FLAT_THREADS=$(FLOW_THREADS) \
  MODE=$(1) $(PNR) scripts/flat_timing.tcl

# Fill and tap cells have no pins and no timing view, so they are left out of the netlists that are linked.
$(OWN_BUILD)/flat/wfe_lane.v: $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)
	@mkdir -p $(@D)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);\s*$$' $< > $@

$(OWN_BUILD)/flat/wfe_top.v: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@mkdir -p $(@D)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);\s*$$' $< > $@

check-flat-timing: $(OWN_BUILD)/flat/wfe_lane.v $(OWN_BUILD)/flat/wfe_top.v scripts/flat_timing.tcl
	@echo "flat timing: $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"
	$(call own_judge,$(OWN_BUILD)/flat/report.txt,\
	  { $(foreach mode,$(FLAT_MODES),$(call flat_timing,$(mode),$(TOP_SDC));) })
	@test $$(grep -c -E '^(PASS|FAIL) ' $(OWN_BUILD)/flat/report.txt) -eq 12 || \
	  { echo "flat timing: not every item reported"; exit 1; }

# SLVT share and the Vt of flops and clock cells, from the final DEF of each level, or the latest before it
VT_LANE_DEF ?= $(firstword $(wildcard $(LANE_BUILD)/final.def) $(LANE_BUILD)/place.def)
VT_TOP_DEF ?= $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,final.def grouted.def)) $(TOP_BUILD)/placed.def)
vt_share = python3 scripts/vt_share.py $(1) --def $(2) --lef $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS) $(TOP_LANE_LEF)

check-vt-share: $(VT_LANE_DEF) $(VT_TOP_DEF)
	$(call own_judge,$(OWN_BUILD)/vt/lane.txt,$(call vt_share,lane,$(VT_LANE_DEF)))
	$(call own_judge,$(OWN_BUILD)/vt/top.txt,$(call vt_share,top,$(VT_TOP_DEF)))

# drop shares of the levels, from their sign-off reports
IR_LANE_REPORT ?= build/signoff/wfe_lane-base/report.json
IR_TOP_REPORT ?= build/signoff/wfe_top-base/report.json

check-ir-share:
	$(call own_judge,$(OWN_BUILD)/ir/report.txt,python3 scripts/ir_share.py --lane-report $(IR_LANE_REPORT) \
	  --top-report $(IR_TOP_REPORT))

# delay cells of hold repair in each level's final layout, by class, against the level's goal
HOLD_LANE_DB ?= $(LANE_BUILD)/final.odb
HOLD_TOP_DB ?= $(TOP_BUILD)/final.odb
hold_classes = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_SPEF=$(basename $(2)).spef HOLD_SDC=$(3) HOLD_TECH_LEF=$(LANE_TECH_LEF) \
  HOLD_LEFS="$(LANE_CELL_LEFS) $(LANE_MACRO_LEFS) $(4)" HOLD_FAST_LIBS="$(LANE_FAST_LIBS) $(LANE_MACRO_LIBS) $(5)" \
  HOLD_CELL_REGEXP='^hold[0-9]+$$' HOLD_TABLE=$(OWN_BUILD)/hold/$(1).tsv HOLD_SUMMARY=$(OWN_BUILD)/hold/$(1)_summary.txt \
  $(PNR) flow/hold_classes.tcl > $(OWN_BUILD)/hold/$(1).log 2>&1 || { tail -5 $(OWN_BUILD)/hold/$(1).log; false; }
hold_judge = python3 scripts/hold_cells.py $(1) --summary $(OWN_BUILD)/hold/$(1)_summary.txt --goal $(2)

check-hold-cells: $(HOLD_LANE_DB) $(HOLD_TOP_DB)
	@mkdir -p $(OWN_BUILD)/hold
	@echo "hold cells: lane from $(HOLD_LANE_DB), top from $(HOLD_TOP_DB)"
	$(call own_judge,$(OWN_BUILD)/hold/lane.txt,\
	  $(call hold_classes,lane,$(HOLD_LANE_DB),$(LANE_SDC)) && $(call hold_judge,lane,$(LANE_HOLD_CELLS_GOAL)))
	$(call own_judge,$(OWN_BUILD)/hold/top.txt,\
	  $(call hold_classes,top,$(HOLD_TOP_DB),$(TOP_SDC),$(TOP_LANE_LEF),$(TOP_LANE_FAST_LIB)) \
	  && $(call hold_judge,top,$(TOP_HOLD_CELLS_GOAL)))

RANGE_IR_LANE_REPORT ?= build/signoff/wfe_lane-range/report.json
RANGE_IR_TOP_REPORT ?= build/signoff/wfe_top-range/report.json

# Every check runs, so that one report shows every miss.
own-checks:
	@status=0; for check in scan reset-x flat-timing vt-share ir-share hold-cells spares; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status

# The range revision's checks are these targets on its folders, its patched RTL and its sign-off reports.
# They run in one second make with -k rather than through own-checks, because make does not hand the
# -o of the range folders' start stages down to a third. The final databases are named, so that a
# missing one fails rather than sends make back to a top floorplan of its own.
own-checks-range:
	+@$(range_make) -k OWN_BUILD=$(RANGE_BUILD)/own OWN_RTL=$(RANGE_BUILD)/rtl \
	  OWN_LANE_DB=$(LANE_RANGE_BUILD)/final.odb OWN_TOP_DB=$(TOP_RANGE_BUILD)/final.odb \
	  VT_LANE_DEF=$(LANE_RANGE_BUILD)/final.def VT_TOP_DEF=$(TOP_RANGE_BUILD)/final.def \
	  IR_LANE_REPORT=$(RANGE_IR_LANE_REPORT) IR_TOP_REPORT=$(RANGE_IR_TOP_REPORT) \
	  HOLD_LANE_DB=$(LANE_RANGE_BUILD)/final.odb HOLD_TOP_DB=$(TOP_RANGE_BUILD)/final.odb \
	  LANE_HOLD_CELLS_GOAL=$(RANGE_LANE_HOLD_CELLS_GOAL) TOP_HOLD_CELLS_GOAL=$(RANGE_TOP_HOLD_CELLS_GOAL) \
	  check-scan check-reset-x check-flat-timing check-vt-share check-ir-share check-hold-cells

# each check on its bad input
own-faults: $(OWN_BUILD)/scan/wfe_lane.v $(OWN_BUILD)/flat/wfe_lane.v $(OWN_BUILD)/flat/wfe_top.v
	@mkdir -p $(OWN_BUILD)/faults/scan $(OWN_BUILD)/faults/reset_x
	@sed -f $(OWN_CASES)/scan_chain3_cut.sed $(OWN_BUILD)/scan/wfe_lane.v > $(OWN_BUILD)/faults/scan/wfe_lane.v
	$(call own_fault,scan_chain3_cut,chain-3,$(call scan_shift,lane) --netlist $(OWN_BUILD)/faults/scan/wfe_lane.v \
	  --build $(OWN_BUILD)/faults/scan)
	@rm -rf $(OWN_BUILD)/faults/reset_x/rtl && cp -r rtl $(OWN_BUILD)/faults/reset_x/rtl
	@patch -s -p1 -d $(OWN_BUILD)/faults/reset_x < $(OWN_CASES)/reset_x_config_gate.patch
	$(call own_fault,reset_x_config_gate,u_lane0.hold_req,\
	  $(call reset_x,$(OWN_BUILD)/faults/reset_x/rtl,$(OWN_BUILD)/faults/reset_x))
	@rm -rf $(OWN_BUILD)/faults/reset_x/rtl && cp -r rtl $(OWN_BUILD)/faults/reset_x/rtl
	@patch -s -p1 -d $(OWN_BUILD)/faults/reset_x < $(OWN_CASES)/reset_x_async_pins.patch
	$(call own_fault,reset_x_async_pins,pins-between-edges,\
	  $(call reset_x,$(OWN_BUILD)/faults/reset_x/rtl,$(OWN_BUILD)/faults/reset_x))
	@sed -f $(OWN_CASES)/flat_timing_500ps.sed $(TOP_SDC) > $(OWN_BUILD)/faults/wfe_top_500ps.sdc
	$(call own_fault,flat_timing_500ps,func-ss-setup,$(call flat_timing,func,$(OWN_BUILD)/faults/wfe_top_500ps.sdc))
	$(call own_fault,vt_share_slvt,lane-slvt,$(call vt_share,lane,$(OWN_CASES)/vt_share_slvt.def))
	$(call own_fault,ir_lane_1p2,lane-drop,python3 scripts/ir_share.py --lane-report $(OWN_CASES)/ir_lane_1p2.json \
	  --top-report $(OWN_CASES)/ir_top_1p5.json)
	@mkdir -p $(OWN_BUILD)/hold
	$(call own_fault,hold_cells_over_goal,lane-hold-cells,python3 scripts/hold_cells.py lane \
	  --summary $(OWN_CASES)/hold_cells_over_goal.txt --goal 2095)
	@mkdir -p $(CHECKS_BUILD)/faults
	@sed -f $(OWN_CASES)/spares_output_loaded.sed $(LANE_BUILD)/final.def > $(CHECKS_BUILD)/faults/spares_output_loaded.def
	$(call own_fault,spares_output_loaded,lane-spare-outputs,$(call check_spares,lane,\
	  $(CHECKS_BUILD)/faults/spares_output_loaded.def,$(LANE_BUILD)/synth.v,$(LANE_BUILD)/scan_chains.txt,\
	  $(SPARES_LANE_REACH)) --spares $(LANE_BUILD)/spares.txt)
