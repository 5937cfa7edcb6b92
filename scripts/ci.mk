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

# reset from X and resets in mid-traffic on the RTL of both revisions, and the check's bad input
ci: check-reset-x-ci

# Memory: each sign-off run starts only once the machine holds its reservation beside the runs already started
# (flow/memory.cfg: its measured peak with a margin, and after a stated time its tail), and its own peak and run
# time are measured from beside it into MEMORY_BUILD.
MEMORY_BUILD ?= build/memory
include flow/memory.cfg
# the reservations; runs beside each other from two makes (the whole sign-off and the draws of scripts/draws.mk)
# share one folder, given to both
MEMORY_RESERVED ?= $(MEMORY_BUILD)/reserved

# $(call signoff_gated,CONFIG,ARGUMENTS) runs sign-off on signoff/CONFIG.toml within the machine's memory
signoff_gated = python3 scripts/memory.py reserve $(1) $(SIGNOFF_GB_$(1)) $$$$ --folder $(MEMORY_RESERVED) \
  $(SIGNOFF_TAIL_$(1)) && \
  { $(SIGNOFF) run signoff/$(1).toml $(2) & run=$$!; python3 scripts/memory.py watch $$run $(MEMORY_BUILD)/$(1).txt & \
    watch=$$!; status=0; wait $$run || status=$$?; wait $$watch || true; \
    python3 scripts/memory.py release $(1) --folder $(MEMORY_RESERVED); exit $$status; }

# a sign-off run of signoff/CONFIG.toml on the layouts as they are
signoff-run-%:
	$(call signoff_gated,$*,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# sign-off of one level of the base revision of the 1.0 GHz grade
signoff-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	$(call signoff_gated,wfe_lane,-D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-top: $(TOP_BUILD)/final.gds
	$(call signoff_gated,wfe_top,-D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# The whole sign-off: the eight configurations of both grades and both revisions, each with the release bars,
# and every own check of both grades, in one run. The released layouts are built again and shown equal by
# checksum to the files recorded when they were released; each configuration is then signed off on them.
SIGNOFF_CONFIGS = wfe_lane wfe_lane_range wfe_lane_g1100 wfe_lane_range_g1100 \
  wfe_top wfe_top_range wfe_top_g1100 wfe_top_range_g1100
# the sign-off run (build/signoff/RUN) that each configuration writes
SIGNOFF_RUN_wfe_lane = wfe_lane-base
SIGNOFF_RUN_wfe_lane_range = wfe_lane-range
SIGNOFF_RUN_wfe_lane_g1100 = wfe_lane_g1100-base
SIGNOFF_RUN_wfe_lane_range_g1100 = wfe_lane_g1100-range
SIGNOFF_RUN_wfe_top = wfe_top-base
SIGNOFF_RUN_wfe_top_range = wfe_top-range
SIGNOFF_RUN_wfe_top_g1100 = wfe_top_g1100-base
SIGNOFF_RUN_wfe_top_range_g1100 = wfe_top_g1100-range
LEVELS_BUILD = build/levels
LEVELS_FLAGS ?= --release
LEVELS_JOBS ?= 8

G1000_LAYOUTS = final-lane views-lane final-top gds-top final-lane-range views-lane-range final-top-range

.PHONY: layouts-g1000 check-layouts signoff-levels own-checks-g1000 signoff-g1000

layouts-g1000:
	$(MAKE) --no-print-directory $(G1000_LAYOUTS)

# The 1.0 GHz base lane and range lane are release 1.2's (runs/release12_layouts.sha256, whose tops are no longer
# built), the 1.1 GHz lanes release 1.4's (runs/release14_layouts.sha256), and the four tops release 1.7's
# (runs/release17_layouts.sha256, written by scripts/layout_hashes.py write from the tops' final DEF, GDS, netlist
# and parasitics).
LAYOUT_TABLES = release12 release14 release17
LAYOUT_FOLDERS_release12 = build/lane build/lane_range
LAYOUT_FOLDERS_release14 = build/lane_g1100 build/lane_range_g1100
LAYOUT_FOLDERS_release17 = build/top build/top_range build/top_g1100 build/top_range_g1100

check-layouts:
	@mkdir -p build/checks
	@status=0; \
	  $(foreach table,$(LAYOUT_TABLES),python3 scripts/layout_hashes.py check runs/$(table)_layouts.sha256 \
	    $(LAYOUT_FOLDERS_$(table)) > build/checks/layouts_$(table).txt 2>&1 || status=1; \
	    cat build/checks/layouts_$(table).txt; \
	    grep -q -E '^\S+: [0-9]+ of [0-9]+ items pass$$' build/checks/layouts_$(table).txt || status=1;) \
	  [ $$status -eq 0 ] && echo "check-layouts: passed" || echo "check-layouts: failed"; exit $$status

# One configuration's sign-off, with its output in LEVELS_BUILD/CONFIG.log and its exit status in
# LEVELS_BUILD/CONFIG.status. The target itself succeeds, so that a top still runs after a failed lane and one
# pass shows every miss; signoff-levels judges the statuses. A top's check of levels reads its lane's report, so
# each top waits for its lane.
signoff-level-%:
	@mkdir -p $(LEVELS_BUILD) && rm -f $(LEVELS_BUILD)/$*.status
	@echo "$*: queued at $$(date +%H:%M:%S), log in $(LEVELS_BUILD)/$*.log"
	@status=0; ( $(call signoff_gated,$*,-j $(SIGNOFF_JOBS) $(LEVELS_FLAGS)) ) > $(LEVELS_BUILD)/$*.log 2>&1 || \
	  status=$$?; echo $$status > $(LEVELS_BUILD)/$*.status; \
	  echo "$*: $$(grep -E '^SIGNOFF ' $(LEVELS_BUILD)/$*.log || echo "no verdict") (exit $$status, $$(date +%H:%M:%S))"

signoff-level-wfe_top: signoff-level-wfe_lane
signoff-level-wfe_top_range: signoff-level-wfe_lane_range
signoff-level-wfe_top_g1100: signoff-level-wfe_lane_g1100
signoff-level-wfe_top_range_g1100: signoff-level-wfe_lane_range_g1100

signoff-levels:
	@rm -rf $(LEVELS_BUILD) && mkdir -p $(LEVELS_BUILD)
	@$(MAKE) --no-print-directory -j $(LEVELS_JOBS) $(addprefix signoff-level-,$(SIGNOFF_CONFIGS))
	@python3 scripts/levels_summary.py $(LEVELS_BUILD) $(MEMORY_BUILD) $(filter --release,$(LEVELS_FLAGS)) \
	  $(foreach config,$(SIGNOFF_CONFIGS),$(config)=$(SIGNOFF_RUN_$(config))) | tee $(LEVELS_BUILD)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# the 1.0 GHz grade's own checks of both revisions: scan shift, reset from X, flat timing, SLVT share, drop of
# lane and top together, hold cells, spares and the range top's floorplan against the base top's
own-checks-g1000:
	@status=0; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-range || status=1; \
	  $(MAKE) --no-print-directory check-spares-range || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-range || status=1; \
	  exit $$status

# The layouts of both grades are built first, since no make may run beside another on the same stages; the
# sign-off runs then wait on each other only for memory and for a top's lane. Every part runs, so that one pass
# shows every miss, and the run fails if any part did.
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory layouts-g1000 || status=1; \
	  $(MAKE) --no-print-directory g1100 || status=1; \
	  $(MAKE) --no-print-directory check-layouts || status=1; \
	  $(MAKE) --no-print-directory signoff-levels || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1000 || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1100 || status=1; \
	  $(MAKE) --no-print-directory power-sum || status=1; \
	  $(MAKE) --no-print-directory power-sum-g1100 || status=1; \
	  echo "make signoff: $$( [ $$status -eq 0 ] && echo passed || echo failed) at $$(date +%H:%M:%S)"; \
	  exit $$status

# the 1.0 GHz grade alone, with the ordinary bars unless LEVELS_FLAGS says otherwise
signoff-g1000:
	@status=0; \
	  $(MAKE) --no-print-directory layouts-g1000 || status=1; \
	  $(MAKE) --no-print-directory SIGNOFF_CONFIGS="wfe_lane wfe_lane_range wfe_top wfe_top_range" \
	    LEVELS_FLAGS="$(SIGNOFF_FLAGS)" signoff-levels || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1000 || status=1; \
	  exit $$status

# Hand-off of both revisions. Beside the views that signoff-lane-views and handoff-top write, each level
# gets its final database and DEF, and from its sign-off run the constraints as applied in each mode and
# corner, the setup and hold reports at SS and FF in both modes, the drop report of each supply net and the
# sign-off report itself (report.json: verdict, figures and every check's items).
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
	cp build/signoff/$(3)/report.json $(1)/$(4)_signoff.json
	cd $(1) && sha256sum $(4)* > SHA256SUMS
endef

.PHONY: handoff-signoff handoff-range

# the sign-off runs whose reports go with each level (a grade names its own)
HANDOFF_LANE_RUN ?= wfe_lane-$(REV)
HANDOFF_TOP_RUN ?= wfe_top-$(REV)
HANDOFF_LANE_RANGE_RUN ?= wfe_lane-range
HANDOFF_TOP_RANGE_RUN ?= wfe_top-range

handoff-signoff: signoff-lane-views handoff-top
	$(call handoff_signoff,$(LANE_HANDOFF),$(LANE_BUILD),$(HANDOFF_LANE_RUN),wfe_lane)
	$(call handoff_signoff,$(TOP_HANDOFF),$(TOP_BUILD),$(HANDOFF_TOP_RUN),wfe_top)

handoff-range: final-top-range
	+@$(range_make) signoff-lane-views handoff-top
	$(call handoff_signoff,$(RANGE_LANE_HANDOFF),$(LANE_RANGE_BUILD),$(HANDOFF_LANE_RANGE_RUN),wfe_lane)
	$(call handoff_signoff,$(RANGE_TOP_HANDOFF),$(TOP_RANGE_BUILD),$(HANDOFF_TOP_RANGE_RUN),wfe_top)

# make handoff writes the folders of all eight configurations from the reports of the whole sign-off, and
# build/handoff/handoff.sha256, the checksum of every file in them.
.PHONY: handoff-g1000 handoff-check
handoff-g1000: handoff-signoff handoff-range

HANDOFF_SUMS = build/handoff/handoff.sha256

handoff:
	$(MAKE) --no-print-directory handoff-g1000
	$(MAKE) --no-print-directory handoff-g1100
	python3 scripts/handoff_sums.py write $(HANDOFF_SUMS) build/handoff

handoff-check:
	python3 scripts/handoff_sums.py check $(HANDOFF_SUMS) build/handoff
