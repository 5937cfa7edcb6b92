# trial change of the top: the base revision with the patches in eco/trial_top, recorded and not released
TRIAL_TOP_BUILD ?= build/trial_top
TRIAL_TOP_SRC = $(TRIAL_TOP_BUILD)/src
TRIAL_TOP_BENCH_DIR = $(TRIAL_TOP_BUILD)/sim
TRIAL_TOP_RELEASE_BENCH_DIR = $(TRIAL_TOP_BUILD)/sim-release
TRIAL_TOP_README ?= eco/trial_top/README.rst
TRIAL_TOP_RELEASE_RTL = rtl/wfe_pkg.sv $(filter-out rtl/wfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TRIAL_TOP_RTL = $(addprefix $(TRIAL_TOP_SRC)/,$(TRIAL_TOP_RELEASE_RTL))
TRIAL_TOP_MODELS = macros/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv
TRIAL_TOP_TB = $(addprefix $(TRIAL_TOP_SRC)/,$(BENCH_TB))

.PHONY: rtl-trial-top bench-trial-top

# patched copies of the RTL and testbench
TRIAL_TOP_SOURCES = $(shell find rtl tb -type f | LC_ALL=C sort)
TRIAL_TOP_PATCHES = eco/trial_top/rtl.patch eco/trial_top/tb.patch

$(TRIAL_TOP_BUILD)/sources.stamp: FORCE
	$(call stamp,$(TRIAL_TOP_SOURCES) $(TRIAL_TOP_PATCHES),)

$(TRIAL_TOP_SRC)/patched.txt: $(TRIAL_TOP_BUILD)/sources.stamp
	@rm -rf $(TRIAL_TOP_SRC) && mkdir -p $(TRIAL_TOP_SRC)
	cp -r rtl tb $(TRIAL_TOP_SRC)/
	for patch in $(TRIAL_TOP_PATCHES); do patch -p1 -d $(TRIAL_TOP_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch; done
	@cd $(TRIAL_TOP_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum > $(@F)

rtl-trial-top: $(TRIAL_TOP_SRC)/patched.txt

# The base runs with the patched testbench, on the trial RTL and on the released RTL. On the trial RTL every
# run must pass. On the released RTL the runs that the README lists must fail on the testbench's new tlast
# check, which shows that the check sees the change at the pins, and every other run must pass.
bench-trial-top: $(TRIAL_TOP_SRC)/patched.txt
	@changed=$$(sed -nE 's/^``([^`]+)``  .*/\1/p' $(TRIAL_TOP_README)); \
	  [ -n "$$changed" ] || { echo "bench-trial-top: no changed runs listed in $(TRIAL_TOP_README)"; exit 1; }; \
	  for run in $$changed; do \
	    case " $(BENCH_RUNS) " in *" $$run "*) ;; *) echo "bench-trial-top: $$run is listed but not run"; exit 1;; esac; \
	  done

	+@$(MAKE) --no-print-directory $(TRIAL_TOP_BENCH_DIR)/obj/wfe_tb BENCH_DIR=$(TRIAL_TOP_BENCH_DIR) \
	  BENCH_RTL='$(TRIAL_TOP_RTL) $(TRIAL_TOP_MODELS)' BENCH_TB='$(TRIAL_TOP_TB)'
	+@$(MAKE) --no-print-directory $(TRIAL_TOP_RELEASE_BENCH_DIR)/obj/wfe_tb BENCH_DIR=$(TRIAL_TOP_RELEASE_BENCH_DIR) \
	  BENCH_RTL='$(TRIAL_TOP_RELEASE_RTL) $(TRIAL_TOP_MODELS)' BENCH_TB='$(TRIAL_TOP_TB)'

	@changed=" $$(sed -nE 's/^``([^`]+)``  .*/\1/p' $(TRIAL_TOP_README) | tr '\n' ' ') "; \
	  rm -f $(TRIAL_TOP_BUILD)/bench.txt.new; failed=0; \
	  for rtl in trial release; do \
	    bench=$(TRIAL_TOP_BENCH_DIR); [ $$rtl = trial ] || bench=$(TRIAL_TOP_RELEASE_BENCH_DIR); \
	    for run in $(BENCH_RUNS); do \
	      log=$$bench/$$(echo $$run | tr :/ --).log; \
	      start=$$(date +%s.%N); \
	      $$bench/obj/wfe_tb $(bench_plusargs) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	      seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	      verdict="$(call bench_verdict,$$log)"; \
	      result=FAIL; [ "$$verdict" != "BENCH PASS" ] || result=PASS; \
	      seen=no; grep -q 'while tvalid is low' $$log && seen=yes; \
	      want=PASS; \
	      if [ $$rtl = release ]; then case "$$changed" in *" $$run "*) want=FAIL;; esac; fi; \
	      note=""; \
	      if [ $$result != $$want ]; then \
	        note="expected $$want"; failed=1; \
	        [ $$seen = no ] || note="$$note, fails on the tlast check"; \
	      elif [ $$want = FAIL ] && [ $$seen = no ]; then \
	        note="fails, but not on the tlast check"; failed=1; \
	      elif [ $$want = FAIL ]; then \
	        note="tlast high while tvalid is low, as listed"; \
	      fi; \
	      printf '%-8s %-16s %8s  %-4s  %s\n' "$$rtl" "$$run" "$$seconds s" "$$result" "$$note"; \
	      printf '%-8s %-16s %s\n' "$$rtl" "$$run" "$$result" >> $(TRIAL_TOP_BUILD)/bench.txt.new; \
	    done; \
	  done; \
	  mv $(TRIAL_TOP_BUILD)/bench.txt.new $(TRIAL_TOP_BUILD)/bench.txt; exit $$failed

# The edit on the final base top of each grade, since a metal fix goes to every grade's masks. Each grade's
# change has its own folder, with its checks and its sign-off run below it.
.PHONY: trial-top trial-top-eco-g1000 trial-top-eco-g1100 trial-top-checks-g1000 trial-top-checks-g1100 \
  trial-top-signoff-g1000 trial-top-signoff-g1100

trial_top_make_g1000 = $(MAKE) --no-print-directory
trial_top_make_g1100 = $(g1100_make)
trial_top_layouts_g1000 = final-lane views-lane final-top gds-top
trial_top_layouts_g1100 = g1100-top
trial_top_lane_g1000 = $(LANE_BUILD)
trial_top_lane_g1100 = $(G1100_LANE)
trial_top_from_g1000 = $(TOP_BUILD)
trial_top_from_g1100 = $(G1100_TOP)
trial_top_config_g1000 = wfe_top
trial_top_config_g1100 = wfe_top_g1100

trial-top-eco-g1000 trial-top-eco-g1100: trial-top-eco-%:
	+@$(MAKE) --no-print-directory $(trial_top_layouts_$*)
	+@$(trial_top_make_$*) metal-eco ECO_LEVEL=top ECO_FROM=$(trial_top_from_$*) ECO_TO=$(TRIAL_TOP_BUILD)/$* \
	  ECO_EDIT=eco/trial_top/edit.txt

# Base layers and placement against the released top, the changed netlist against the trial's RTL, and flat
# timing of the changed top with the grade's eight lanes. The released files are taken as they are (-o).
trial-top-checks-g1000 trial-top-checks-g1100: trial-top-checks-%: $(TRIAL_TOP_SRC)/patched.txt
	@status=0; trial=$(TRIAL_TOP_BUILD)/$*; from=$(trial_top_from_$*); lane=$(trial_top_lane_$*); \
	  $(MAKE) --no-print-directory check-eco-base ECO_FROM=$$from ECO_TO=$$trial CHECKS_BUILD=$$trial/checks \
	    || status=1; \
	  $(MAKE) --no-print-directory equiv-top-final EQUIV_TOP_FROM=$$trial EQUIV_TOP_RTL='$(TRIAL_TOP_RTL)' \
	    EQUIV_TOP_STAGES=$$from/synth_stages EQUIV_TOP_OUT=$$trial/equiv || status=1; \
	  rm -f $$trial/own/flat/wfe_top.v $$trial/own/flat/wfe_lane.v; \
	  $(trial_top_make_$*) -o $$lane/final.v -o $$lane/final.spef -o $$trial/final.v -o $$trial/final.spef \
	    check-flat-timing OWN_BUILD=$$trial/own FLAT_TOP_NETLIST=$$trial/final.v FLAT_TOP_SPEF=$$trial/final.spef \
	    FLAT_TOP_DB=$$trial/final.odb || status=1; \
	  exit $$status

# The grade's top configuration on the changed layout. Its RTL, bench and synthesized netlist are the released
# ones, so the items that compare the changed netlist with them fail by design and are recorded.
# Its memory is reserved under a name of its own, beside a release run of the same configuration.
trial-top-signoff-g1000 trial-top-signoff-g1100: trial-top-signoff-%:
	python3 scripts/memory.py reserve trial_top_$* $(SIGNOFF_GB_$(trial_top_config_$*)) $$$$ \
	  --folder $(MEMORY_BUILD)/reserved && \
	  { $(SIGNOFF) run signoff/$(trial_top_config_$*).toml -D layout=$(TRIAL_TOP_BUILD)/$* -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(TRIAL_TOP_BUILD)/$*/signoff & run=$$!; \
	    python3 scripts/memory.py watch $$run $(TRIAL_TOP_BUILD)/$*/signoff_memory.txt & watch=$$!; status=0; \
	    wait $$run || status=$$?; wait $$watch || true; \
	    python3 scripts/memory.py release trial_top_$* --folder $(MEMORY_BUILD)/reserved; exit $$status; }

trial-top: trial-top-eco-g1000 trial-top-eco-g1100 trial-top-checks-g1000 trial-top-checks-g1100 bench-trial-top

# Each check of a changed top on a bad input: lane 3 moved in the changed DEF, the changed netlist against the
# released RTL, and flat timing of the changed top at 500 ps.
.PHONY: trial-top-faults
trial-top-faults: OWN_BUILD = $(TRIAL_TOP_BUILD)/g1000/faults
trial-top-faults:
	@mkdir -p $(TRIAL_TOP_BUILD)/g1000/faults
	@sed -f $(CHECKS_CASES)/eco_lane_moved.sed $(TRIAL_TOP_BUILD)/g1000/final.def \
	  > $(TRIAL_TOP_BUILD)/g1000/faults/eco_lane_moved.def
	$(call own_fault,eco_lane_moved_top,base-components,\
	  $(call eco_base,$(TOP_BUILD)/final.def,$(TRIAL_TOP_BUILD)/g1000/faults/eco_lane_moved.def))
	$(call own_fault,equiv_top_released_rtl,not-equivalent,$(MAKE) --no-print-directory equiv-top-final \
	  EQUIV_TOP_FROM=$(TRIAL_TOP_BUILD)/g1000 EQUIV_TOP_OUT=$(TRIAL_TOP_BUILD)/g1000/faults/equiv \
	  || { echo "FAIL not-equivalent: $$(sed -n 's/.*Verdict: //p' $(TRIAL_TOP_BUILD)/g1000/faults/equiv/equiv/run.txt)"; \
	  false; })
	@sed -f $(OWN_CASES)/flat_timing_500ps.sed $(TOP_SDC) > $(TRIAL_TOP_BUILD)/g1000/faults/wfe_top_500ps.sdc
	$(call own_fault,flat_timing_top_500ps,func-ss-setup,$(MAKE) --no-print-directory -o $(LANE_BUILD)/final.v \
	  -o $(LANE_BUILD)/final.spef -o $(TRIAL_TOP_BUILD)/g1000/final.v -o $(TRIAL_TOP_BUILD)/g1000/final.spef \
	  check-flat-timing OWN_BUILD=$(TRIAL_TOP_BUILD)/g1000/faults/own TOP_SDC=$(TRIAL_TOP_BUILD)/g1000/faults/wfe_top_500ps.sdc \
	  FLAT_TOP_NETLIST=$(TRIAL_TOP_BUILD)/g1000/final.v FLAT_TOP_SPEF=$(TRIAL_TOP_BUILD)/g1000/final.spef \
	  FLAT_TOP_DB=$(TRIAL_TOP_BUILD)/g1000/final.odb)

# picture of the 1.0 GHz trial around the first spare that the edit used; doc/figures/trial_top_eco.png is
# generated here
TRIAL_TOP_PICTURE = doc/figures/trial_top_eco.png

$(TRIAL_TOP_PICTURE): $(TRIAL_TOP_BUILD)/g1000/final.def flow/top/eco_picture.tcl flow/lane/picture.py
	ECO_PICTURE_DB=$(TRIAL_TOP_BUILD)/g1000/final.odb ECO_PICTURE_SPARES=$(TRIAL_TOP_BUILD)/g1000/spares.txt \
	  ECO_PICTURE_NETS=$(TRIAL_TOP_BUILD)/g1000/eco_nets.txt ECO_PICTURE_MARGIN=6 \
	  ECO_PICTURE_BOXES=$(TRIAL_TOP_BUILD)/g1000/picture_boxes.txt $(PNR) flow/top/eco_picture.tcl \
	  > $(TRIAL_TOP_BUILD)/g1000/picture.log 2>&1
	python3 flow/lane/picture.py $(TRIAL_TOP_BUILD)/g1000/picture_boxes.txt $@ --scale 20

.PHONY: picture-trial-top
picture-trial-top: $(TRIAL_TOP_PICTURE)
