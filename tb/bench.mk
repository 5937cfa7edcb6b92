# testbench: cases from the reference model, one build, every run from the project's root

BENCH_DIR := build/sim
BENCH_RUNS ?= workload backpressure:1 backpressure:2 queries boundaries limits stalls peers overflow reset mixed:3
BENCH_RTL ?= rtl/wfe_pkg.sv $(sort $(filter-out rtl/wfe_pkg.sv,$(wildcard rtl/*.sv))) macros/fakeregfile_128x64.sv \
             tb/cells/ICGx2_ASAP7_75t_L.sv
BENCH_TB := tb/wfe_tb_ready.sv tb/wfe_tb_sink.sv tb/wfe_tb.sv tb/wfe_park_bound.sv
BENCH_DEFINES ?=
BENCH_PERIOD_NS ?= 1.0
BENCH_RANDOM_STARTS ?= 1 2 3
DEQUE_DEPTH ?= 11

# the verdict is the last line before the simulator's own closing lines
# a run is [SUITE/]NAME[:SEED]
bench_plusargs = $$(echo $$run | cut -s -d/ -f1 | sed "s/^/+suite=/") +test=$$(echo $$run | cut -d: -f1 | sed "s|.*/||") \
  $$(echo $$run | cut -s -d: -f2 | sed "s/^/+seed=/")
bench_verdict = $$(grep -v '^- ' $(1) | tail -n 1 || true)
bench_judge = printf '%-28s %8s  %s\n' "$(1)" "$(2)" "$$verdict"; [ "$$verdict" = "BENCH PASS" ] || failed=1

.PHONY: cases cases-range sim sim-range sim-four-state sim-park-bound-fault sim-range-take-fault FORCE

FORCE:

cases:
	python3 model/gen_cases.py --out tests/cases --deque-depth $(DEQUE_DEPTH)

cases-range:
	python3 model/gen_cases.py --revision range --out tests/cases/range --deque-depth $(DEQUE_DEPTH)

# the file list is rewritten only when it changes, so a change of BENCH_RTL rebuilds the testbench
$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/obj/wfe_tb: $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_TB)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module wfe_tb -Irtl -j 4 $(BENCH_DEFINES) \
	  -Mdir $(BENCH_DIR)/obj -o wfe_tb -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

sim: $(BENCH_DIR)/obj/wfe_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr :/ --).log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/wfe_tb $(bench_plusargs) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  verdict="$(call bench_verdict,$$log)"; \
	  $(call bench_judge,$$run,$$seconds s); \
	done; exit $$failed

sim-four-state: $(BENCH_DIR)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/four-state-$$(echo $$run | tr :/ --).log; \
	  $(call sim_four_state,$(BENCH_DIR)/files.f,wfe_tb,$(bench_plusargs) +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1 || true; \
	  verdict="$(call bench_verdict,$$log)"; \
	  $(call bench_judge,$$run); \
	done; \
	for start in $(BENCH_RANDOM_STARTS); do \
	  log=$(BENCH_DIR)/random-start-$$start.log; \
	  $(call sim_random_start,$(BENCH_DIR)/files.f,wfe_tb,wfe_top,$$start,+test=reset +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1 || true; \
	  verdict="$(call bench_verdict,$$log)"; \
	  $(call bench_judge,reset from random start $$start); \
	done; exit $$failed

# the parking queue's bound, seen to fail: with a bound of one beat the stall runs must trip the assertion
sim-park-bound-fault:
	@$(MAKE) --no-print-directory sim BENCH_DIR=build/sim-park-fault BENCH_DEFINES=+define+PARK_BOUND=1 \
	  BENCH_RUNS="stalls backpressure:1" > build/sim-park-fault.log 2>&1 \
	  && { echo "the parking queue's bound held at one beat: the check cannot see an overflow"; exit 1; } \
	  || true
	@grep -q 'past its bound of 1' build/sim-park-fault/*.log \
	  && echo "the parking queue's bound fails at one beat, as it must"

# the range revision's runs, on its patched copies of the RTL and the testbench
# The sign-off bench takes at most 12 runs, so the base runs backpressure and peers run on the range
# RTL here only.
RANGE_BENCH_RUNS ?= workload backpressure:1 backpressure:2 stalls peers boundaries overflow range/rate range/banks range/walks range/deque \
  range/keys range/mixed:1 range/mixed:2 range/reset

sim-range: rtl-range
	+@$(MAKE) --no-print-directory sim BENCH_DIR=build/sim-range BENCH_RUNS='$(RANGE_BENCH_RUNS)' \
	  BENCH_RTL='$$(RANGE_LANE_RTL) macros/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv' \
	  BENCH_TB='$(addprefix build/range/,$(BENCH_TB) tb/wfe_result_take.sv)'

# the range result side's take check, seen to fail: with the fifo's full flag held low, the stall runs
# must leave a beat untaken
RANGE_FAULT_BUILD = build/range-take-fault

sim-range-take-fault: rtl-range
	@rm -rf $(RANGE_FAULT_BUILD) && mkdir -p $(RANGE_FAULT_BUILD) && cp -r build/range/rtl build/range/tb $(RANGE_FAULT_BUILD)/
	@sed -i 's/assign fifo_high_next = .*;/assign fifo_high_next = 1'"'"'b0;/' $(RANGE_FAULT_BUILD)/rtl/lane_result.sv
	@grep -q "fifo_high_next = 1'b0;" $(RANGE_FAULT_BUILD)/rtl/lane_result.sv \
	  || { echo "sim-range-take-fault: the fifo's full flag was not found in the range RTL"; exit 1; }
	@$(MAKE) --no-print-directory sim BENCH_DIR=build/sim-range-take-fault BENCH_RUNS="stalls backpressure:1" \
	  BENCH_RTL='$(RANGE_FAULT_BUILD)/rtl/wfe_pkg.sv $(filter-out %/wfe_pkg.sv,$(sort $(wildcard $(RANGE_FAULT_BUILD)/rtl/*.sv))) macros/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv' \
	  BENCH_TB='$(addprefix $(RANGE_FAULT_BUILD)/,$(BENCH_TB) tb/wfe_result_take.sv)' > build/sim-range-take-fault.log 2>&1 \
	  && { echo "the range result side's take check passed with the full flag held low: it cannot see a lost beat"; exit 1; } \
	  || true
	@grep -q 'result side did not take the beat' build/sim-range-take-fault/*.log \
	  && echo "the range result side's take check fails with the full flag held low, as it must"

