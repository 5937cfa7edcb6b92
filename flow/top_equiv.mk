# equivalence of a final top's netlist with an RTL, for a metal-only change of the top
EQUIV_TOP_FROM ?= $(TOP_BUILD)
EQUIV_TOP_RTL ?= $(TOP_RTL)
EQUIV_TOP_STAGES ?= $(TOP_BUILD)/synth_stages
EQUIV_TOP_OUT ?= build/equiv_top
EQUIV_TOP_WALL ?= 3600
EQUIV_TOP_FAULT ?= tests/cases/own_checks/equiv_top_start_pending.patch

.PHONY: equiv-top-final equiv-top-fault

# $(call equiv_top_run,STAGE,COMMAND) logs the stage and its run time into the output folder
define equiv_top_run
	@echo "$(1): running"
	@start=$$(date +%s); $(2) > $(EQUIV_TOP_OUT)/$(1).log 2>&1 || { tail -20 $(EQUIV_TOP_OUT)/$(1).log; \
	  echo "$(1): failed, see $(EQUIV_TOP_OUT)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(EQUIV_TOP_OUT)/$(1).time
endef

# With scan_mode held, the scan clock's term of the clock mux cancels, which the checker's clock rule refuses.
# The rule is off, so glitches on clocks and resets go unchecked here.
EQUIV_TOP_JOB = EQUIV_TOP=wfe_top EQUIV_STAGES=$(EQUIV_TOP_STAGES) EQUIV_LIBS="$(TOP_SLOW_LIBS)" \
  EQUIV_BLACKBOXES=wfe_lane EQUIV_REMOVE=scan_out EQUIV_CONSTANTS="scan_en=0 scan_mode=0" EQUIV_CLOCKS="clk scan_clk" \
  EQUIV_CLOCK_RULE=off EQUIV_WALL=$(EQUIV_TOP_WALL)

# $(call equiv_top_inputs,TARGET,RTL) stops where an input of the check is missing
define equiv_top_inputs
	@mkdir -p $(EQUIV_TOP_OUT)
	@for input in $(EQUIV_TOP_FROM)/final.odb $(EQUIV_TOP_FROM)/spares.txt $(EQUIV_TOP_STAGES) $(2); do \
	  test -e $$input || { echo "$(1): $$input does not exist"; exit 1; }; done
endef

# The final top is taken as it is, with no rule to build it.
equiv-top-final:
	@rm -f $(EQUIV_TOP_OUT)/equiv.pass
	$(call equiv_top_inputs,$@,$(EQUIV_TOP_RTL))
	$(call equiv_top_run,equiv_top_netlist,EQUIV_FROM=$(EQUIV_TOP_FROM) EQUIV_NETLIST=$(EQUIV_TOP_OUT)/equiv_netlist.v \
	  $(PNR) flow/top/equiv_netlist.tcl)
	$(call equiv_top_run,equiv_top,EQUIV_DIR=$(EQUIV_TOP_OUT)/equiv EQUIV_RTL="$(EQUIV_TOP_RTL)" \
	  EQUIV_NETLIST=$(EQUIV_TOP_OUT)/equiv_netlist.v $(EQUIV_TOP_JOB) $(EQUIV))
	@tail -2 $(EQUIV_TOP_OUT)/equiv_top.log
	@cp $(EQUIV_TOP_OUT)/equiv/result.txt $(EQUIV_TOP_OUT)/equiv.pass

# bad input: the same netlist against a patched copy of the RTL
# Only a difference counts as the fault found: a refusal or a spent budget fails the target.
EQUIV_TOP_FAULT_DIR = $(EQUIV_TOP_OUT)/faults/start_pending
EQUIV_TOP_FAULT_RTL = $(addprefix $(EQUIV_TOP_FAULT_DIR)/,$(EQUIV_TOP_RTL))

equiv-top-fault: OWN_BUILD = $(EQUIV_TOP_OUT)
equiv-top-fault:
	@$(if $(value own_fault),true,echo "$@: own_fault is not defined"; exit 1)
	$(call equiv_top_inputs,$@,$(EQUIV_TOP_RTL) $(EQUIV_TOP_FAULT))
	@rm -rf $(EQUIV_TOP_FAULT_DIR) && mkdir -p $(EQUIV_TOP_FAULT_DIR)
	@cp --parents $(EQUIV_TOP_RTL) $(EQUIV_TOP_FAULT_DIR)
	@patch -s -p1 -d $(EQUIV_TOP_FAULT_DIR) --no-backup-if-mismatch < $(EQUIV_TOP_FAULT)
	$(call equiv_top_run,equiv_top_fault_netlist,EQUIV_FROM=$(EQUIV_TOP_FROM) \
	  EQUIV_NETLIST=$(EQUIV_TOP_FAULT_DIR)/equiv_netlist.v $(PNR) flow/top/equiv_netlist.tcl)
	$(call own_fault,equiv_top_start_pending,not-equivalent,( EQUIV_DIR=$(EQUIV_TOP_FAULT_DIR)/equiv \
	  EQUIV_RTL="$(EQUIV_TOP_FAULT_RTL)" EQUIV_NETLIST=$(EQUIV_TOP_FAULT_DIR)/equiv_netlist.v $(EQUIV_TOP_JOB) $(EQUIV) \
	  || { status=$$?; [ $$status -ne 1 ] || echo "FAIL not-equivalent: $$(sed -n 's/.*Verdict: //p' \
	  $(EQUIV_TOP_FAULT_DIR)/equiv/run.txt | cut -c1-160)"; exit $$status; } ))
