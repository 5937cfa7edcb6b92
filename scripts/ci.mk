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

ci: ci-function sim sim-park-bound-fault ci-flow ci-early check-floorplan check-floorplan-faults

# whole sign-off: the lane first, since the top's check of levels reads the lane's report
signoff-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	$(SIGNOFF) run signoff/wfe_lane.toml -D rev=$(REV) -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/wfe_top.toml -D rev=$(REV) -j $(SIGNOFF_JOBS)

# every level and the project's own checks run, so that one pass shows every miss
signoff:
	@status=0; \
	  $(MAKE) signoff-lane || status=1; \
	  $(MAKE) signoff-top || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) check-drc-markers || status=1; \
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
