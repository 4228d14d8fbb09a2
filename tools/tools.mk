# ============================================================================
# tools.mk           Tool commands, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
EQUIV        := eqcheck

# The router takes OpenROAD's command line and Tcl. PNR_EXE stands in for
# OPENROAD_EXE where the stock flow runs it.
PNR_EXE      := $(shell command -v laypnr)
PNR          := $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TAPS         ?= 5
GRADE        ?= 250
DEPTH        ?= 2048
RTL_DEFINES  := WRE_TAPS=$(TAPS) $(if $(filter 300,$(GRADE)),WRE_GRADE_300=1) $(if $(filter 4096,$(DEPTH)),WRE_DEEP=1)
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC    ?= constraints/$(TOP).func.sdc
SYNTH_DIR    ?= $(BUILD)/synth
ifeq ($(GRADE),300)
  SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist
else ifeq ($(DEPTH),4096)
  SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x16_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist
else
  SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x16_c2_bm_bist \
                 RM_IHPSG13_1P_256x48_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist
endif

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_UNITS   := $(SYNTH_DIR)/cells_by_unit.rpt

synth: $(SYNTH_NETLIST)

# Settings that no file shows, so that a change of TAPS or grade synthesizes again
$(SYNTH_DIR)/settings: synth-settings
	@mkdir -p $(@D)
	@echo "DEFINES=$(RTL_DEFINES) SDC=$(SYNTH_SDC)" | cmp -s - $@ || echo "DEFINES=$(RTL_DEFINES) SDC=$(SYNTH_SDC)" > $@

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_DIR)/settings
	rm -rf $(SYNTH_STAGES)
	TOP=$(TOP) TAPS=$(TAPS) RTL_DEFINES="$(RTL_DEFINES)" THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" SRAM_MACROS="$(SRAM_MACROS)" \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_UNITS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A netlist with scan chains needs EQUIV_SCAN = 1: scan is then held off and
# the scan outputs are left out on both sides.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN    ?= 0
EQUIV_NAME    ?= $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_DIR     ?= $(BUILD)/equiv/$(EQUIV_NAME)
EQUIV_BUDGET  ?= 3600
EQUIV_STAGES  ?= $(SYNTH_STAGES)
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

ifeq ($(EQUIV_SCAN),1)
  EQUIV_CONSTANTS := constants: {scan_en: 0, scan_mode: 0}
  EQUIV_REMOVED   := scan_out
endif

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs copied one level below.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@! grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings \
	  || echo "The RTL leaves the values above open; the netlist must agree for every choice."
	$(if $(EQUIV_REMOVED),$(PYTHON) tools/remove_ports.py --top $(TOP) \
	  $(addprefix --port ,$(EQUIV_REMOVED)) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v, \
	  cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v)
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	libraries=$$(realpath -e $(EQUIV_LIBERTY) | sed "s/.*/'&'/" | paste -sd,) || exit 1; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$$libraries|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status; }

# A netlist that must not pass: the check must end with a verdict of
# inequivalence, not a pass, a crash or an undecided proof.
equiv-expect-fail:
	@if $(MAKE) --no-print-directory equiv > $(EQUIV_DIR).log 2>&1; then \
	  echo "ERROR: $(EQUIV_NETLIST) passed the equivalence check"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/eqcheck.out; then \
	  grep -h -m 1 'Verdict' $(EQUIV_DIR)/eqcheck.out; \
	  echo "$(EQUIV_NETLIST) failed the equivalence check, as it must"; \
	else tail -n 5 $(EQUIV_DIR).log; echo "ERROR: the check failed for another reason than inequivalence"; exit 1; fi

.PHONY: synth-settings equiv-expect-fail
