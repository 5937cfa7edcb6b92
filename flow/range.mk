# range revision: the lane RTL with the range patch, laid out on the frozen base revision's databases
RANGE_PATCHES = eco/range
RANGE_BUILD ?= build/range
LANE_RANGE_BUILD ?= build/lane_range
TOP_RANGE_BUILD ?= build/top_range
RANGE_LANE_RTL = $(RANGE_BUILD)/rtl/wfe_pkg.sv \
  $(filter-out $(RANGE_BUILD)/rtl/wfe_pkg.sv,$(sort $(wildcard $(RANGE_BUILD)/rtl/*.sv)))

# The range levels reuse the base flow's rules in a second make on their own folders. The stage that
# each starts from is built here, so that make takes it as it is there (-o) and never goes back to
# a floorplan or a power grid of its own.
# The range top starts from the base top's database after its power grid and places its own cells.
RANGE_STARTS = -o $(LANE_RANGE_BUILD)/pdn.odb -o $(TOP_RANGE_BUILD)/pdn.odb -o $(TOP_BUMP_TABLE)
RANGE_LANE_VIEWS = TOP_LANE_LEF=$(LANE_RANGE_BUILD)/wfe_lane.lef TOP_LANE_LIB=$(LANE_RANGE_BUILD)/wfe_lane_ss.lib \
  TOP_LANE_FAST_LIB=$(LANE_RANGE_BUILD)/wfe_lane_ff.lib TOP_LANE_GDS=$(LANE_RANGE_BUILD)/final.gds
# The range lane may also use the kit's hold buffers (HB1xp67 to HB4xp67 in LVT), which the base lane
# bars with the other weak xp cells. Scan shift paths take most of the lane's hold buffers, and one
# HB4xp67 gives about the delay of three BUFx2 in 40% of their area.
RANGE_LANE_DONT_USE = $(filter-out *xp*_ASAP7*,$(LANE_DONT_USE)) A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HB*_ASAP7_75t_SL

# goals for the delay cells of hold repair in the final layouts, half of release 1.0's counts
RANGE_LANE_HOLD_CELLS_GOAL ?= 2552
RANGE_TOP_HOLD_CELLS_GOAL ?= 2393

# The range lane's input registers take the beats through the skid's select, and a branch moved ahead of the
# mean raised its input pins' setup by about 43 ps in its timing view, more than the frozen top's broadcast to
# lane 3 has, for 20 hold cells fewer. Its input branch stays where the tree builder puts it.
RANGE_LANE_EARLY_GATES =

RANGE_LANE_HANDOFF ?= build/handoff/lane_range
RANGE_TOP_HANDOFF ?= build/handoff/top_range

range_make = $(MAKE) --no-print-directory LANE_BUILD=$(LANE_RANGE_BUILD) LANE_RTL='$$(RANGE_LANE_RTL)' \
  LANE_DONT_USE='$(RANGE_LANE_DONT_USE)' LANE_EARLY_GATES='$(RANGE_LANE_EARLY_GATES)' \
  TOP_BUILD=$(TOP_RANGE_BUILD) $(RANGE_LANE_VIEWS) LANE_HANDOFF=$(RANGE_LANE_HANDOFF) \
  TOP_HANDOFF=$(RANGE_TOP_HANDOFF) $(RANGE_STARTS)

.PHONY: rtl-range synth-lane-range import-lane-range place-lane-range cts-lane-range route-lane-range \
  final-lane-range views-lane-range check-lane-range equiv-lane-range early-lane-range signoff-lane-range \
  final-top-range picture-top-range signoff-top-range ci-function-range ci-function-range-lane ci-function-range-top \
  clean-range

# the rules below belong to the first make only; the second one runs the base rules on the range folders
ifneq ($(LANE_BUILD),$(LANE_RANGE_BUILD))

# frozen base revision
RANGE_BASE_LANE ?= $(LANE_BUILD)
RANGE_BASE_TOP ?= $(TOP_BUILD)

# $(call range_run,FOLDER,STAGE,COMMAND) logs the stage and its run time into FOLDER
define range_run
	@echo "$(2): running"
	@mkdir -p $(1)
	@start=$$(date +%s); $(3) > $(1)/$(2).log 2>&1 || { tail -40 $(1)/$(2).log; echo "$(2): failed, see $(1)/$(2).log"; exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time
endef

# patched copies of the RTL and the testbench
# The testbench is copied whether or not a tb.patch exists, so that the range design descriptions
# name one place for it. An rtl.patch must exist, even if empty.
RANGE_SOURCES = $(shell find rtl tb -type f | LC_ALL=C sort)
RANGE_PATCH_FILES = $(RANGE_PATCHES)/rtl.patch $(wildcard $(RANGE_PATCHES)/tb.patch)

$(RANGE_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RANGE_SOURCES) $(RANGE_PATCH_FILES),)

$(RANGE_BUILD)/patched.txt: $(RANGE_BUILD)/sources.stamp
	@rm -rf $(RANGE_BUILD)/rtl $(RANGE_BUILD)/tb $@
	cp -r rtl tb $(RANGE_BUILD)/
	for patch in $(RANGE_PATCH_FILES); do patch -p1 -d $(RANGE_BUILD) --fuzz=0 --no-backup-if-mismatch < $$patch; done
	@test -s $(RANGE_PATCHES)/rtl.patch || echo "rtl-range: rtl.patch is empty, so the range RTL equals the base RTL"
	@cd $(RANGE_BUILD) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum > $(@F)

rtl-range: $(RANGE_BUILD)/patched.txt

# synthesis of the patched RTL, by the base rules
$(LANE_RANGE_BUILD)/synth.v: $(RANGE_BUILD)/patched.txt FORCE
	+@$(range_make) synth-lane

synth-lane-range: $(LANE_RANGE_BUILD)/synth.v

# Import: the new netlist on the frozen lane's database after its power grid, which holds the
# outline, rows, tracks, pins, macros, taps and grid and nothing placed from the netlist. The scan
# flops are swapped as in the base floorplan.
$(LANE_RANGE_BUILD)/import.stamp: $(LANE_RANGE_BUILD)/synth.v $(RANGE_BASE_LANE)/pdn.odb FORCE
	$(call stamp,$(LANE_RANGE_BUILD)/synth.v $(RANGE_BASE_LANE)/pdn.odb $(LANE_COMMON) flow/range/base_def.tcl \
	  flow/range/import.tcl flow/scan_swap.tcl,$(LANE_KIT) RANGE_LANE_DONT_USE LANE_ROUTING_LAYERS)

$(LANE_RANGE_BUILD)/pdn.odb: $(LANE_RANGE_BUILD)/import.stamp
	$(call range_run,$(LANE_RANGE_BUILD),base_def,LANE_BUILD=$(LANE_RANGE_BUILD) LANE_DONT_USE='$(RANGE_LANE_DONT_USE)' RANGE_BASE_DB=$(RANGE_BASE_LANE)/pdn.odb \
	  RANGE_BASE_DEF=$(LANE_RANGE_BUILD)/base_pdn.def $(PNR) flow/range/base_def.tcl)
	$(call range_run,$(LANE_RANGE_BUILD),import,LANE_BUILD=$(LANE_RANGE_BUILD) LANE_DONT_USE='$(RANGE_LANE_DONT_USE)' LANE_NETLIST=$(LANE_RANGE_BUILD)/synth.v \
	  RANGE_BASE_DEF=$(LANE_RANGE_BUILD)/base_pdn.def $(PNR) flow/range/import.tcl)
	@grep -h '^import:\|^scan:' $(LANE_RANGE_BUILD)/import.log

import-lane-range: $(LANE_RANGE_BUILD)/pdn.odb

# placement to views, and the placed checks, by the base rules and scripts
place-lane-range cts-lane-range route-lane-range final-lane-range views-lane-range check-lane-range \
  equiv-lane-range: %-range: $(LANE_RANGE_BUILD)/pdn.odb
	+@$(range_make) $*

early-lane-range: $(LANE_RANGE_BUILD)/pdn.odb
	+@$(range_make) place-lane
	$(SIGNOFF) run signoff/wfe_lane_range.toml --early $(LANE_RANGE_BUILD)/place.def -j $(SIGNOFF_JOBS)

signoff-lane-range: $(LANE_RANGE_BUILD)/pdn.odb
	+@$(range_make) final-lane views-lane
	$(call signoff_gated,wfe_lane_range,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# The range top starts from the base top's database after its power grid, which holds the top's netlist, outline,
# lanes, pins and grid and no placed standard cell. The range top's own placement, tree, repair and routing
# follow by the base rules, with the range lanes' views. Its spare groups are placed by the base top's rule: the
# strip and channel groups at the same points, the dense groups at the centres of the range top's own logic.
$(TOP_RANGE_BUILD)/start.stamp: $(RANGE_BASE_TOP)/pdn.odb FORCE
	$(call stamp,$(RANGE_BASE_TOP)/pdn.odb,)

$(TOP_RANGE_BUILD)/pdn.odb: $(TOP_RANGE_BUILD)/start.stamp
	cp $(RANGE_BASE_TOP)/pdn.odb $@

# fill, final database, extraction, drop and GDS, by the base rules and scripts
final-top-range: $(TOP_RANGE_BUILD)/pdn.odb
	+@$(range_make) final-top gds-top

# picture of the range top with its cells by kind, drawn as the lane's; doc/figures/top_range.png is generated here
picture-top-range: final-top-range
	LANE_PICTURE_DB=$(TOP_RANGE_BUILD)/final.odb LANE_PICTURE_BOXES=$(TOP_RANGE_BUILD)/picture_boxes.txt \
	  $(PNR) flow/lane/picture.tcl > $(TOP_RANGE_BUILD)/picture.log 2>&1
	python3 flow/lane/picture.py $(TOP_RANGE_BUILD)/picture_boxes.txt doc/figures/top_range.png --scale 2

signoff-top-range: final-top-range
	$(call signoff_gated,wfe_top_range,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# functional checks of the range revision on the patched copy, for CI
# CI runs the lane's, where the patch lies; the top's run in the whole sign-off, to keep CI near 20 minutes
ci-function-range-lane: $(RANGE_BUILD)/patched.txt
	$(SIGNOFF) run signoff/wfe_lane_range.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(RANGE_BUILD)/ci-lane

ci-function-range-top: $(RANGE_BUILD)/patched.txt
	$(SIGNOFF) run signoff/wfe_top_range.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(RANGE_BUILD)/ci-top

ci-function-range: ci-function-range-lane ci-function-range-top

clean-range:
	rm -rf $(RANGE_BUILD) $(LANE_RANGE_BUILD) $(TOP_RANGE_BUILD)

endif
