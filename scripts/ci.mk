# continuous integration and the whole sign-off
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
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

ci: ci-function ci-function-range-lane sim sim-park-bound-fault ci-flow ci-early check-floorplan check-floorplan-faults

# whole sign-off: the lane first, since the top's check of levels reads the lane's report
signoff-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	$(SIGNOFF) run signoff/wfe_lane.toml -D rev=$(REV) -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/wfe_top.toml -D rev=$(REV) -j $(SIGNOFF_JOBS)

# Every level of both revisions and the project's own checks run, so that one pass shows every miss. The
# range revision's levels start from the base revision's databases, so they come after them.
signoff:
	@status=0; \
	  $(MAKE) signoff-lane || status=1; \
	  $(MAKE) signoff-top || status=1; \
	  $(MAKE) signoff-lane-range || status=1; \
	  $(MAKE) signoff-top-range || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) check-drc-markers || status=1; \
	  $(MAKE) own-checks-range || status=1; \
	  $(MAKE) check-floorplan-range || status=1; \
	  $(MAKE) check-drc-markers LANE_BUILD=$(LANE_RANGE_BUILD) TOP_BUILD=$(TOP_RANGE_BUILD) REV=range || status=1; \
	  exit $$status

# The top's drc check reads the frame-buffer macros, which have no layout, as empty cells inside the
# lane's GDS, while the lane's own check takes them as their LEF pins. This check holds every M4
# width marker of the top's report to the macros' M4 supply pins, where the lane's grid lands its vias.
DRC_MARKERS = python3 scripts/drc_macro_markers.py --rule M4.W.3 --top-def $(TOP_BUILD)/final.def \
  --block-def $(LANE_BUILD)/final.def --block wfe_lane --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  --macro fakeregfile_128x64 --layer M4

.PHONY: check-drc-markers check-drc-markers-fault

check-drc-markers:
	$(DRC_MARKERS) --report build/signoff/wfe_top-$(REV)/drc/violations.txt

# passes only when the check fails on a report with one marker moved off its pin
check-drc-markers-fault:
	@if $(DRC_MARKERS) --report tests/cases/drc_markers/moved_marker.txt; then \
	  echo "check-drc-markers passed a marker off the pins"; exit 1; fi
	@echo "check-drc-markers fails on a marker off the pins, as it must"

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
