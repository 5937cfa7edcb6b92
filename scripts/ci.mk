# continuous integration and the whole sign-off
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
REV ?= base

.PHONY: ci ci-function ci-early signoff signoff-lane signoff-top

# functional checks of both levels on the RTL: design description, bench, coverage and mutants
ci-function:
	$(SIGNOFF) run signoff/wfe_lane.toml -D rev=$(REV) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-lane
	$(SIGNOFF) run signoff/wfe_top.toml -D rev=$(REV) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-top

# constraints and taps of both placed levels
ci-early: $(LANE_BUILD)/place.odb $(TOP_BUILD)/placed.odb
	$(SIGNOFF) run signoff/wfe_lane.toml -D rev=$(REV) --early $(LANE_BUILD)/place.def -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/wfe_top.toml -D rev=$(REV) --early $(TOP_BUILD)/placed.def -j $(SIGNOFF_JOBS)

ci: ci-function ci-function-range-lane sim sim-park-bound-fault sim-range sim-range-take-fault ci-flow ci-early check-floorplan \
  check-floorplan-faults

# bad inputs of the spare, base-layer and abstract checks, on small cases
ci: check-faults-quick

# whole sign-off: the lane first, since the top's check of levels reads the lane's report
signoff-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	$(SIGNOFF) run signoff/wfe_lane.toml -D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/wfe_top.toml -D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Every level of both revisions and the project's own checks run, so that one pass shows every miss. The
# lanes of both revisions are signed off side by side, then the tops, whose check of levels reads the lanes'
# reports. SIGNOFF_FLAGS=--record refreshes runs/signoff.csv.
signoff:
	@status=0; \
	  $(MAKE) -k -j 2 signoff-lane signoff-lane-range || status=1; \
	  $(MAKE) -k -j 2 signoff-top signoff-top-range || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) own-checks-range || status=1; \
	  $(MAKE) check-spares-range || status=1; \
	  $(MAKE) check-floorplan-range || status=1; \
	  exit $$status

# Hand-off of both revisions. Beside the views that signoff-lane-views and handoff-top write, each level
# gets its final database and DEF, and from its sign-off run the constraints as applied in each mode and
# corner, the setup and hold reports at SS and FF in both modes and the drop report of each supply net.
HANDOFF_MODES = func shift

# $(call handoff_signoff,FOLDER,BUILD,RUN,NAME)
define handoff_signoff
	cp $(2)/final.odb $(1)/$(4).odb
	cp $(2)/final.def $(1)/$(4).def
	for mode in $(HANDOFF_MODES); do \
	  for corner in SS TT FF; do \
	    cp build/signoff/$(3)/timing/$$mode/$$corner/effective.sdc $(1)/$(4)_$${mode}_$${corner,,}.sdc; \
	  done; \
	  for corner in SS FF; do \
	    for check in setup hold; do \
	      cp build/signoff/$(3)/timing/$$mode/$$corner/$$check.rpt $(1)/$(4)_$${mode}_$${corner,,}_$$check.rpt; \
	    done; \
	  done; \
	done
	for net in VDD VSS; do \
	  cp build/signoff/$(3)/ir/$$net.log $(1)/$(4)_ir_$$net.rpt; \
	  cp build/signoff/$(3)/ir/$$net.voltage.csv $(1)/$(4)_ir_$$net.voltage.csv; \
	done
	cd $(1) && sha256sum $(4)* > SHA256SUMS
endef

.PHONY: handoff-signoff handoff-range

handoff-signoff: signoff-lane-views handoff-top
	$(call handoff_signoff,$(LANE_HANDOFF),$(LANE_BUILD),wfe_lane-$(REV),wfe_lane)
	$(call handoff_signoff,$(TOP_HANDOFF),$(TOP_BUILD),wfe_top-$(REV),wfe_top)

handoff-range: final-top-range
	+@$(range_make) signoff-lane-views handoff-top
	$(call handoff_signoff,build/handoff/lane_range,$(LANE_RANGE_BUILD),wfe_lane-range,wfe_lane)
	$(call handoff_signoff,build/handoff/top_range,$(TOP_RANGE_BUILD),wfe_top-range,wfe_top)

handoff: handoff-signoff handoff-range
