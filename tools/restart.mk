# ============================================================================
# restart.mk         Restarts at 150 MHz in Poppy, RTL and netlist
# ============================================================================

# Uses SIM, SIM_MODELS, sim_judge, GATE_SIM and RTL_FILES from sim.mk,
# scan.mk and tools.mk.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The netlist is not built from here, so a missing one fails the run. A
# block's cases and macros follow from SIM_CASES_DIR and SIM_DEFINES, so the
# grade's runs read its own cases and the SRAM models see WRE_GRADE_300.
RESTART_NETLIST ?= $(PNR_RESULTS)/wre_top.v
RESTART_CASES   ?= $(or $(SIM_CASES_DIR),tests/cases)
RESTART_DEFINES ?= $(SIM_DEFINES)
RESTART_PERIOD  ?= 6.666
RESTART_SEED    ?= 1
RESTART_DIR     := $(BUILD)/restart_150
RESTART_TOP     := wre_restart_150_tb
RESTART_BENCH   := tb/wre_restart_150_tb.sv
RESTART_ARGS     = +cases=$(RESTART_CASES) +period_ns=$(RESTART_PERIOD) +seed=$(RESTART_SEED)
RESTART_RTL      = +define+FUNCTIONAL $(RESTART_DEFINES) $(abspath $(SIM_MODELS) $(RTL_FILES) $(RESTART_BENCH))

# Bad inputs: a wrong expected sample in the first burst after the third
# restart, a wait limit of 4 fabric cycles that the bridge exceeds, and a
# wrong image of calibration entry 256 of channel A
RESTART_BAD_SAMPLE := +corrupt_restart=2
RESTART_BAD_WAIT   := +wait_limit=4
RESTART_BAD_CAL    := +corrupt_cal

.PHONY: restart-150 restart-150-netlist restart-150-bad

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) run name, $(2) simulator, $(3) sources, $(4) plusargs, $(5) for a bad
# run the pattern of the line with which the bench must fail
define restart_run
	@mkdir -p $(RESTART_DIR)
	@printf '%s\n' $(3) > $(RESTART_DIR)/$(1).f
	@log=$(RESTART_DIR)/$(1).log; expected='$(5)'; \
	  start=$$(date +%s.%N); \
	  $(2) -f $(RESTART_DIR)/$(1).f --top $(RESTART_TOP) $(RESTART_ARGS) $(4) > $$log 2>&1; \
	  status=$$?; \
	  printf '$(1): simulator exit %d, %.1f s wall\n' $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep -E '^(run |channel |AHB:|macro enables|expected |BENCH)' $$log; \
	  if [ -z "$$expected" ]; then \
	    $(call sim_judge,$$log,$(1),$$status); \
	  elif grep -q '^BENCH FAIL$$' $$log && grep -qE "$$expected" $$log; then \
	    echo "$(1): the check failed on the bad input, as it must"; \
	  else echo "$(1): FAIL: no line matches '$$expected', see $$log"; exit 1; fi
endef

restart-150:
	$(call restart_run,rtl,$(SIM),$(RESTART_RTL),,)

restart-150-netlist:
	@test -s $(RESTART_NETLIST) || { echo "restart-150-netlist: FAIL: no netlist $(RESTART_NETLIST)"; exit 1; }
	@echo "netlist $(RESTART_NETLIST)"
	$(call restart_run,netlist,$(GATE_SIM),+define+FUNCTIONAL $(RESTART_DEFINES) $(abspath $(SIM_MODELS) $(RESTART_NETLIST) $(RESTART_BENCH)),,)

restart-150-bad:
	$(call restart_run,rtl_bad_sample,$(SIM),$(RESTART_RTL),$(RESTART_BAD_SAMPLE),^BENCH ERROR .*dac_a ports.*output 3: expected)
	$(call restart_run,rtl_bad_wait,$(SIM),$(RESTART_RTL),$(RESTART_BAD_WAIT),^BENCH ERROR .*wait states. the limit is 4 )
	$(call restart_run,rtl_bad_cal,$(SIM),$(RESTART_RTL),$(RESTART_BAD_CAL),^BENCH ERROR .*read 2400: hrdata )
