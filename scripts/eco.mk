# spare cells of each level, and a metal-only change against its released level
CHECKS_BUILD ?= build/checks
CHECKS_CASES = tests/cases/own_checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-spares check-spares-range check-spares-lane check-spares-top check-eco-base check-eco-abstract \
  check-eco-faults check-faults-quick

# spare groups: count, reach from the logic, ties, chains and placement against the spare list beside the DEF
SPARES_LANE_REACH ?= 15
SPARES_TOP_REACH ?= 25
SPARES_LANE_BUILD ?= $(LANE_BUILD)
SPARES_LANE_SYNTH ?= $(SPARES_LANE_BUILD)/synth.v
SPARES_LANE_CHAINS ?= $(SPARES_LANE_BUILD)/scan_chains.txt
SPARES_TOP_BUILD ?= $(TOP_BUILD)
SPARES_TOP_SYNTH ?= $(SPARES_TOP_BUILD)/synth.v
SPARES_TOP_CHAINS ?= $(SPARES_TOP_BUILD)/scan_chains.txt
SPARES_TOP_LANE_LEF ?= $(TOP_LANE_LEF)
SPARES_REPORTS ?= $(CHECKS_BUILD)/spares

# $(call check_spares,LEVEL,DEF,NETLIST,CHAINS,REACH,BLOCK LEFS)
check_spares = python3 scripts/check_spares.py $(1) --def $(2) --synth $(3) --chains $(4) --reach $(5) \
  --lef $(LANE_CELL_LEFS) $(LANE_MACRO_LEFS) $(6)

check-spares-lane:
	$(call own_judge,$(SPARES_REPORTS)/lane.txt,$(call check_spares,lane,$(SPARES_LANE_BUILD)/final.def,\
	  $(SPARES_LANE_SYNTH),$(SPARES_LANE_CHAINS),$(SPARES_LANE_REACH)))

check-spares-top:
	$(call own_judge,$(SPARES_REPORTS)/top.txt,$(call check_spares,top,$(SPARES_TOP_BUILD)/final.def,\
	  $(SPARES_TOP_SYNTH),$(SPARES_TOP_CHAINS),$(SPARES_TOP_REACH),$(SPARES_TOP_LANE_LEF)))

# both levels run, so that one report shows every miss
check-spares:
	@status=0; for level in lane top; do $(MAKE) --no-print-directory check-spares-$$level || status=1; done; \
	  exit $$status

# The range top places its own cells, spares and chains from the base top's netlist.
check-spares-range:
	@status=0; for level in lane top; do $(MAKE) --no-print-directory check-spares-$$level \
	  SPARES_LANE_BUILD=$(LANE_RANGE_BUILD) SPARES_TOP_BUILD=$(TOP_RANGE_BUILD) SPARES_TOP_SYNTH=$(TOP_BUILD)/synth.v \
	  SPARES_TOP_LANE_LEF=$(LANE_RANGE_BUILD)/wfe_lane.lef SPARES_REPORTS=$(CHECKS_BUILD)/spares_range || status=1; \
	  done; exit $$status

# metal-only change: ECO_FROM is the released level's folder, ECO_TO the change's
ECO_LAYERS ?= $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
eco_base = $(CHECKS_PYTHON) scripts/eco_base_layers.py --from-def $(1) --to-def $(2) \
  $(if $(3),--from-gds $(3) --to-gds $(4) --layers $(ECO_LAYERS))
eco_folders = @test -n "$(ECO_FROM)" -a -n "$(ECO_TO)" || { echo "$@: give ECO_FROM and ECO_TO"; exit 1; }

check-eco-base:
	$(eco_folders)
	$(call own_judge,$(CHECKS_BUILD)/eco/base.txt,$(call eco_base,$(ECO_FROM)/final.def,$(ECO_TO)/final.def,\
	  $(ECO_FROM)/final.gds,$(ECO_TO)/final.gds))

check-eco-abstract:
	$(eco_folders)
	$(call own_judge,$(CHECKS_BUILD)/eco/abstract.txt,python3 scripts/lef_compare.py $(ECO_FROM)/wfe_lane.lef \
	  $(ECO_TO)/wfe_lane.lef)

# bad changes made from the base lane's final layout
ECO_FAULT_FROM ?= $(LANE_BUILD)

check-eco-faults:
	@mkdir -p $(CHECKS_BUILD)/faults
	@sed -f $(CHECKS_CASES)/eco_cell_moved.sed $(ECO_FAULT_FROM)/final.def > $(CHECKS_BUILD)/faults/eco_cell_moved.def
	$(call own_fault,eco_cell_moved,base-components,\
	  $(call eco_base,$(ECO_FAULT_FROM)/final.def,$(CHECKS_BUILD)/faults/eco_cell_moved.def))
	@sed -f $(CHECKS_CASES)/eco_cell_resized.sed $(ECO_FAULT_FROM)/final.def > $(CHECKS_BUILD)/faults/eco_cell_resized.def
	$(call own_fault,eco_cell_resized,base-components,\
	  $(call eco_base,$(ECO_FAULT_FROM)/final.def,$(CHECKS_BUILD)/faults/eco_cell_resized.def))
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/eco_extra_gate.py $(ECO_FAULT_FROM)/final.gds \
	  $(CHECKS_BUILD)/faults/eco_extra_gate.gds
	$(call own_fault,eco_extra_gate,base-layers,$(call eco_base,$(ECO_FAULT_FROM)/final.def,$(ECO_FAULT_FROM)/final.def,\
	  $(ECO_FAULT_FROM)/final.gds,$(CHECKS_BUILD)/faults/eco_extra_gate.gds))
	@sed -f $(CHECKS_CASES)/eco_pin_moved.sed $(ECO_FAULT_FROM)/wfe_lane.lef > $(CHECKS_BUILD)/faults/eco_pin_moved.lef
	$(call own_fault,eco_pin_moved,abstract-pins,python3 scripts/lef_compare.py $(ECO_FAULT_FROM)/wfe_lane.lef \
	  $(CHECKS_BUILD)/faults/eco_pin_moved.lef)

LEVELS_CASE = $(CHECKS_CASES)/levels

# the same faults on the small lane cases, without a GDS, for CI
check-faults-quick:
	@mkdir -p $(CHECKS_BUILD)/faults/quick
	@sed -f $(CHECKS_CASES)/spares_output_loaded.sed $(CHECKS_CASES)/spares_lane.def \
	  > $(CHECKS_BUILD)/faults/quick/spares_lane.def
	$(call own_fault,spares_output_loaded_small,lane-spare-outputs,\
	  $(call check_spares,lane,$(CHECKS_BUILD)/faults/quick/spares_lane.def,$(CHECKS_CASES)/spares_lane_synth.v,\
	  $(CHECKS_CASES)/spares_lane_chains.txt,$(SPARES_LANE_REACH)) --spares $(CHECKS_CASES)/spares_lane.txt)
	@sed -f $(CHECKS_CASES)/eco_cell_moved.sed $(CHECKS_CASES)/spares_lane.def \
	  > $(CHECKS_BUILD)/faults/quick/eco_cell_moved.def
	$(call own_fault,eco_cell_moved_small,base-components,\
	  $(call eco_base,$(CHECKS_CASES)/spares_lane.def,$(CHECKS_BUILD)/faults/quick/eco_cell_moved.def))
	@sed -f $(CHECKS_CASES)/eco_cell_resized.sed $(CHECKS_CASES)/spares_lane.def \
	  > $(CHECKS_BUILD)/faults/quick/eco_cell_resized.def
	$(call own_fault,eco_cell_resized_small,base-components,\
	  $(call eco_base,$(CHECKS_CASES)/spares_lane.def,$(CHECKS_BUILD)/faults/quick/eco_cell_resized.def))
	@sed -f $(CHECKS_CASES)/eco_pin_moved.sed $(CHECKS_CASES)/eco_lane_abstract.lef \
	  > $(CHECKS_BUILD)/faults/quick/eco_pin_moved.lef
	$(call own_fault,eco_pin_moved_small,abstract-pins,python3 scripts/lef_compare.py \
	  $(CHECKS_CASES)/eco_lane_abstract.lef $(CHECKS_BUILD)/faults/quick/eco_pin_moved.lef)
	@sed -f $(CHECKS_CASES)/eco_lane_moved.sed $(CHECKS_CASES)/eco_top_small.def \
	  > $(CHECKS_BUILD)/faults/quick/eco_lane_moved.def
	$(call own_fault,eco_lane_moved_small,base-components,\
	  $(call eco_base,$(CHECKS_CASES)/eco_top_small.def,$(CHECKS_BUILD)/faults/quick/eco_lane_moved.def))
	$(call own_fault,layout_hashes_changed,tests/cases/own_checks/spares_lane.def,\
	  python3 scripts/layout_hashes.py check $(CHECKS_CASES)/layout_hashes_changed.sha256)
	$(call own_judge,$(CHECKS_BUILD)/faults/quick/layout_hashes_partial.txt,\
	  python3 scripts/layout_hashes.py check $(CHECKS_CASES)/layout_hashes_partial.sha256 tests/cases/own_checks)
	$(call own_fault,layout_hashes_folder_empty,tests/cases/none/,\
	  python3 scripts/layout_hashes.py check $(CHECKS_CASES)/layout_hashes_changed.sha256 tests/cases/none)
	$(call own_judge,$(CHECKS_BUILD)/faults/quick/levels_pass.txt,python3 scripts/levels_summary.py \
	  $(LEVELS_CASE)/status $(LEVELS_CASE)/memory --release --runs $(LEVELS_CASE)/runs wfe_lane=wfe_lane-base)
	@rm -rf $(CHECKS_BUILD)/faults/quick/levels && mkdir -p $(CHECKS_BUILD)/faults/quick/levels && \
	  cp -r $(LEVELS_CASE)/status $(LEVELS_CASE)/runs $(CHECKS_BUILD)/faults/quick/levels/ && \
	  echo 1 > $(CHECKS_BUILD)/faults/quick/levels/status/wfe_lane.status && \
	  sed -i 's/"release": true/"release": false/' $(CHECKS_BUILD)/faults/quick/levels/runs/wfe_lane-base/report.json
	$(call own_fault,levels_exit_status,wfe_lane,python3 scripts/levels_summary.py \
	  $(CHECKS_BUILD)/faults/quick/levels/status $(LEVELS_CASE)/memory --runs $(LEVELS_CASE)/runs wfe_lane=wfe_lane-base)
	$(call own_fault,levels_no_release_bars,wfe_lane,python3 scripts/levels_summary.py $(LEVELS_CASE)/status \
	  $(LEVELS_CASE)/memory --release --runs $(CHECKS_BUILD)/faults/quick/levels/runs wfe_lane=wfe_lane-base)
	@rm -rf $(CHECKS_BUILD)/faults/quick/handoff && mkdir -p $(CHECKS_BUILD)/faults/quick/handoff && \
	  cp -r $(LEVELS_CASE) $(CHECKS_BUILD)/faults/quick/handoff/folder && \
	  python3 scripts/handoff_sums.py write $(CHECKS_BUILD)/faults/quick/handoff/sums.sha256 \
	    $(CHECKS_BUILD)/faults/quick/handoff/folder
	$(call own_judge,$(CHECKS_BUILD)/faults/quick/handoff_pass.txt,python3 scripts/handoff_sums.py check \
	  $(CHECKS_BUILD)/faults/quick/handoff/sums.sha256 $(CHECKS_BUILD)/faults/quick/handoff/folder)
	@echo 0.1 >> $(CHECKS_BUILD)/faults/quick/handoff/folder/memory/wfe_lane.txt
	$(call own_fault,handoff_file_changed,memory/wfe_lane.txt,python3 scripts/handoff_sums.py check \
	  $(CHECKS_BUILD)/faults/quick/handoff/sums.sha256 $(CHECKS_BUILD)/faults/quick/handoff/folder)
	@touch $(CHECKS_BUILD)/faults/quick/handoff/folder/extra.txt
	$(call own_fault,handoff_file_unlisted,extra.txt,python3 scripts/handoff_sums.py check \
	  $(CHECKS_BUILD)/faults/quick/handoff/sums.sha256 $(CHECKS_BUILD)/faults/quick/handoff/folder)
	@mkdir -p $(CHECKS_BUILD)/faults/quick/memory
	@python3 scripts/memory.py reserve first 8 $$$$ --total 16 --folder $(CHECKS_BUILD)/faults/quick/memory && \
	  if python3 scripts/memory.py reserve second 8 $$$$ --total 16 --timeout 0 \
	    --folder $(CHECKS_BUILD)/faults/quick/memory; then \
	    echo "memory_gate_full: a second run was let in beyond the machine's memory"; exit 1; \
	  else echo "memory_gate_full: the second run waits for the first, and ends on its time-out"; fi
	@rm -rf $(CHECKS_BUILD)/faults/quick/memory_tail
	@python3 scripts/memory.py reserve first 8 $$$$ --total 16 --tail 4 --after 1 \
	    --folder $(CHECKS_BUILD)/faults/quick/memory_tail && \
	  if python3 scripts/memory.py reserve second 8 $$$$ --total 16 --timeout 0 \
	    --folder $(CHECKS_BUILD)/faults/quick/memory_tail; then \
	    echo "memory_gate_peak: a second run was let in during the first one's peak"; exit 1; fi; \
	  sleep 2; python3 scripts/memory.py reserve second 8 $$$$ --total 16 --timeout 0 \
	    --folder $(CHECKS_BUILD)/faults/quick/memory_tail && \
	  echo "memory_gate_tail: the second run waits during the first one's peak and starts beside its tail"
	@rm -rf $(CHECKS_BUILD)/faults/quick/memory_polite
	@python3 scripts/memory.py reserve first 8 $$$$ --total 16 --folder $(CHECKS_BUILD)/faults/quick/memory_polite && \
	  { python3 scripts/memory.py reserve second 8 $$$$ --total 16 --timeout 6 \
	      --folder $(CHECKS_BUILD)/faults/quick/memory_polite > /dev/null 2>&1 & waiter=$$!; sleep 2; \
	    if python3 scripts/memory.py reserve review 1 $$$$ --total 16 --timeout 0 --polite \
	      --folder $(CHECKS_BUILD)/faults/quick/memory_polite; then \
	      echo "memory_gate_polite: a polite run went ahead of a waiting run"; exit 1; fi; \
	    wait $$waiter || true; \
	    python3 scripts/memory.py reserve review 1 $$$$ --total 16 --timeout 0 --polite \
	      --folder $(CHECKS_BUILD)/faults/quick/memory_polite && \
	    echo "memory_gate_polite: a polite run yields to a waiting run and starts once none waits"; }
