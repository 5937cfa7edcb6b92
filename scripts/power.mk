# power on the sum load, from sign-off's own power check
SIGNOFF ?= signoff
POWER_SUM_BUILD ?= build/power_sum
POWER_SUM_RUN ?= +test=sum_load
POWER_SUM_JOBS ?= 4
# A top counts a lane run only if that run read the lane's GDS, and of the lane's checks only the decks read it,
# so the lane runs take LVS beside the power check.
POWER_SUM_LANE_CHECKS = power,lvs
# the tops start only while more than this much memory is free on the shared machine
POWER_SUM_TOP_FREE_GB ?= 25

.PHONY: cases-power power-sum

cases-power:
	python3 model/gen_cases.py --power --out tests/cases --deque-depth $(DEQUE_DEPTH)

# $(call power_sum_run_in,FOLDER,CONFIG,CHECKS,DEFINES) runs sign-off's CHECKS of signoff/CONFIG.toml on the sum
# load into FOLDER/CONFIG, and power_sum_run into POWER_SUM_BUILD
define power_sum_run_in
	@echo "$(2): running"
	@start=$$(date +%s); $(SIGNOFF) run signoff/$(2).toml --only $(3) -D 'power_run=$(POWER_SUM_RUN)' $(4) \
	  -j $(POWER_SUM_JOBS) --out $(1)/$(2) > $(1)/$(2).log 2>&1 || \
	  { tail -20 $(1)/$(2).log; echo "$(2): failed, see $(1)/$(2).log"; exit 1; }; \
	  tail -1 $(1)/$(2).log; echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time
endef
power_sum_run = $(call power_sum_run_in,$(POWER_SUM_BUILD),$(1),$(2),$(3))

define power_sum_memory
	@free=$$(free -g | awk '/^Mem:/ { print $$7 }'); [ "$$free" -gt $(POWER_SUM_TOP_FREE_GB) ] || \
	  { echo "power-sum: $$free GB free, and a top run needs more than $(POWER_SUM_TOP_FREE_GB) GB"; exit 1; }
endef

# Each figure is read from the report of its run, the workload's from the sign-off run under build/signoff. A top
# must have counted its lanes at the power of the lane run on the sum load. The macro clock share is the toggle
# rate of lane 0's bank 0 key read clock over that of clk, which only the lanes' own netlists hold.
define power_sum_summary
import json, sys

build, asked, configs = sys.argv[1], sys.argv[2], sys.argv[3:]


def macro_clocks(folder):
    rates = {}
    try:
        lines = open(f"{folder}/activity/activity.tcl").read().replace("\\", "").splitlines()
    except OSError:
        return None
    for line in lines:
        if line.startswith("set \"::so::activity("):
            pin, rest = line[20:].split(")\" {", 1)
            rates[pin] = float(rest.split()[0])
    gated = rates.get("u_buffer.g_bank[0].u_key.u_read_gate.u_icg.GCLK")
    return None if gated is None else gated / rates["clk"]


def share(value):
    return "n/a" if value is None else f"{100 * value:.1f}%"


runs = {config: json.load(open(f"{build}/{config}/report.json")) for config in configs}
named = {run["name"]: run for run in runs.values()}
print(f"{'Configuration':<22}{'Run':<22}{'Workload':>10}{'Sum load':>10}{'Sum load':>10}   Macro clocks, lane 0")
print(f"{'':<22}{'':<22}{'mW':>10}{'mW':>10}{'ns':>10}   workload, sum load")
for config, run in runs.items():
    power = run["checks"]["power"]
    total = next(item["text"] for item in power["items"] if item["name"] == "total")
    if f"on the run {asked}," not in total:
        sys.exit(f"{config}: the power check ran on another load ({total})")
    lane = named.get(run["name"].replace("wfe_top", "wfe_lane"))
    if run["top"] == "wfe_top" and f"each wfe_lane counts with the {lane['figures']['power_mw']:.4g} mW of its own run" not in power["notes"]:
        sys.exit(f"{config}: the lanes were not counted at their sum load power ({'; '.join(power['notes'])})")
    signed_folder = f"build/signoff/{run['name']}"
    signed = json.load(open(f"{signed_folder}/report.json"))
    clocks = f"{share(macro_clocks(signed_folder))}, {share(macro_clocks(f'{build}/{config}'))}"
    print(f"{config:<22}{run['name']:<22}{signed['figures']['power_mw']:>10.2f}{run['figures']['power_mw']:>10.2f}"
          f"{run['figures']['workload_ns']:>10.1f}   {clocks}")
endef
export power_sum_summary

# The lanes run first, because each top counts every lane copy at the power of the lane run that lane_report names.
power-sum:
	@mkdir -p $(POWER_SUM_BUILD)
	$(call power_sum_run,wfe_lane,$(POWER_SUM_LANE_CHECKS),)
	$(call power_sum_run,wfe_lane_range,$(POWER_SUM_LANE_CHECKS),)
	$(call power_sum_memory)
	$(call power_sum_run,wfe_top,power,-D lane_report=$(POWER_SUM_BUILD)/wfe_lane/report.json)
	$(call power_sum_memory)
	$(call power_sum_run,wfe_top_range,power,-D lane_report=$(POWER_SUM_BUILD)/wfe_lane_range/report.json)
	python3 -c "$$power_sum_summary" $(POWER_SUM_BUILD) '$(POWER_SUM_RUN)' wfe_lane wfe_lane_range wfe_top wfe_top_range \
	  > $(POWER_SUM_BUILD)/summary.txt
	@cat $(POWER_SUM_BUILD)/summary.txt
