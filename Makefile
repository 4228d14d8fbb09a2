# ============================================================================
# Makefile           Herne-WRE build, test and implementation targets
# ============================================================================

SHELL      := /bin/bash
TOP        := wre_top
BUILD      := build
THREADS    ?= 8
PYTHON     ?= python3

# Tool commands live in tools/, flow settings in flow/
include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/directed.mk
include tools/restart.mk
include flow/flow.mk

.PHONY: all cases sim synth equiv floorplan place early check-floorplan ci clean

all: place

# Reference model and generated test cases, for five taps, the four-tap
# derivative, the 300 MS/s grade and the deep-memory derivative
cases:
	$(PYTHON) model/gen_cases.py --taps 5 --out tests/cases
	$(PYTHON) model/gen_cases.py --taps 4 --out tests/cases/four_tap
	$(PYTHON) model/gen_cases.py --taps 5 --grade 300 --out tests/cases/grade_300
	$(PYTHON) model/gen_cases.py --taps 5 --depth 4096 --out tests/cases/deep

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Sign-off checks and the continuous-integration sequence
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_DIR         := $(BUILD)/ci
PLACED_DEF     := $(PNR_RESULTS)/6_place.def
PLACED_NETLIST := $(PNR_RESULTS)/6_place.v

# Function group: lock, design, bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function

# Constraints and exceptions on the placed design, every mode and corner
early: $(PNR_RESULTS)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early

# Equivalence of the placed netlist, scan held off, with the RTL
equiv-placed: $(PNR_RESULTS)/6_place.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

# Release 1.10 changes the stop sequencer alone. Release 1.9's RTL is taken
# from its commit with the current rtl/wre_stop_seq.sv in place of its own
# and synthesized in a folder of its own, under the block's defines, and the
# current RTL must be equivalent to that netlist, so no other module changed.
# A copy of the netlist with the data input of the stop acknowledge register
# tied low must fail the check.
RELEASE_COMMIT   := c7edfb1
RELEASE_DIR      ?= $(BUILD)/release_1_9
RELEASE_NETLIST  := $(RELEASE_DIR)/synth/$(TOP).v
RELEASE_SPOILED  := $(BUILD)/equiv/release_1_9_spoiled.v
RELEASE_CHANGED  := rtl/wre_stop_seq.sv

$(RELEASE_NETLIST): $(RELEASE_CHANGED)
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)
	cp $(RELEASE_CHANGED) $(RELEASE_DIR)/rtl/
	$(MAKE) --no-print-directory synth BUILD=$(RELEASE_DIR) SYNTH_DIR=$(RELEASE_DIR)/synth \
	  RTL_FILES="$$(ls $(RELEASE_DIR)/rtl/*.sv | sort | tr '\n' ' ')"

equiv-release: $(RELEASE_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RELEASE_NETLIST) \
	  EQUIV_STAGES=$(RELEASE_DIR)/synth/stages EQUIV_DIR=$(BUILD)/equiv/release_1_9

equiv-release-bad: $(RELEASE_NETLIST)
	@mkdir -p $(BUILD)/equiv
	$(PYTHON) scripts/remove_reset.py --netlist $(RELEASE_NETLIST) --register '$(XCHECK_REGISTER)' \
	  --pin D --inactive "1'b0" --out $(RELEASE_SPOILED)
	$(MAKE) --no-print-directory equiv-expect-fail EQUIV_NETLIST=$(RELEASE_SPOILED) \
	  EQUIV_STAGES=$(RELEASE_DIR)/synth/stages EQUIV_DIR=$(BUILD)/equiv/release_1_9_bad

# The four-tap derivative: the same rules with its own design file,
# configuration, layout settings and build folder. four-tap-NAME makes NAME
# for it, for example four-tap-place or four-tap-signoff-function.
FOUR_TAP_BUILD := $(BUILD)/four_tap
FOUR_TAP_MAKE  := $(MAKE) --no-print-directory BUILD=$(FOUR_TAP_BUILD) TAPS=4 PNR_VARIANT=four_tap \
                  PNR_RESULTS=$(FOUR_TAP_BUILD)/pnr PNR_NETLIST=$(FOUR_TAP_BUILD)/synth/wre_top.v \
                  SIGNOFF_CONFIG=signoff/four_tap.toml SIM_CASES_DIR=tests/cases/four_tap \
                  REFERENCE_DIR=$(BUILD)/release_1_3

four-tap-%:
	+@$(FOUR_TAP_MAKE) $*

# The 300 MS/s grade: the five-tap block with four waveform banks and two
# calibration macros per channel, timed at 150 MHz by constraints of its
# own. grade-300-NAME makes NAME for it.
GRADE_300_BUILD := $(BUILD)/grade_300
GRADE_300_MAKE  := $(MAKE) --no-print-directory BUILD=$(GRADE_300_BUILD) TAPS=5 GRADE=300 PNR_VARIANT=grade_300 \
                   PNR_RESULTS=$(GRADE_300_BUILD)/pnr PNR_NETLIST=$(GRADE_300_BUILD)/synth/wre_top.v \
                   PNR_SDC_FUNC=constraints/wre_top_300.func.sdc PNR_SDC_SHIFT=constraints/wre_top_300.shift.sdc \
                   SYNTH_SDC=constraints/wre_top_300.func.sdc SIM_PERIOD=+period_ns=6.666 \
                   SIGNOFF_CONFIG=signoff/grade_300.toml SIM_CASES_DIR=tests/cases/grade_300 \
                   REFERENCE_DIR=$(BUILD)/release_1_3 PEAK_WINDOW="54150 57100" PEAK_BAD_WINDOW="57150 58350"

grade-300-%:
	+@$(GRADE_300_MAKE) $*

# The deep-memory derivative: the five-tap block with 4,096 samples per
# channel in two 2P 1024x32 banks, under the five-tap constraints. deep-NAME
# makes NAME for it.
DEEP_BUILD := $(BUILD)/deep
DEEP_MAKE  := $(MAKE) --no-print-directory BUILD=$(DEEP_BUILD) TAPS=5 DEPTH=4096 PNR_VARIANT=deep \
              PNR_RESULTS=$(DEEP_BUILD)/pnr PNR_NETLIST=$(DEEP_BUILD)/synth/wre_top.v \
              SIGNOFF_CONFIG=signoff/deep.toml SIM_CASES_DIR=tests/cases/deep \
              REFERENCE_DIR=$(BUILD)/release_1_3 PEAK_WINDOW="45400 48920" PEAK_BAD_WINDOW="49000 50400"

deep-%:
	+@$(DEEP_MAKE) $*

# Each step runs even when one before it failed; the last line counts them.
# The four blocks' function groups (lock, design, bench, coverage and
# mutants on the RTL) come first and run side by side, each with
# CI_FUNCTION_JOBS jobs and its own log, since each ends on a few long
# bench runs that leave most cores idle; their logs follow in order. The
# other steps run one after another.
CI_FUNCTION := signoff-function four-tap-signoff-function grade-300-signoff-function deep-signoff-function
CI_FUNCTION_JOBS ?= 4
CI_STEPS := xcheck synth place equiv-placed early check-floorplan scan-shift macro-enable-bad \
            four-tap-xcheck four-tap-synth four-tap-place four-tap-equiv-placed \
            four-tap-early four-tap-check-floorplan four-tap-scan-shift \
            grade-300-xcheck grade-300-synth grade-300-place grade-300-equiv-placed \
            grade-300-early grade-300-check-floorplan grade-300-scan-shift \
            deep-xcheck deep-synth deep-place deep-equiv-placed \
            deep-early deep-check-floorplan deep-scan-shift

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_FUNCTION); do \
	  rm -f $(CI_DIR)/$$step.rc; \
	  { $(MAKE) --no-print-directory $$step THREADS=$(CI_FUNCTION_JOBS) > $(CI_DIR)/$$step.log 2>&1; \
	    echo $$? > $(CI_DIR)/$$step.rc; } & \
	done; \
	wait; \
	for step in $(CI_FUNCTION); do \
	  echo "=== $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Full sign-off: the routed layout, the sign-off command, then own scripts
# ----------------------------------------------------------------------------

SIGNOFF_OUT    := $(BUILD)/signoff/$(TOP)
ROUTED_NETLIST := $(PNR_FINAL).v
ROUTED_DB      := $(PNR_ROUTED)

# Skew, insertion, the DAC branch, SRAM clock leads and resets on the routed
# layout; a missed target fails. The second run, with a skew target that no
# tree meets, must fail.
clock-report: $(ROUTED_DB)
	@mkdir -p $(BUILD)/clock_report
	PNR_STAGE=10_eco_func.clocks PNR_FROM=$(ROUTED_DB) PNR_PARASITICS=extracted PNR_REPORT_STRICT=1 \
	  $(PNR) flow/report_layout.tcl > $(BUILD)/clock_report/clocks.log 2>&1 \
	  || { tail -n 20 $(BUILD)/clock_report/clocks.log; exit 1; }
	@cat $(PNR_RESULTS)/reports/10_eco_func.clocks.rpt

clock-report-bad: $(ROUTED_DB)
	@mkdir -p $(BUILD)/clock_report
	@if PNR_STAGE=10_eco_func.clocks_bad PNR_FROM=$(ROUTED_DB) PNR_PARASITICS=extracted PNR_REPORT_STRICT=1 \
	  PNR_SKEW_TARGET=0.005 $(PNR) flow/report_layout.tcl > $(BUILD)/clock_report/clocks_bad.log 2>&1; then \
	  echo "ERROR: the clock report passed a 5 ps skew target"; exit 1; fi
	@grep -E 'MISSED|targets missed' $(BUILD)/clock_report/clocks_bad.log
	@echo "clock report failed on an unreachable skew target, as it must"

equiv-routed: $(ROUTED_DB)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ROUTED_NETLIST) EQUIV_SCAN=1

# The routed lead of every SRAM clock pin of the four blocks at both corners,
# its distance to each edge of its window and its change from the tree
# stage, from the layout reports, as a table (scripts/lead_table.py). The
# second target gives it a report whose verdict disagrees with its figures,
# which must stop it.
LEAD_TABLE      ?= $(BUILD)/lead_table.rst
LEAD_BLOCKS     := five-tap=$(PNR_RESULTS)/reports four-tap=$(FOUR_TAP_BUILD)/pnr/reports \
                   grade=$(GRADE_300_BUILD)/pnr/reports deep=$(DEEP_BUILD)/pnr/reports
lead-table: cts eco four-tap-cts four-tap-eco grade-300-cts grade-300-eco deep-cts deep-eco
	$(PYTHON) scripts/lead_table.py $(addprefix --block ,$(LEAD_BLOCKS)) --out $(LEAD_TABLE)

lead-table-bad: cts eco
	@mkdir -p $(BUILD)/lead_table_bad
	cp $(PNR_RESULTS)/reports/7_cts.layout.rpt $(BUILD)/lead_table_bad/
	sed '0,/_CLK .* met$$/s/ met$$/ MISSED/' $(PNR_RESULTS)/reports/10_eco_func.layout.rpt \
	  > $(BUILD)/lead_table_bad/10_eco_func.layout.rpt
	@if $(PYTHON) scripts/lead_table.py --block spoiled=$(BUILD)/lead_table_bad --out $(BUILD)/lead_table_bad/table.rst; then \
	  echo "ERROR: the lead table took a verdict that its figures contradict"; exit 1; fi
	@echo "lead table refused a report whose verdict contradicts its figures, as it must"

# Where the global route of the 8_grt stage left edges over the derated
# capacity, and whose nets cross them (scripts/congestion_map.py). The second
# target gives it a report with one line cut short, which must stop it.
congestion-map: $(PNR_RESULTS)/8_grt.odb
	$(PYTHON) scripts/congestion_map.py --report $(PNR_RESULTS)/reports/8_grt.congestion.rpt \
	  --def $(PNR_RESULTS)/8_grt.def

congestion-map-bad: $(PNR_RESULTS)/8_grt.odb
	@mkdir -p $(BUILD)/congestion_bad
	sed '0,/^\tcomment: /s/ usage:[0-9]*//' $(PNR_RESULTS)/reports/8_grt.congestion.rpt > $(BUILD)/congestion_bad/8_grt.congestion.rpt
	@if $(PYTHON) scripts/congestion_map.py --report $(BUILD)/congestion_bad/8_grt.congestion.rpt \
	  --def $(PNR_RESULTS)/8_grt.def > $(BUILD)/congestion_bad/map.txt 2>&1; then \
	  echo "ERROR: the congestion map read a report with a line cut short"; exit 1; fi
	@tail -n 1 $(BUILD)/congestion_bad/map.txt
	@echo "congestion map refused a report with a line cut short, as it must"

# The five-tap block keeps release 1.3's outline and pins. That release's
# abstract is built from a clean clone of its commit, in a build folder of its
# own, and a copy of the new abstract with one pin shape moved by one
# manufacturing grid must fail the comparison. The four-tap derivative keeps
# the five-tap block's east pins, measured from the east edge.
REFERENCE_COMMIT := 66903c5
REFERENCE_DIR    ?= $(BUILD)/release_1_3
REFERENCE_LEF    := $(REFERENCE_DIR)/wre_top.lef
COMPARE_EDGE     := $(if $(PNR_VARIANT),--edge east) $(if $(filter 300,$(GRADE))$(filter 4096,$(DEPTH)),--order)

# The clone builds with its own settings, so none of this build's layout
# variables reach it, nor those that a derivative's make sets on its command
# line, which make exports: without them a derivative that builds the
# reference first handed the clone its own synthesis constraints.
REFERENCE_ENV    := env -u PNR_VARIANT -u PNR_RESULTS -u PNR_NETLIST -u PNR_SDC_FUNC -u PNR_SDC_SHIFT \
                    -u PNR_THREADS -u PNR_HOOKS -u BUILD -u TAPS -u GRADE -u DEPTH -u SYNTH_SDC -u SIM_PERIOD \
                    -u SIGNOFF_CONFIG -u SIM_CASES_DIR -u REFERENCE_DIR -u PEAK_WINDOW -u PEAK_BAD_WINDOW \
                    -u SCAN_NETLIST MAKEFLAGS= MAKELEVEL=

$(REFERENCE_LEF):
	rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)
	git clone -q . $(REFERENCE_DIR)/source
	cd $(REFERENCE_DIR)/source && git checkout -q $(REFERENCE_COMMIT) && git log -1 --format='%h %s' \
	  && $(REFERENCE_ENV) make --no-print-directory build/pnr/views/wre_top.lef THREADS=$(THREADS) \
	     > ../build.log 2>&1 \
	  || { tail -n 30 $(abspath $(REFERENCE_DIR))/build.log; exit 1; }
	cp $(REFERENCE_DIR)/source/build/pnr/views/wre_top.lef $@

compare-lef: $(PNR_VIEWS)/wre_top.lef $(REFERENCE_LEF)
	$(PYTHON) scripts/compare_lef.py $(COMPARE_EDGE) $(REFERENCE_LEF) $(PNR_VIEWS)/wre_top.lef

compare-lef-bad: $(PNR_VIEWS)/wre_top.lef $(REFERENCE_LEF)
	@awk '/^ *PIN dac_a_valid/ { inside = 1 } inside && !moved && /^ *RECT/ { $$3 = sprintf("%.3f", $$3 + 0.005); moved = 1 } { print }' \
	  $(PNR_VIEWS)/wre_top.lef > $(PNR_RESULTS)/wre_top_bad.lef
	@$(PYTHON) scripts/compare_lef.py $(COMPARE_EDGE) $(REFERENCE_LEF) $(PNR_RESULTS)/wre_top_bad.lef; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "LEF comparison failed on a moved pin shape, as it must"; \
	  else echo "ERROR: LEF comparison ended with $$status on a moved pin shape"; exit 1; fi

# Both blocks are judged by the command, each on its own configuration,
# and then by the own scripts on its routed layout.
OWN_CHECKS := check-floorplan check-routed clock-report clock-report-bad scan-shift scan-shift-bad \
              xcheck xcheck-netlist xcheck-bad macro-enable-bad equiv-routed check-views check-views-bad \
              compare-lef compare-lef-bad first-cycle first-cycle-netlist first-cycle-bad \
              scan-capture scan-capture-rtl scan-capture-bad \
              $(if $(filter 300,$(GRADE)),restart-150 restart-150-netlist restart-150-bad) \
              $(if $(filter 300,$(GRADE))$(filter 4096,$(DEPTH)),model-check-bad) \
              equiv-release equiv-release-bad

signoff-command: gds views
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

signoff-own: gds views
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(ROUTED_NETLIST); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own scripts on $(SIGNOFF_CONFIG): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

SIGNOFF_STEPS := signoff-command four-tap-signoff-command grade-300-signoff-command deep-signoff-command \
                 signoff-own four-tap-signoff-own grade-300-signoff-own deep-signoff-own

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------
# The whole run leaves them out at this size, since one of their decks runs
# for hours on one core. They run apart on copies of the DEF, GDS and netlist,
# so that a later build cannot change the files under the run, with a
# configuration that differs from the project's only in its paths, the extra
# rules and a longer time-out.
DRC_EXTRA_DIR := $(BUILD)/drc_extra

drc-extra: gds
	@rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	cp $(PNR_FINAL).def $(PNR_FINAL).gds $(DRC_EXTRA_DIR)/
	cp $(SYNTH_DIR)/$(TOP).v $(DRC_EXTRA_DIR)/$(TOP).synth.v
	sed -e 's|^synth = .*|synth = "$(DRC_EXTRA_DIR)/$(TOP).synth.v"|' \
	    -e 's|^def   = .*|def   = "$(DRC_EXTRA_DIR)/$(TOP).def"|' \
	    -e 's|^gds   = .*|gds   = "$(DRC_EXTRA_DIR)/$(TOP).gds"|' \
	    -e 's|^extra_rules = false|extra_rules = true|' \
	    -e 's|^design  = "design.json"|&\npatience = 20|' \
	    $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/$(TOP).toml
	signoff run $(DRC_EXTRA_DIR)/$(TOP).toml --only drc -j 4 -v --out $(DRC_EXTRA_DIR)/run

# ----------------------------------------------------------------------------
# Stricter antenna check
# ----------------------------------------------------------------------------
# A variant of the kit's antenna deck, built at run time, that clears a net
# only by a diode on the net itself (scripts/antenna_strict.py). It runs on
# a copy of the GDS, on one core, apart from the whole run; the bad case is
# one inverter whose input carries a 1,000 um Metal1 wire, and must fail.
ANTENNA_DIR := $(BUILD)/antenna_strict

antenna-strict: gds
	@rm -rf $(ANTENNA_DIR)/run && mkdir -p $(ANTENNA_DIR)/run
	cp $(PNR_FINAL).gds $(ANTENNA_DIR)/run/$(TOP).gds
	$(PYTHON) scripts/antenna_strict.py run --gds $(ANTENNA_DIR)/run/$(TOP).gds --top $(TOP) --out $(ANTENNA_DIR)/run

antenna-strict-bad: gds
	@rm -rf $(ANTENNA_DIR)/bad && mkdir -p $(ANTENNA_DIR)/bad
	$(PYTHON) scripts/antenna_strict.py bad --gds $(PNR_FINAL).gds --out $(ANTENNA_DIR)/bad
	@if $(PYTHON) scripts/antenna_strict.py run --gds $(ANTENNA_DIR)/bad/antenna_bad.gds --top antenna_bad \
	    --out $(ANTENNA_DIR)/bad > $(ANTENNA_DIR)/bad/run.log 2>&1; \
	then cat $(ANTENNA_DIR)/bad/run.log; echo "antenna-strict-bad: the check passed a wire of 1,000 um on a gate"; exit 1; \
	elif grep -q "FAIL: [0-9]* antenna markers" $(ANTENNA_DIR)/bad/run.log; \
	then cat $(ANTENNA_DIR)/bad/run.log; echo "antenna-strict-bad: the check failed on its markers, as it must"; \
	else cat $(ANTENNA_DIR)/bad/run.log; echo "antenna-strict-bad: the check failed for another reason than markers"; exit 1; fi

# ----------------------------------------------------------------------------
# Peak power
# ----------------------------------------------------------------------------
# Power and static IR drop while both channels play without pause. In the
# workload run both channels play back-to-back AUTO_REARM bursts from 38.28
# to 41.85 us on the five-tap block and the four-tap derivative, from 54.13
# to 57.13 us on the grade, whose channels run at 150 MHz on cases of its
# own, and from 45.36 to 48.96 us on the deep-memory derivative, whose cases
# are its own too (peak-power-window lists the stretches), and each window
# lies inside that stretch. The command runs power and IR alone on a
# copy of the block's configuration that differs only in its paths and a
# [power] table, over copies of the routed views, so that a later build
# cannot change them under the run. The views are not rebuilt here: the
# target fails when they are missing. scripts/peak_power.py fails unless
# dac_a_valid and dac_b_valid stay high throughout the window in the
# netlist's own activity. The bad window, in which both channels pause
# between segments, must fail on that test. Both blocks' runs go under one
# folder, named by configuration.
PEAK_POWER_DIR  ?= $(BUILD)/peak_power
export PEAK_POWER_DIR
PEAK_BLOCK      := $(basename $(notdir $(SIGNOFF_CONFIG)))
comma           := ,
PEAK_WORKLOAD   := test=workload$(if $(SIM_CASES_DIR),$(comma)cases=$(notdir $(SIM_CASES_DIR)))
PEAK_WINDOW     ?= 38300 41820
PEAK_BAD_WINDOW ?= 41900 43100

# $(1) run name, $(2) and $(3) the window in ns
define peak_power_run
	@for file in $(PNR_FINAL).def $(PNR_FINAL).gds $(SYNTH_DIR)/$(TOP).v; do \
	  [ -f $$file ] || { echo "peak-power: $$file not found, build the layout first (make gds)"; exit 1; }; \
	done
	@rm -rf $(PEAK_POWER_DIR)/$(1) $(PEAK_POWER_DIR)/$(1).views && mkdir -p $(PEAK_POWER_DIR)/$(1).views
	cp $(PNR_FINAL).def $(PNR_FINAL).gds $(PEAK_POWER_DIR)/$(1).views/
	cp $(SYNTH_DIR)/$(TOP).v $(PEAK_POWER_DIR)/$(1).views/$(TOP).synth.v
	{ sed -e 's|^synth = .*|synth = "$(PEAK_POWER_DIR)/$(1).views/$(TOP).synth.v"|' \
	      -e 's|^def   = .*|def   = "$(PEAK_POWER_DIR)/$(1).views/$(TOP).def"|' \
	      -e 's|^gds   = .*|gds   = "$(PEAK_POWER_DIR)/$(1).views/$(TOP).gds"|' \
	      $(SIGNOFF_CONFIG); \
	  printf '\n[power]\nworkload = "%s"\nfrom_ns  = %s\nto_ns    = %s\n' '$(PEAK_WORKLOAD)' $(2) $(3); \
	} > $(PEAK_POWER_DIR)/$(1).toml
	set -o pipefail; signoff run $(PEAK_POWER_DIR)/$(1).toml --only power,ir -j 4 --out $(PEAK_POWER_DIR)/$(1) \
	  2>&1 | tee $(PEAK_POWER_DIR)/$(1).log
endef

peak-power:
	$(call peak_power_run,$(PEAK_BLOCK),$(word 1,$(PEAK_WINDOW)),$(word 2,$(PEAK_WINDOW)))
	@set -o pipefail; $(PYTHON) scripts/peak_power.py --workload '$(PEAK_WORKLOAD)' $(PEAK_POWER_DIR)/$(PEAK_BLOCK) \
	  | tee $(PEAK_POWER_DIR)/$(PEAK_BLOCK).rpt

peak-power-bad:
	$(call peak_power_run,$(PEAK_BLOCK)_bad,$(word 1,$(PEAK_BAD_WINDOW)),$(word 2,$(PEAK_BAD_WINDOW)))
	@report=$(PEAK_POWER_DIR)/$(PEAK_BLOCK)_bad.rpt; \
	if $(PYTHON) scripts/peak_power.py --workload '$(PEAK_WORKLOAD)' $(PEAK_POWER_DIR)/$(PEAK_BLOCK)_bad \
	    > $$report 2>&1; \
	then cat $$report; echo "peak-power-bad: a window with an idle channel passed"; exit 1; \
	elif grep -q "does not play throughout" $$report; \
	then cat $$report; echo "peak-power-bad: the window failed on an idle channel, as it must"; \
	else cat $$report; echo "peak-power-bad: the window failed for another reason than an idle channel"; exit 1; fi


.PHONY: signoff-command signoff-own
.PHONY: equiv-release equiv-release-bad lead-table lead-table-bad congestion-map congestion-map-bad
.PHONY: signoff-function equiv-placed equiv-routed clock-report clock-report-bad signoff compare-lef compare-lef-bad \
        drc-extra antenna-strict antenna-strict-bad peak-power peak-power-bad
