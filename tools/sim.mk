# ============================================================================
# sim.mk             Simulator commands and testbench runs
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SIM_THREADS  := 4
SIM          := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
VERILATOR    := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps -j $(SIM_THREADS)
SIM_DIR      := $(BUILD)/sim
SIM_TOP      := wre_tb
SIM_PERIOD   ?= +period_ns=8

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The SRAM models in tb/ take the place of the kit's wrappers. They hold the
# kit's behavioral cores and check every macro enable at its pin while a
# channel is stopped. The cell models supply the clock gate cell that the
# RTL instantiates.
SRAM_MODELS  := tb/wre_macro_check_pkg.sv tb/wre_macro_enable_check.sv tb/wre_sram_models.sv
SIM_MODELS   := $(SRAM_MODELS) \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v \
                $(CELL_VERILOG)/sg13g2_udp.v
SIM_SOURCES  := tb/wre_tb_pkg.sv $(RTL_FILES) tb/wre_tb.sv
SIM_HEADERS  := $(wildcard tb/*.svh)
SIM_CASES    := $(wildcard tests/cases/*.hex tests/cases/*/*.hex)
SIM_LIST     := $(SIM_DIR)/files.f

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run named NAME-seedN adds +seed=N to the plusargs of run NAME. The
# four-tap derivative reads its cases from SIM_CASES_DIR.
SIM_RUNS := workload trigger_sweep trigger_sweep-seed2 ahb ahb-seed2 stop_restart \
            stop_restart-seed2 stop_restart-seed3 resets resets-seed2 trig_lost stop_holdoff
SIM_CASES_DIR ?=
SIM_DEFINES   := $(addprefix +define+,$(RTL_DEFINES))

sim_plusargs = +test=$(firstword $(subst -seed, ,$(1))) \
               $(if $(findstring -seed,$(1)),+seed=$(lastword $(subst -seed, ,$(1)))) \
               $(if $(SIM_CASES_DIR),+cases=$(SIM_CASES_DIR)) $(SIM_PERIOD)

# A run passes when it exits with 0 and its last line from the bench is
# BENCH PASS, with no BENCH FAIL, error report or failed assertion in its log.
sim_judge = if [ $(3) -eq 0 ] && [ "$$(grep '^BENCH \(PASS\|FAIL\)$$' $(1) | tail -n 1)" = "BENCH PASS" ] \
              && ! grep -qiE 'BENCH FAIL|error:|assertion failed|assertfail' $(1); \
            then echo "$(2): pass"; else echo "$(2): FAIL, see $(1)"; exit 1; fi

$(SIM_LIST): $(SIM_SOURCES) $(SIM_HEADERS) $(SIM_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) +incdir+$(abspath tb) $(abspath $(SIM_MODELS) $(SIM_SOURCES)) > $@

# ----------------------------------------------------------------------------
# Simulator (four-state)
# ----------------------------------------------------------------------------

.PHONY: sim sim-verilator $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_LIST) $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/runs
	@$(SIM) -f $(SIM_LIST) --top $(SIM_TOP) $(call sim_plusargs,$*) > $(SIM_DIR)/runs/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH)' $(SIM_DIR)/runs/$*.log; \
	  $(call sim_judge,$(SIM_DIR)/runs/$*.log,$*,$$status)

sim: $(SIM_LIST) $(SIM_CASES)
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  if $(MAKE) --no-print-directory sim-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Verilator, as the sign-off builds and runs the bench
# ----------------------------------------------------------------------------

SIM_VERILATOR_DIR := $(SIM_DIR)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_LIST)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module $(SIM_TOP) -f $(SIM_LIST) -Mdir $(SIM_VERILATOR_DIR) \
	  > $(SIM_VERILATOR_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN) $(SIM_CASES)
	@mkdir -p $(SIM_VERILATOR_DIR)/runs
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_VERILATOR_DIR)/runs/$$run.log; \
	  args="+test=$$(echo $$run | sed 's/-seed.*//') $(if $(SIM_CASES_DIR),+cases=$(SIM_CASES_DIR))"; \
	  case $$run in *-seed*) args="$$args +seed=$${run##*-seed}";; esac; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_BIN) $$args $(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep -E '^FIGURE' $$log; \
	  if ( $(call sim_judge,$$log,$$run,$$status) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%s: %.2f s wall\n' $$run $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# SRAM model checks on a bad input
# ----------------------------------------------------------------------------

# A copy of the RTL in which the grade's calibration macros, or the deep
# derivative's waveform banks, read through on a port A write. The run must
# fail with the models' report of both enables high.
MODEL_BAD_DIR    := $(BUILD)/model_bad
ifeq ($(DEPTH),4096)
  MODEL_BAD_FILE   := wre_sram_wave_1024.sv
  MODEL_BAD_SPOIL  := s/\(\.A_REN *\)(a_men \& ~a_wen)/\1(a_men)/
  MODEL_BAD_REPORT := u_wave[01]\.u_macro\.u_enables_a: A_WEN and A_REN are both high
  MODEL_BAD_BLOCK  := TAPS=5 DEPTH=4096 SIM_CASES_DIR=tests/cases/deep SIM_PERIOD=+period_ns=8
else
  MODEL_BAD_FILE   := wre_sram_cal_256.sv
  MODEL_BAD_SPOIL  := s/\(\.A_REN *\)(men \& ~wen)/\1(men)/
  MODEL_BAD_REPORT := u_cal[01]\.u_macro\.u_enables_a: A_WEN and A_REN are both high
  MODEL_BAD_BLOCK  := TAPS=5 GRADE=300 SIM_CASES_DIR=tests/cases/grade_300 SIM_PERIOD=+period_ns=6.666
endif

.PHONY: model-check-bad

model-check-bad:
	@rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)/rtl
	@cp rtl/*.sv $(MODEL_BAD_DIR)/rtl/
	@sed -i '$(MODEL_BAD_SPOIL)' $(MODEL_BAD_DIR)/rtl/$(MODEL_BAD_FILE)
	@! cmp -s rtl/$(MODEL_BAD_FILE) $(MODEL_BAD_DIR)/rtl/$(MODEL_BAD_FILE) \
	  || { echo "model-check-bad: FAIL: A_REN not found in rtl/$(MODEL_BAD_FILE)"; exit 1; }
	@log=$(MODEL_BAD_DIR)/sim/runs/ahb.log; \
	  if $(MAKE) --no-print-directory BUILD=$(MODEL_BAD_DIR) $(MODEL_BAD_BLOCK) \
	       RTL_FILES="$$(ls $(MODEL_BAD_DIR)/rtl/*.sv | sort | tr '\n' ' ')" sim-ahb; then \
	    echo "model-check-bad: FAIL: the run passed"; exit 1; \
	  elif grep -qE '$(MODEL_BAD_REPORT)' $$log; then \
	    echo "model-check-bad: pass: $$(grep -m 1 -E '$(MODEL_BAD_REPORT)' $$log)"; \
	  else echo "model-check-bad: FAIL: no report of the enables in $$log"; exit 1; fi

# ----------------------------------------------------------------------------
# Playing stretches of the workload run
# ----------------------------------------------------------------------------

# Stretches of the workload run in the simulator in which both channels
# play, from the first to the last clock edge that samples valid high
peak-power-window: $(SIM_LIST) $(SIM_CASES) tb/wre_play_probe.sv
	@mkdir -p $(SIM_DIR)/runs
	@$(SIM) -f $(SIM_LIST) $(abspath tb/wre_play_probe.sv) --top wre_play_probe $(call sim_plusargs,workload) \
	  > $(SIM_DIR)/runs/play_probe.log 2>&1; \
	  status=$$?; $(call sim_judge,$(SIM_DIR)/runs/play_probe.log,play_probe,$$status)
	@grep '^PLAY' $(SIM_DIR)/runs/play_probe.log
	@awk 'BEGIN { na = 0; nb = 0 } \
	     /^PLAY A/ { a_from[na] = $$3; a_to[na] = $$4; na++ } \
	     /^PLAY B/ { b_from[nb] = $$3; b_to[nb] = $$4; nb++ } \
	     END { for (i = 0; i < na; i++) for (j = 0; j < nb; j++) { \
	             from = a_from[i] > b_from[j] ? a_from[i] : b_from[j]; \
	             to = a_to[i] < b_to[j] ? a_to[i] : b_to[j]; \
	             if (to - from >= 1000) { found++; \
	               printf "both channels play from %.1f to %.1f ns (%.3f us)\n", from, to, (to - from) / 1000 } } \
	           if (!found) { print "no stretch of 1 us in which both channels play"; exit 1 } }' \
	  $(SIM_DIR)/runs/play_probe.log

.PHONY: peak-power-window
