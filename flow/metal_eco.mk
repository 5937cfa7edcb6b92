# metal-only change of a final lane or top: a gate-level edit on the spare cells of a released database
ECO_LEVEL ?= lane
ifeq ($(ECO_LEVEL),top)
ECO_FROM ?= $(TOP_BUILD)
ECO_EDIT ?= eco/trial_top/edit.txt
ECO_TO ?= build/trial_top/top
else
ECO_FROM ?= $(LANE_RANGE_BUILD)
ECO_EDIT ?= eco/trial/edit.txt
ECO_TO ?= build/trial/lane
endif

.PHONY: metal-eco trial-eco trial-equiv trial-flat-timing trial-checks trial-signoff trial

# the rules below belong to the make that runs the change, not to the one that builds its views
ifneq ($(ECO_TO),$(if $(filter top,$(ECO_LEVEL)),$(TOP_BUILD),$(LANE_BUILD)))

# $(call eco_run,STAGE,COMMAND) logs the stage and its run time into the change's folder
define eco_run
	@echo "$(1): running"
	@mkdir -p $(ECO_TO)
	@start=$$(date +%s); $(2) > $(ECO_TO)/$(1).log 2>&1 || { tail -40 $(ECO_TO)/$(1).log; echo "$(1): failed, see $(ECO_TO)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_TO)/$(1).time
endef

ECO_STEPS = flow/eco/change.tcl flow/eco/report.tcl flow/spares.tcl

ifeq ($(ECO_LEVEL),top)
$(ECO_TO)/eco.stamp: $(ECO_FROM)/final.def FORCE
	$(call stamp,$(ECO_FROM)/final.odb $(ECO_FROM)/final.spef $(ECO_FROM)/spares.txt $(ECO_EDIT) flow/top/metal_eco.tcl \
	  $(ECO_STEPS) flow/top/lane_hold.tcl $(TOP_COMMON),TOP_SLOW_LIBS TOP_FAST_LIBS TOP_LANE_FAST_LIB TOP_DONT_USE \
	  PLATFORM_DIR TOP_ROUTE_THREADS)

$(ECO_TO)/final.def: $(ECO_TO)/eco.stamp
	$(call eco_run,metal_eco,TOP_BUILD=$(ECO_TO) ECO_FROM=$(ECO_FROM) ECO_EDIT=$(ECO_EDIT) $(PNR) flow/top/metal_eco.tcl)
	@cat $(ECO_TO)/eco_report.txt

# GDS and hand-off views of the changed top, by the top's rules
metal-eco: $(ECO_TO)/final.def
	+@$(MAKE) --no-print-directory TOP_BUILD=$(ECO_TO) TOP_HANDOFF=$(ECO_TO)/views -o $(ECO_TO)/final.def \
	  -o $(ECO_TO)/final.stamp -o $(TOP_BUMP_TABLE) $(ECO_TO)/final.gds handoff-top
	python3 scripts/eco_wires.py $(ECO_FROM)/final.def $(ECO_TO)/final.def $(ECO_TO)/eco_nets.txt \
	  > $(ECO_TO)/eco_wires.txt
	@cat $(ECO_TO)/eco_wires.txt
else
$(ECO_TO)/eco.stamp: $(ECO_FROM)/final.def FORCE
	$(call stamp,$(ECO_FROM)/final.odb $(ECO_FROM)/final.spef $(ECO_FROM)/spares.txt $(ECO_EDIT) flow/metal_eco.tcl \
	  $(ECO_STEPS) $(LANE_COMMON) $(LANE_LAYOUT_STEPS),$(LANE_KIT) $(LANE_ROUTE))

$(ECO_TO)/final.def: $(ECO_TO)/eco.stamp
	$(call eco_run,metal_eco,LANE_BUILD=$(ECO_TO) ECO_FROM=$(ECO_FROM) ECO_EDIT=$(ECO_EDIT) $(PNR) flow/metal_eco.tcl)
	@cat $(ECO_TO)/eco_report.txt

# GDS, abstract and timing views of the changed lane, by the lane's rules
metal-eco: $(ECO_TO)/final.def
	+@$(MAKE) --no-print-directory LANE_BUILD=$(ECO_TO) -o $(ECO_TO)/final.def -o $(ECO_TO)/final.stamp \
	  $(ECO_TO)/final.gds $(ECO_TO)/wfe_lane_ss.lib
	python3 scripts/eco_wires.py $(ECO_FROM)/final.def $(ECO_TO)/final.def $(ECO_TO)/eco_nets.txt \
	  > $(ECO_TO)/eco_wires.txt
	@cat $(ECO_TO)/eco_wires.txt
endif

# trial change on the range revision's final lane
trial-eco: $(RANGE_BUILD)/patched.txt
	+@$(range_make) final-lane views-lane
	+@$(MAKE) --no-print-directory metal-eco

# the changed netlist against the trial's RTL, the free spares left out by their list
trial-equiv: trial-eco rtl-trial
	$(call eco_run,equiv_netlist,LANE_BUILD=$(ECO_TO) EQUIV_STAGE=final EQUIV_NETLIST=$(ECO_TO)/equiv_netlist.v \
	  $(PNR) flow/lane/equiv_netlist.tcl)
	$(call eco_run,equiv,EQUIV_DIR=$(ECO_TO)/equiv EQUIV_TOP=wfe_lane EQUIV_RTL="$(TRIAL_RTL)" \
	  EQUIV_NETLIST=$(ECO_TO)/equiv_netlist.v EQUIV_STAGES=$(ECO_FROM)/synth_stages \
	  EQUIV_LIBS="$(LANE_SLOW_LIBS) $(LANE_MACRO_LIBS)" EQUIV_REMOVE=scan_out EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_CLOCKS=clk EQUIV_IGNORED=$(LANE_TAP_CELL) EQUIV_WALL=3600 $(EQUIV))
	@tail -2 $(ECO_TO)/equiv.log

# the range top with the changed lane, timed flat in both modes
# The range top's files are taken as they are (-o), so the copies made from them are made again each time.
trial-flat-timing: trial-eco
	@rm -f $(TRIAL_BUILD)/own/flat/wfe_top.v $(TRIAL_BUILD)/own/flat/wfe_lane.v
	+@$(MAKE) --no-print-directory -o $(TOP_RANGE_BUILD)/final.v -o $(TOP_RANGE_BUILD)/final.spef \
	  -o $(TOP_RANGE_BUILD)/final.odb check-flat-timing OWN_BUILD=$(TRIAL_BUILD)/own TOP_BUILD=$(TOP_RANGE_BUILD) \
	  TOP_LANE_LIB=$(ECO_TO)/wfe_lane_ss.lib FLAT_LANE_NETLIST=$(ECO_TO)/final.v FLAT_LANE_SPEF=$(ECO_TO)/final.spef

# base layers and abstract unchanged, equivalence and flat timing
trial-checks: trial-eco
	@status=0; \
	  $(MAKE) --no-print-directory check-eco-base ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) CHECKS_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	  $(MAKE) --no-print-directory check-eco-abstract ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) CHECKS_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	  $(MAKE) --no-print-directory trial-equiv || status=1; \
	  $(MAKE) --no-print-directory trial-flat-timing || status=1; \
	  exit $$status

# The range lane's configuration on the changed layout. Its RTL, bench and synthesized netlist are the range
# revision's, so the items that compare the changed netlist with them fail by design and are recorded.
trial-signoff: trial-eco
	$(SIGNOFF) run signoff/wfe_lane_range.toml -D layout=$(ECO_TO) -j $(SIGNOFF_JOBS) --out $(TRIAL_BUILD)/signoff

trial: trial-checks bench-trial

endif
