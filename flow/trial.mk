# trial change of the metal-only ECO: the range revision with the patches in eco/trial, recorded and not released
TRIAL_BUILD ?= build/trial
TRIAL_SRC = $(TRIAL_BUILD)/src
TRIAL_CASES = $(TRIAL_BUILD)/cases
TRIAL_BENCH_DIR = $(TRIAL_BUILD)/sim
TRIAL_README ?= eco/trial/README.rst
TRIAL_RTL = $(TRIAL_SRC)/rtl/wfe_pkg.sv $(filter-out %/wfe_pkg.sv,$(sort $(wildcard $(TRIAL_SRC)/rtl/*.sv)))

.PHONY: rtl-trial cases-trial bench-trial

# patched copies of the RTL, testbench and model: the range patches first, then the trial's own
TRIAL_SOURCES = $(shell find rtl tb model -type f -not -name '*.pyc' | LC_ALL=C sort)
TRIAL_PATCHES = eco/range/rtl.patch eco/range/tb.patch $(sort $(wildcard eco/trial/*.patch))

$(TRIAL_BUILD)/sources.stamp: FORCE
	$(call stamp,$(TRIAL_SOURCES) $(TRIAL_PATCHES),)

$(TRIAL_SRC)/patched.txt: $(TRIAL_BUILD)/sources.stamp
	@rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	cp -r rtl tb model $(TRIAL_SRC)/
	@rm -rf $(TRIAL_SRC)/model/__pycache__
	for patch in $(TRIAL_PATCHES); do patch -p1 -d $(TRIAL_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch; done
	@cd $(TRIAL_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > $(@F)

rtl-trial: $(TRIAL_SRC)/patched.txt

# the trial case, and the range cases with the trial rule's results
$(TRIAL_CASES)/cases.txt: $(TRIAL_SRC)/patched.txt eco/trial/cases.py
	@rm -rf $(TRIAL_CASES) && mkdir -p $(TRIAL_CASES)
	PYTHONPATH=$(TRIAL_SRC)/model python3 -B eco/trial/cases.py --out $(TRIAL_CASES) --deque-depth $(DEQUE_DEPTH) \
	  > $@.new
	@cat $@.new && mv $@.new $@

cases-trial: $(TRIAL_CASES)/cases.txt

# The range runs on the trial RTL, then the trial case and the range cases with the trial rule's results, which
# the testbench reads from tests/cases/SUITE/NAME below the root, so SUITE climbs out to the build folder. The
# range runs that the trial rule changes are listed in the trial's README and must fail, every other run must pass.
TRIAL_RUNS = $(RANGE_BENCH_RUNS) trial/sticky $(addprefix trial/,$(filter range/%,$(RANGE_BENCH_RUNS)))

bench-trial: $(TRIAL_CASES)/cases.txt
	+@$(MAKE) --no-print-directory $(TRIAL_BENCH_DIR)/obj/wfe_tb BENCH_DIR=$(TRIAL_BENCH_DIR) \
	  BENCH_RTL='$$(TRIAL_RTL) macros/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv' \
	  BENCH_TB='$(addprefix $(TRIAL_SRC)/,$(BENCH_TB) tb/wfe_result_take.sv)'
	@changed=$$(sed -nE 's/^(range\/[a-z]+(:[0-9]+)?) .*/\1/p' $(TRIAL_README)); \
	  [ -n "$$changed" ] || { echo "bench-trial: no changed runs listed in $(TRIAL_README)"; exit 1; }; \
	  for run in $$changed; do \
	    echo " $(TRIAL_RUNS) " | grep -q " $$run " || { echo "bench-trial: $$run is listed but not run"; exit 1; }; \
	  done; \
	  rm -f $(TRIAL_BUILD)/bench.txt.new; failed=0; \
	  for run in $(TRIAL_RUNS); do \
	    log=$(TRIAL_BENCH_DIR)/$$(echo $$run | tr :/ --).log; \
	    case $$run in \
	      trial/*) path=$${run#trial/}; path=$${path%%:*}; \
	        plusargs="+suite=../../$(TRIAL_CASES)/$$(dirname $$path) +test=$$(basename $$path)"; \
	        plusargs="$$plusargs $$(echo $$run | cut -s -d: -f2 | sed 's/^/+seed=/')";; \
	      *) plusargs="$(bench_plusargs)";; \
	    esac; \
	    start=$$(date +%s.%N); \
	    $(TRIAL_BENCH_DIR)/obj/wfe_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	    verdict="$(call bench_verdict,$$log)"; \
	    result=FAIL; [ "$$verdict" != "BENCH PASS" ] || result=PASS; \
	    want=PASS; echo " $$changed " | tr '\n' ' ' | grep -q " $$run " && want=FAIL; \
	    note=""; [ $$want = PASS ] || note="changed by the trial rule"; \
	    [ $$result = $$want ] || { note="expected $$want"; failed=1; }; \
	    printf '%-24s %8s  %-4s  %s\n' "$$run" "$$seconds s" "$$result" "$$note"; \
	    printf '%-24s %s\n' "$$run" "$$result" >> $(TRIAL_BUILD)/bench.txt.new; \
	  done; \
	  mv $(TRIAL_BUILD)/bench.txt.new $(TRIAL_BUILD)/bench.txt; exit $$failed
