# ============================================================================
# directed.mk        First cycle after a channel reset and scan capture
# ============================================================================

# Uses SIM, GATE_SIM, SIM_MODELS, SIM_DEFINES, SIM_CASES_DIR, SCAN_NETLIST and
# SCAN_CHAINS from sim.mk and scan.mk. Like scan-shift, the netlist runs take
# the placed netlist by default and the routed one from signoff-own:
#   make first-cycle-netlist scan-capture SCAN_NETLIST=build/pnr/wre_top.v

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

DIRECTED_DIR       ?= $(BUILD)/directed
FIRST_BENCH        := tb/wre_first_cycle_tb.sv
FIRST_TOP          := wre_first_cycle_tb
CAPTURE_BENCH      := tb/wre_capture_tb.sv
CAPTURE_TOP        := wre_capture_tb
CAPTURE_LIBERTY    := $(firstword $(EQUIV_LIBERTY))
CAPTURE_SEED       ?= 1
CAPTURE_GATE       := ^u_chan_a\.u_trigger\.u_lookup_gate\.

# Faults. The first-cycle run gets channel A's reset from the first stage of
# its synchronizer (RTL) and a lost-trigger flag with that reset (netlist),
# so a trigger one edge early sets TRIG_LOST. The capture runs get channel
# A's lookup gate with its cell enable tied high.
FIRST_REGISTER     := ^u_chan_a\.u_trigger\.trig_lost\$$
FIRST_EARLY_RESET  := \u_reset_a.stage1
FIRST_REPORT       := ^FIRST ERROR .*channel a, tdc_a_valid at edge 2 after the release \(offset -1\): STATUS bits 10001, expected 00001
CAPTURE_REPORT     := ^CAPTURE ERROR .*u_chan_a\.u_trigger\.code changed behind the closed lookup gate

FIRST_CASES        := $(if $(SIM_CASES_DIR),+cases=$(SIM_CASES_DIR))
DIRECTED_RTL        = +define+FUNCTIONAL $(SIM_DEFINES) $(abspath $(SIM_MODELS) tb/wre_tb_pkg.sv $(RTL_FILES) $(1))
DIRECTED_GATES      = +define+FUNCTIONAL +define+GATE_NETLIST $(SIM_DEFINES) $(abspath $(SIM_MODELS) tb/wre_tb_pkg.sv $(1) $(2))

.PHONY: first-cycle first-cycle-netlist first-cycle-bad scan-capture scan-capture-rtl scan-capture-bad

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# $(1) run name, $(2) prefix of the bench's lines, $(3) sources, $(4)
# simulator command and options, $(5) for a fault run the pattern of a line
# that the failing bench must print, empty for a clean run
define directed_run
	@mkdir -p $(DIRECTED_DIR)
	@printf '%s\n' $(3) > $(DIRECTED_DIR)/$(1).f
	@start=$$(date +%s.%N); \
	  log=$(DIRECTED_DIR)/$(1).log; \
	  expected='$(5)'; \
	  $(4) -f $(DIRECTED_DIR)/$(1).f > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep -E '^$(2) (SEGMENT|CASE|FIGURE|GATE|REGISTER|FAULT|PASS|FAIL)' $$log; \
	  printf '$(1): simulator exit %d, %.1f s wall\n' $$status $$seconds; \
	  if ! grep -q '^$(2) END$$' $$log; then \
	    echo "$(1): FAIL: the bench did not finish, see $$log"; exit 1; \
	  elif [ -n "$$expected" ]; then \
	    if grep -q '^$(2) FAIL' $$log && grep -qE "$$expected" $$log; then \
	      echo "$(1): pass: the check failed with: $$(grep -m 1 -E "$$expected" $$log)"; \
	    else echo "$(1): FAIL: no line matches '$$expected', see $$log"; exit 1; fi; \
	  elif [ $$status -eq 0 ] && grep -q '^$(2) PASS' $$log \
	       && ! grep -qiE '^$(2) FAIL|error|assertion failed|assertfail' $$log; then \
	    echo "$(1): pass"; \
	  else echo "$(1): FAIL: see $$log"; exit 1; fi
endef

first-cycle:
	$(call directed_run,first_cycle_rtl,FIRST,$(call DIRECTED_RTL,$(FIRST_BENCH)),$(SIM) --top $(FIRST_TOP) $(FIRST_CASES),)

first-cycle-netlist:
	@echo "first cycle after a channel reset on $(SCAN_NETLIST)"
	$(call directed_run,first_cycle_netlist,FIRST,$(call DIRECTED_GATES,$(SCAN_NETLIST),$(FIRST_BENCH)),$(GATE_SIM) --top $(FIRST_TOP) $(FIRST_CASES),)

first-cycle-bad:
	$(call directed_run,first_cycle_rtl_short_sync,FIRST,$(call DIRECTED_RTL,$(FIRST_BENCH)),$(SIM) --top $(FIRST_TOP) $(FIRST_CASES) +short_reset_sync,$(FIRST_REPORT))
	@grep -qF 'wire $(FIRST_EARLY_RESET) ;' $(SCAN_NETLIST) \
	  || { echo "first-cycle-bad: no net $(FIRST_EARLY_RESET) in $(SCAN_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/remove_reset.py --netlist $(SCAN_NETLIST) --register '$(FIRST_REGISTER)' \
	  --inactive '$(FIRST_EARLY_RESET)' --out $(DIRECTED_DIR)/early_flag_reset.v
	$(call directed_run,first_cycle_netlist_early_flag,FIRST,$(call DIRECTED_GATES,$(DIRECTED_DIR)/early_flag_reset.v,$(FIRST_BENCH)),$(GATE_SIM) --top $(FIRST_TOP) $(FIRST_CASES),$(FIRST_REPORT))

# ----------------------------------------------------------------------------
# Scan capture
# ----------------------------------------------------------------------------

scan-capture-rtl:
	$(call directed_run,capture_rtl,CAPTURE,$(call DIRECTED_RTL,$(CAPTURE_BENCH)),$(SIM) --top $(CAPTURE_TOP),)

# $(1) run folder, $(2) empty, or spoil for the copy with the gate's enable
# tied high. The script writes the bench and predicts every register from the
# netlist that it reads, the simulator runs the bench, and the script judges
# the chains' contents. A fault run passes only when the check fails at the
# spoiled gate.
define scan_capture_run
	@rm -rf $(DIRECTED_DIR)/$(1) && mkdir -p $(DIRECTED_DIR)/$(1)
	@echo "scan capture $(1): $(SCAN_NETLIST)"
	@$(PYTHON) scripts/scan_capture.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --models $(SIM_MODELS) --liberty $(CAPTURE_LIBERTY) --out $(DIRECTED_DIR)/$(1) --seed $(CAPTURE_SEED) \
	  --closed-gate '$(CAPTURE_GATE)' $(if $(2),--spoil $(DIRECTED_DIR)/$(1)/netlist.v) \
	  > $(DIRECTED_DIR)/$(1)/prepare.log; \
	  status=$$?; cat $(DIRECTED_DIR)/$(1)/prepare.log; [ $$status -eq 0 ] || exit $$status
	@printf '%s\n' +define+FUNCTIONAL $(abspath $(SIM_MODELS)) \
	  $(abspath $(if $(2),$(DIRECTED_DIR)/$(1)/netlist.v,$(SCAN_NETLIST))) \
	  $(abspath $(DIRECTED_DIR)/$(1)/scan_capture_tb.sv) > $(DIRECTED_DIR)/$(1)/files.f
	@start=$$(date +%s.%N); \
	  $(GATE_SIM) -f $(DIRECTED_DIR)/$(1)/files.f --top scan_capture_tb > $(DIRECTED_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; \
	  printf 'simulator: exit %d, %.1f s wall\n' $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  $(PYTHON) scripts/scan_capture.py judge --out $(DIRECTED_DIR)/$(1) --log $(DIRECTED_DIR)/$(1)/sim.log \
	    --status $$status
endef

scan-capture:
	$(call scan_capture_run,capture_netlist,)

scan-capture-bad:
	$(call directed_run,capture_rtl_gate_open,CAPTURE,$(call DIRECTED_RTL,$(CAPTURE_BENCH)),$(SIM) --top $(CAPTURE_TOP) +lookup_gate_open,$(CAPTURE_REPORT))
	$(call scan_capture_run,capture_netlist_gate_open,spoil)
