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

# Memory: each sign-off run starts only once the machine holds its measured peak beside the runs already started
# (flow/memory.cfg), and its own peak is measured from beside it into MEMORY_BUILD.
MEMORY_BUILD ?= build/memory
include flow/memory.cfg

# $(call signoff_gated,CONFIG,ARGUMENTS) runs sign-off on signoff/CONFIG.toml within the machine's memory
signoff_gated = python3 scripts/memory.py reserve $(1) $(SIGNOFF_GB_$(1)) $$$$ --folder $(MEMORY_BUILD)/reserved && \
  { $(SIGNOFF) run signoff/$(1).toml $(2) & run=$$!; python3 scripts/memory.py watch $$run $(MEMORY_BUILD)/$(1).txt & \
    watch=$$!; status=0; wait $$run || status=$$?; wait $$watch || true; \
    python3 scripts/memory.py release $(1) --folder $(MEMORY_BUILD)/reserved; exit $$status; }

# a sign-off run of signoff/CONFIG.toml on the layouts as they are, for the whole sign-off's parallel phases
signoff-run-%:
	$(call signoff_gated,$*,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# whole sign-off: the lane first, since the top's check of levels reads the lane's report
signoff-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/wfe_lane_ss.lib
	$(call signoff_gated,wfe_lane,-D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-top: $(TOP_BUILD)/final.gds
	$(call signoff_gated,wfe_top,-D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# The 1.0 GHz grade's base lane, base top and range lane keep release 1.2's build inputs, so their release 1.2
# sign-off stands: make signoff builds them again, shows them equal to release 1.2's by checksum
# (runs/release12_layouts.sha256), and signs off the range top, which places its own cells since release 1.4,
# with the range lane's run beside it for the check of levels and the drop of both together. Then the 1.1 GHz
# grade is signed off whole.
G1000_LAYOUTS = final-lane views-lane final-top gds-top final-lane-range views-lane-range final-top-range
G1000_RELEASED = build/lane build/lane_range build/top

.PHONY: layouts-g1000 check-layouts-g1000 signoff-g1000 signoff-g1000-range-top own-checks-g1000-range-top

layouts-g1000:
	$(MAKE) --no-print-directory $(G1000_LAYOUTS)

check-layouts-g1000:
	$(call own_judge,build/g1000/layouts.txt,python3 scripts/layout_hashes.py check runs/release12_layouts.sha256 \
	  $(G1000_RELEASED))

# the range top's own checks: flat timing with its eight lanes, hold cells, SLVT share, drop of lane and top
# together, scan and reset of the range revision, spares and floorplan
own-checks-g1000-range-top:
	@status=0; \
	  $(MAKE) --no-print-directory own-checks-range || status=1; \
	  $(MAKE) --no-print-directory check-spares-range || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-range || status=1; \
	  exit $$status

signoff-g1000-range-top:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run-wfe_lane_range || status=1; \
	  $(MAKE) --no-print-directory signoff-run-wfe_top_range || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1000-range-top || status=1; \
	  exit $$status

# The layouts of both grades are built first, since no make may run beside another on the same stages. The
# sign-off runs then wait on each other only for memory and for a top's lanes.
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory layouts-g1000 || status=1; \
	  $(MAKE) --no-print-directory check-layouts-g1000 || status=1; \
	  $(MAKE) --no-print-directory g1100 || status=1; \
	  $(MAKE) -k -j 2 signoff-run-wfe_lane_g1100 signoff-run-wfe_lane_range_g1100 || status=1; \
	  $(MAKE) -k -j 2 signoff-g1000-range-top signoff-run-wfe_top_g1100 || status=1; \
	  $(MAKE) --no-print-directory signoff-run-wfe_top_range_g1100 || status=1; \
	  $(MAKE) --no-print-directory own-checks-g1100 || status=1; \
	  exit $$status

# Every level of both revisions of the 1.0 GHz grade and the project's own checks run, so that one pass shows
# every miss. The lanes of both revisions are signed off side by side, then the tops, whose check of levels reads
# the lanes' reports. SIGNOFF_FLAGS=--record refreshes runs/signoff.csv.
signoff-g1000:
	@status=0; \
	  $(MAKE) --no-print-directory layouts-g1000 || status=1; \
	  $(MAKE) -k -j 2 signoff-run-wfe_lane signoff-run-wfe_lane_range || status=1; \
	  $(MAKE) -k -j 2 signoff-run-wfe_top signoff-run-wfe_top_range || status=1; \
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

# The 1.0 GHz grade's whole hand-off needs every level's sign-off reports, which only signoff-g1000 writes. Where
# release 1.2's sign-off stands, its hand-off does too, so make handoff writes the 1.1 GHz grade's four folders and
# the 1.0 GHz range revision's two, whose top is new and whose reports make signoff writes.
.PHONY: handoff-g1000
handoff-g1000: handoff-signoff handoff-range

handoff: handoff-g1100
	$(MAKE) --no-print-directory handoff-range
