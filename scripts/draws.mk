# Second draws of sign-off's sampled checks, a review beside the whole sign-off (make signoff does not run them).
# Sign-off's check of the drawing runs the kit's deck on a sampled fifth of each die's windows, and its mutant
# check on one draw of mutants; --seed draws others. make draws runs the check of the drawing with each seed of
# DRAW_SEEDS on all eight layouts, and the mutant check with MUTANT_SEED on the four configurations whose RTL
# differs (the 1.1 GHz grade's RTL is the 1.0 GHz grade's), each run with its own folder under DRAWS_BUILD. The
# layouts are first shown equal to their release records (check-layouts), so the draws judge the released
# layouts. Each run waits for its memory as the sign-off runs do (in MEMORY_RESERVED, which a whole sign-off that
# runs beside it must share), yields to them, and runs at the lowest CPU priority, so that a sign-off beside it keeps
# its cores. scripts/draws.py then writes the record: each run's verdict, windows, markers, mutants, run time and
# peak memory, and each die's windows covered by the default draw (build/signoff, the whole sign-off's runs) and
# the new ones together.
DRAWS_BUILD ?= build/draws
DRAW_SEEDS ?= 1 2
MUTANT_SEED ?= 7
DRAW_CONFIGS = $(SIGNOFF_CONFIGS)
MUTANT_CONFIGS = wfe_lane wfe_lane_range wfe_top wfe_top_range
DRAWS_JOBS ?= 4
DRAWS_PARALLEL ?= 3
DRAWS_MEMORY_FOLDER ?= $(MEMORY_RESERVED)
DRAWS_NICE ?= 19
# A draw is polite: it waits while a sign-off run waits for memory, and needs DRAWS_LEAVE_GB free beside its own
# for the sign-off's steps that reserve nothing (own checks, power sums); it waits at most DRAWS_WAIT seconds.
DRAWS_LEAVE_GB ?= 10
DRAWS_WAIT ?= 28800

# Memory (GB) that each run reserves: its measured peak with about 15% on top, rounded up (measured peaks are in
# the run record of release 1.6)
DRAW_GB_lane_drc = 4
DRAW_GB_top_drc = 8
DRAW_GB_lane_mutants = 3
DRAW_GB_top_mutants = 5
draw_level = $(if $(findstring top,$(1)),top,lane)

DRAW_RUNS = $(foreach seed,$(DRAW_SEEDS),$(foreach config,$(DRAW_CONFIGS),$(DRAWS_BUILD)/drc/$(config)-seed$(seed).log)) \
  $(foreach config,$(MUTANT_CONFIGS),$(DRAWS_BUILD)/mutants/$(config)-seed$(MUTANT_SEED).log)

.PHONY: draws draws-runs draws-summary

# $(call draw_run,CONFIG,CHECK,SEED,GB) runs one draw within the machine's memory; the log is the target, and
# it is kept only when the run's verdict is SIGNOFF PARTIAL (the check passed and the others were left out)
define draw_run
	@mkdir -p $(@D)
	@echo "$(1) $(2) seed $(3): queued at $$(date +%H:%M:%S)"
	@python3 scripts/memory.py reserve draw-$(2)-$(1)-seed$(3) $(4) $$$$ --folder $(DRAWS_MEMORY_FOLDER) --polite \
	  --leave $(DRAWS_LEAVE_GB) --timeout $(DRAWS_WAIT) && \
	  { nice -n $(DRAWS_NICE) $(SIGNOFF) run signoff/$(1).toml --only $(2) --seed $(3) -j $(DRAWS_JOBS) -v \
	      --out $(basename $@) > $@.part 2>&1 & run=$$!; \
	    python3 scripts/memory.py watch $$run $(basename $@).mem & watch=$$!; status=0; \
	    wait $$run || status=$$?; wait $$watch || true; \
	    python3 scripts/memory.py release draw-$(2)-$(1)-seed$(3) --folder $(DRAWS_MEMORY_FOLDER); \
	    echo "$(1) $(2) seed $(3): $$(grep -E '^SIGNOFF ' $@.part || echo 'no verdict') (exit $$status, $$(date +%H:%M:%S))"; \
	    [ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $@.part; } && $(5) mv $@.part $@
endef

# a draw of the check of the drawing keeps the list of its windows and drops the window files
draw_windows = python3 scripts/draws.py windows $(basename $@) > $(basename $@).windows && \
  rm -f $(basename $@)/drc/window*.gds &&

$(DRAWS_BUILD)/drc/%.log:
	$(call draw_run,$(firstword $(subst -seed, ,$*)),drc,$(lastword $(subst -seed, ,$*)),$(DRAW_GB_$(call draw_level,$*)_drc),\
	  $(draw_windows))

$(DRAWS_BUILD)/mutants/%.log: $(RANGE_BUILD)/patched.txt
	$(call draw_run,$(firstword $(subst -seed, ,$*)),mutants,$(lastword $(subst -seed, ,$*)),$(DRAW_GB_$(call draw_level,$*)_mutants))

# every run goes on after another's failure, so that one pass shows every miss
draws-runs:
	@$(MAKE) --no-print-directory -k -j $(DRAWS_PARALLEL) $(DRAW_RUNS)

# the default draws are the whole sign-off's runs (DRAWS_DEFAULT)
DRAWS_DEFAULT ?= build/signoff

draws-summary:
	python3 scripts/draws.py summary $(DRAWS_BUILD) --default $(DRAWS_DEFAULT) --seeds $(DRAW_SEEDS) \
	  --mutant-seed $(MUTANT_SEED) --drc $(foreach config,$(DRAW_CONFIGS),$(config)=$(SIGNOFF_RUN_$(config))) \
	  --mutants $(MUTANT_CONFIGS) | tee $(DRAWS_BUILD)/summary.txt; exit $${PIPESTATUS[0]}

draws: check-layouts
	@status=0; $(MAKE) --no-print-directory draws-runs || status=1; \
	  $(MAKE) --no-print-directory draws-summary || status=1; exit $$status

# the record's own faults, on small run folders: a window that can't be placed, a new draw equal to the default
# and a run without its verdict fail; a good pair of draws passes
.PHONY: check-draws-faults
check-draws-faults:
	@rm -rf $(DRAWS_BUILD)/faults && mkdir -p $(DRAWS_BUILD)/faults
	python3 scripts/draws.py faults $(DRAWS_BUILD)/faults

ci: check-draws-faults
