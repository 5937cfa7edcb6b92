# 1.1 GHz grade: both revisions at both levels with the functional clock at 909 ps, on the outlines, pins, macro
# placement and power grid of the 1.0 GHz grade. The 1.0 GHz rules run in a second make on the grade's folders,
# constraints and settings (flow/g1100.cfg); the range revision is laid out on the grade's base databases.
include flow/g1100.cfg

G1100_FOLDERS = LANE_BUILD=$(G1100_LANE) TOP_BUILD=$(G1100_TOP) LANE_RANGE_BUILD=$(G1100_LANE_RANGE) \
  TOP_RANGE_BUILD=$(G1100_TOP_RANGE) RANGE_BUILD=$(G1100_BUILD)/range OWN_BUILD=$(G1100_BUILD)/own \
  CHECKS_BUILD=$(G1100_BUILD)/checks FPCHECK_BUILD=$(G1100_BUILD)/fpcheck POWER_SUM_BUILD=$(G1100_BUILD)/power_sum \
  LANE_HANDOFF=build/handoff/lane_g1100 TOP_HANDOFF=build/handoff/top_g1100 \
  RANGE_LANE_HANDOFF=build/handoff/lane_range_g1100 RANGE_TOP_HANDOFF=build/handoff/top_range_g1100
# The first make exports the 1.0 GHz top's netlist and lane views, which a second make would keep over its own
# defaults, so the grade names its own.
G1100_TOP_INPUTS = TOP_NETLIST=$(G1100_TOP)/synth.v TOP_LANE_LEF=$(G1100_LANE)/wfe_lane.lef \
  TOP_LANE_LIB=$(G1100_LANE)/wfe_lane_ss.lib TOP_LANE_FAST_LIB=$(G1100_LANE)/wfe_lane_ff.lib \
  TOP_LANE_DB=$(G1100_LANE)/final.odb TOP_LANE_GDS=$(G1100_LANE)/final.gds
# The grade's grid is the 1.0 GHz grade's, so the drop analysis takes the committed bump table as it is.
g1100_make = $(MAKE) --no-print-directory $(G1100_FOLDERS) $(G1100_TOP_INPUTS) $(G1100_SETTINGS) -o $(TOP_BUMP_TABLE)

G1100_RUNS = build/signoff
G1100_CONFIGS = wfe_lane_g1100 wfe_lane_range_g1100 wfe_top_g1100 wfe_top_range_g1100

.PHONY: g1100-lane g1100-lane-range g1100-top g1100-top-range g1100 signoff-g1100-lane signoff-g1100-lane-range \
  signoff-g1100-top signoff-g1100-top-range signoff-g1100-levels own-checks-g1100 check-floorplan-g1100 \
  check-spares-g1100 power-sum-g1100 handoff-g1100 pictures-g1100 signoff-g1100 clean-g1100

# layouts
g1100-lane:
	+@$(g1100_make) final-lane views-lane

g1100-lane-range:
	+@$(g1100_make) final-lane-range views-lane-range

g1100-top: g1100-lane
	+@$(g1100_make) final-top gds-top

g1100-top-range: g1100-lane-range g1100-top
	+@$(g1100_make) final-top-range

g1100: g1100-top g1100-top-range

# Sign-off of each level; a top's check of levels reads its lanes' reports, so the lanes come first.
signoff-g1100-lane: g1100-lane
	$(call signoff_gated,wfe_lane_g1100,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-g1100-lane-range: g1100-lane-range
	$(call signoff_gated,wfe_lane_range_g1100,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-g1100-top: g1100-top
	$(call signoff_gated,wfe_top_g1100,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-g1100-top-range: g1100-top-range
	$(call signoff_gated,wfe_top_range_g1100,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# The grade's own checks on its folders: scan shift, reset from X, flat timing, SLVT share, drop shares, hold
# cells and spares of each revision, and the floorplans against the 1.0 GHz grade's.
own-checks-g1100:
	@status=0; \
	  $(g1100_make) -k IR_LANE_REPORT=$(G1100_RUNS)/wfe_lane_g1100-base/report.json \
	    IR_TOP_REPORT=$(G1100_RUNS)/wfe_top_g1100-base/report.json \
	    OWN_LANE_DB=$(G1100_LANE)/final.odb OWN_TOP_DB=$(G1100_TOP)/final.odb \
	    check-scan check-reset-x check-flat-timing check-vt-share check-ir-share check-hold-cells || status=1; \
	  $(g1100_make) own-checks-range RANGE_IR_LANE_REPORT=$(G1100_RUNS)/wfe_lane_g1100-range/report.json \
	    RANGE_IR_TOP_REPORT=$(G1100_RUNS)/wfe_top_g1100-range/report.json || status=1; \
	  $(MAKE) --no-print-directory check-spares-g1100 || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-g1100 || status=1; \
	  exit $$status

# Spares: the range top places its own cells, spares and chains from the base top's netlist.
check-spares-g1100:
	@status=0; \
	  $(g1100_make) check-spares || status=1; \
	  for level in lane top; do $(g1100_make) check-spares-$$level SPARES_LANE_BUILD=$(G1100_LANE_RANGE) \
	    SPARES_TOP_BUILD=$(G1100_TOP_RANGE) SPARES_TOP_SYNTH=$(G1100_TOP)/synth.v \
	    SPARES_TOP_LANE_LEF=$(G1100_LANE_RANGE)/wfe_lane.lef SPARES_REPORTS=$(G1100_BUILD)/checks/spares_range \
	    || status=1; done; \
	  exit $$status

# outline, macros, pins and grid of each of the grade's final layouts against the 1.0 GHz grade's
G1100_FPCHECK = $(G1100_BUILD)/fpcheck
fpcheck_g1100 = $(FPCHECK) compare --def $(1)/final.def --base-def $(2)/final.def --lef $(LANE_MACRO_LEFS) $(3) \
  > $(G1100_FPCHECK)/$(4).txt || status=1; cat $(G1100_FPCHECK)/$(4).txt

check-floorplan-g1100:
	@mkdir -p $(G1100_FPCHECK)
	@status=0; \
	  $(call fpcheck_g1100,$(G1100_LANE),$(LANE_BUILD),,lane); \
	  $(call fpcheck_g1100,$(G1100_LANE_RANGE),$(LANE_BUILD),,lane_range); \
	  $(call fpcheck_g1100,$(G1100_TOP),$(TOP_BUILD),$(G1100_LANE)/wfe_lane.lef,top); \
	  $(call fpcheck_g1100,$(G1100_TOP_RANGE),$(TOP_BUILD),$(G1100_LANE_RANGE)/wfe_lane.lef,top_range); \
	  exit $$status

# all-lanes SUM power of the grade, by the 1.0 GHz grade's procedure on the grade's configurations, with the
# bench's clock at the grade's period
power-sum-g1100: POWER_SUM_RUN = +test=sum_load +period_ns=0.909
power-sum-g1100:
	@mkdir -p $(G1100_BUILD)/power_sum
	$(call power_sum_run_in,$(G1100_BUILD)/power_sum,wfe_lane_g1100,$(POWER_SUM_LANE_CHECKS),)
	$(call power_sum_run_in,$(G1100_BUILD)/power_sum,wfe_lane_range_g1100,$(POWER_SUM_LANE_CHECKS),)
	$(call power_sum_run_in,$(G1100_BUILD)/power_sum,wfe_top_g1100,power,\
	  -D lane_report=$(G1100_BUILD)/power_sum/wfe_lane_g1100/report.json)
	$(call power_sum_run_in,$(G1100_BUILD)/power_sum,wfe_top_range_g1100,power,\
	  -D lane_report=$(G1100_BUILD)/power_sum/wfe_lane_range_g1100/report.json)
	python3 -c "$$power_sum_summary" $(G1100_BUILD)/power_sum '$(POWER_SUM_RUN)' $(G1100_CONFIGS) \
	  > $(G1100_BUILD)/power_sum/summary.txt
	@cat $(G1100_BUILD)/power_sum/summary.txt

# hand-off of the grade beside the 1.0 GHz grade's, with the same views and sign-off reports
handoff-g1100: g1100
	+@$(g1100_make) HANDOFF_LANE_RUN=wfe_lane_g1100-base HANDOFF_TOP_RUN=wfe_top_g1100-base \
	  HANDOFF_LANE_RANGE_RUN=wfe_lane_g1100-range HANDOFF_TOP_RANGE_RUN=wfe_top_g1100-range handoff-signoff handoff-range

pictures-g1100: g1100
	+@$(g1100_make) picture-lane picture-top congestion-top

# The grade's whole sign-off: the four layouts in one make, then the lanes' sign-off runs side by side and
# the tops', without prerequisites. Two makes that look at the same stages at once race on their stamps (one
# removed the other's new stamp in the first pass of release 1.3's run), so no make runs beside another.
signoff-g1100-levels:
	@status=0; \
	  $(MAKE) --no-print-directory g1100 || status=1; \
	  $(MAKE) -k -j 2 signoff-run-wfe_lane_g1100 signoff-run-wfe_lane_range_g1100 || status=1; \
	  $(MAKE) -k -j 2 signoff-run-wfe_top_g1100 signoff-run-wfe_top_range_g1100 || status=1; \
	  exit $$status

signoff-g1100:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-g1100-levels || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1100 || status=1; \
	  exit $$status

clean-g1100:
	rm -rf $(G1100_LANE) $(G1100_TOP) $(G1100_LANE_RANGE) $(G1100_TOP_RANGE) $(G1100_BUILD)

# Worst setup paths of each level in the functional mode at SS under the grade's constraints, grouped by cause
# (scripts/path_groups.py): paths-g1100-before on the 1.0 GHz grade's layouts, paths-g1100 on the grade's.
G1100_PATHS = $(G1100_BUILD)/paths
G1100_PATHS_COUNT = 3000

# $(call paths_g1100,LEVEL,FOLDER,LANE FOLDER,SDC,NAME)
define paths_g1100
	@mkdir -p $(G1100_PATHS)
	PATHS_DB=$(2)/final.odb PATHS_SPEF=$(2)/final.spef PATHS_SDC=$(4) MODE=func PATHS_COUNT=$(G1100_PATHS_COUNT) \
	  PATHS_LIBS="$(LANE_SLOW_LIBS) $(LANE_MACRO_LIBS) $(if $(3),$(3)/wfe_lane_ss.lib)" \
	  PATHS_LEFS="$(LANE_TECH_LEF) $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS) $(if $(3),$(3)/wfe_lane.lef)" \
	  PATHS_OUT=$(G1100_PATHS)/$(5).tsv PATHS_THREADS=$(FLOW_THREADS) $(PNR) scripts/path_list.tcl \
	  > $(G1100_PATHS)/$(5).log 2>&1 || { tail -5 $(G1100_PATHS)/$(5).log; exit 1; }
	python3 scripts/path_groups.py $(1) $(G1100_PATHS)/$(5).tsv --title $(5) | tee $(G1100_PATHS)/$(5).txt
endef

.PHONY: paths-g1100-before paths-g1100

paths-g1100-before:
	$(call paths_g1100,lane,$(LANE_BUILD),,$(G1100_LANE_SDC),lane_1000_at_909)
	$(call paths_g1100,lane,$(LANE_RANGE_BUILD),,$(G1100_LANE_SDC),lane_range_1000_at_909)
	$(call paths_g1100,top,$(TOP_BUILD),$(LANE_BUILD),$(G1100_TOP_SDC),top_1000_at_909)
	$(call paths_g1100,top,$(TOP_RANGE_BUILD),$(LANE_RANGE_BUILD),$(G1100_TOP_SDC),top_range_1000_at_909)

paths-g1100:
	$(call paths_g1100,lane,$(G1100_LANE),,$(G1100_LANE_SDC),lane_g1100)
	$(call paths_g1100,lane,$(G1100_LANE_RANGE),,$(G1100_LANE_SDC),lane_range_g1100)
	$(call paths_g1100,top,$(G1100_TOP),$(G1100_LANE),$(G1100_TOP_SDC),top_g1100)
	$(call paths_g1100,top,$(G1100_TOP_RANGE),$(G1100_LANE_RANGE),$(G1100_TOP_SDC),top_range_g1100)

# What the top's registers and wires take of each lane port, in flat timing of a routed top with its lanes
# (scripts/lane_boundary.tcl), from the netlists and constraints that make check-flat-timing writes; the lane
# budgets of the 1.1 GHz grade were set from its report on the 1.0 GHz grade (period 1000 ps).
BOUNDARY_PERIOD ?= 1000
.PHONY: lane-boundary
lane-boundary:
	@test -f $(OWN_BUILD)/flat/wfe_top_func.sdc || { echo "lane-boundary: run make check-flat-timing first"; exit 1; }
	@mkdir -p $(G1100_BUILD)
	FLAT_TECH_LEF=$(LANE_TECH_LEF) FLAT_LEFS="$(LANE_CELL_LEFS) $(LANE_MACRO_LEFS)" FLAT_SLOW_LIBS="$(LANE_SLOW_LIBS)" \
	  FLAT_FAST_LIBS="$(LANE_FAST_LIBS)" FLAT_MACRO_LIBS="$(LANE_MACRO_LIBS)" FLAT_LANE_NETLIST=$(OWN_BUILD)/flat/wfe_lane.v \
	  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_NETLIST=$(OWN_BUILD)/flat/wfe_top.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(OWN_BUILD)/flat/wfe_top_func.sdc FLAT_THREADS=$(FLOW_THREADS) BOUNDARY_PERIOD=$(BOUNDARY_PERIOD) \
	  BOUNDARY_REPORT=$(G1100_BUILD)/lane_boundary.txt $(PNR) scripts/lane_boundary.tcl > $(G1100_BUILD)/lane_boundary.log 2>&1 \
	  || { tail -5 $(G1100_BUILD)/lane_boundary.log; exit 1; }
	@head -10 $(G1100_BUILD)/lane_boundary.txt
