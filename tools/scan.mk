# ============================================================================
# scan.mk            Scan shift and four-state runs in Poppy
# ============================================================================

# Uses SIM, SIM_MODELS and RTL_FILES from sim.mk and tools.mk.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The placed netlist by default. The full sign-off passes the routed one:
#   make scan-shift xcheck-netlist SCAN_NETLIST=build/pnr/wre_top.v
SCAN_NETLIST        ?= $(PNR_RESULTS)/6_place.v
SCAN_CHAINS         ?= $(PNR_RESULTS)/reports/5_scan_stitch.rpt
SCAN_DIR            ?= $(BUILD)/scan_sim
SCAN_SEED           ?= 1

# Netlists start from X, with the kit's cell models and without their
# specify blocks, whose delays are all zero.
GATE_SIM            := $(SIM) -nospecify

XCHECK_TOP          := wre_xcheck_tb
XCHECK_BENCH        := tb/wre_xcheck_tb.sv

# Faults that the checks must catch. The scan shift check gets a cut chain,
# two swapped links and a shift with scan_mode low, the four-state check an
# unknown write and a register without its reset, and the macro enable check
# an enable pin tied high.
SCAN_FAULTS         := cut swap mode
XCHECK_SIGNAL_INPUT := dac_a_sample0
XCHECK_REGISTER     := ^u_stop_a\.stop_ack\$$
XCHECK_SIGNAL_RESET := clkctl_a_stop_ack
MACRO_CAL           := $(if $(filter 300,$(GRADE)),u_cal0,u_cal)
MACRO_INSTANCE      := ^u_chan_a\.$(MACRO_CAL)\.u_macro$$
MACRO_PIN           := A_MEN
MACRO_REPORT        := ^XCHECK MACRO u_chan_a\.$(MACRO_CAL)\.u_macro\.A_MEN armed [1-9][0-9]* high [1-9]

.PHONY: scan-shift scan-shift-bad xcheck xcheck-netlist xcheck-bad macro-enable-bad \
        $(addprefix scan-shift-fault-,$(SCAN_FAULTS))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) fault or empty. The bench and its stimulus are
# written by the script, the simulator runs them, and the script judges the
# log. A fault run passes only when the check fails at the fault.
define scan_shift_run
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@echo "scan shift $(1): $(SCAN_NETLIST)"
	@$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --models $(SIM_MODELS) --out $(SCAN_DIR)/$(1) --seed $(SCAN_SEED) \
	  $(if $(2),--spoil $(2) --spoiled $(SCAN_DIR)/$(1)/netlist.v) > $(SCAN_DIR)/$(1)/prepare.log; \
	  status=$$?; cat $(SCAN_DIR)/$(1)/prepare.log; [ $$status -eq 0 ] || exit $$status
	@printf '%s\n' +define+FUNCTIONAL $(abspath $(SIM_MODELS)) \
	  $(abspath $(if $(2),$(SCAN_DIR)/$(1)/netlist.v,$(SCAN_NETLIST))) \
	  $(abspath $(SCAN_DIR)/$(1)/scan_shift_tb.sv) > $(SCAN_DIR)/$(1)/files.f
	@start=$$(date +%s.%N); \
	  $(GATE_SIM) -f $(SCAN_DIR)/$(1)/files.f --top scan_shift_tb > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; \
	  printf 'simulator: exit %d, %.1f s wall\n' $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") \
	    | tee $(SCAN_DIR)/$(1)/sim.time; \
	  $(PYTHON) scripts/scan_shift.py judge --out $(SCAN_DIR)/$(1) --log $(SCAN_DIR)/$(1)/sim.log --status $$status
endef

scan-shift:
	$(call scan_shift_run,shift,)

scan-shift-bad:
	@failed=0; \
	for fault in $(SCAN_FAULTS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-fault-$$fault || failed=$$((failed + 1)); \
	done; \
	echo "scan shift faults: $(words $(SCAN_FAULTS)) run, $$failed not caught as expected"; [ $$failed -eq 0 ]

$(addprefix scan-shift-fault-,$(SCAN_FAULTS)): scan-shift-fault-%:
	$(call scan_shift_run,fault_$*,$*)

# ----------------------------------------------------------------------------
# Four-state outputs after reset
# ----------------------------------------------------------------------------

# $(1) run name, $(2) sources, $(3) options, $(4) for a fault run the pattern
# of a line that the failing bench must print, empty for a clean run
define xcheck_run
	@mkdir -p $(SCAN_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(2) > $(SCAN_DIR)/xcheck/$(1).f
	@start=$$(date +%s.%N); \
	  log=$(SCAN_DIR)/xcheck/$(1).log; \
	  expected='$(4)'; \
	  $(3) -f $(SCAN_DIR)/xcheck/$(1).f --top $(XCHECK_TOP) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep -E '^XCHECK' $$log; \
	  printf '$(1): simulator exit %d, %.1f s wall\n' $$status $$seconds; \
	  if ! grep -q '^XCHECK END$$' $$log; then \
	    echo "$(1): FAIL: the bench did not finish, see $$log"; exit 1; \
	  elif [ -n "$$expected" ]; then \
	    if grep -q '^XCHECK FAIL' $$log && grep -qE "$$expected" $$log; then \
	      echo "$(1): pass: the check failed with: $$(grep -m 1 -E "$$expected" $$log)"; \
	    else echo "$(1): FAIL: no line matches '$$expected', see $$log"; exit 1; fi; \
	  elif [ $$status -eq 0 ] && grep -q '^XCHECK PASS$$' $$log && ! grep -qiE '^XCHECK FAIL|error' $$log; then \
	    echo "$(1): pass"; \
	  else echo "$(1): FAIL: see $$log"; exit 1; fi
endef

XCHECK_RTL     = $(abspath $(RTL_FILES) $(SIM_MODELS) $(XCHECK_BENCH))
XCHECK_GATES   = +define+GATE_NETLIST $(SIM_DEFINES) $(abspath $(SIM_MODELS) $(1) $(XCHECK_BENCH))

xcheck:
	$(call xcheck_run,rtl,$(XCHECK_RTL),$(SIM) $(SIM_DEFINES),)

# The run judges the output ports, so the spare cells, whose outputs are
# open and whose flops are held in reset, are counted by name and left alone.
xcheck-netlist:
	@echo "four-state run of $(SCAN_NETLIST)"
	@echo "spare cells: $$(grep -cE '^ *sg13g2_[a-z0-9_]+ $(subst *,[a-z0-9_]+,$(SPARE_PATTERN)) \(' $(SCAN_NETLIST)) by pattern $(SPARE_PATTERN), outputs open, not judged"
	$(call xcheck_run,netlist,$(call XCHECK_GATES,$(SCAN_NETLIST)),$(GATE_SIM),)

xcheck-bad:
	$(call xcheck_run,rtl_x_input,$(XCHECK_RTL),$(SIM) $(SIM_DEFINES) +x_input,^XCHECK UNKNOWN $(XCHECK_SIGNAL_INPUT) [0-9])
	@mkdir -p $(SCAN_DIR)/xcheck
	@$(PYTHON) scripts/remove_reset.py --netlist $(SCAN_NETLIST) --register '$(XCHECK_REGISTER)' \
	  --out $(SCAN_DIR)/xcheck/no_reset.v
	$(call xcheck_run,netlist_no_reset,$(call XCHECK_GATES,$(SCAN_DIR)/xcheck/no_reset.v),$(GATE_SIM),^XCHECK UNKNOWN $(XCHECK_SIGNAL_RESET) [0-9])

# ----------------------------------------------------------------------------
# Macro enables while a channel is stopped
# ----------------------------------------------------------------------------

# The four-state runs also stop and restart each channel, and the SRAM models
# check every macro enable pin from quiesce_ack to the reset release. This
# netlist copy has one enable tied high, which the check must report.
macro-enable-bad:
	@mkdir -p $(SCAN_DIR)/xcheck
	@$(PYTHON) scripts/remove_reset.py --netlist $(SCAN_NETLIST) --register '$(MACRO_INSTANCE)' \
	  --pin $(MACRO_PIN) --inactive "1'b1" --out $(SCAN_DIR)/xcheck/enable_high.v
	$(call xcheck_run,netlist_enable_high,$(call XCHECK_GATES,$(SCAN_DIR)/xcheck/enable_high.v),$(GATE_SIM),$(MACRO_REPORT))
