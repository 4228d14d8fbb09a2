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
include flow/flow.mk

.PHONY: all cases sim synth equiv floorplan place early check-floorplan ci clean

all: place

# Reference model and generated test cases
cases:
	$(PYTHON) model/gen_cases.py --taps $(TAPS) --out tests/cases

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Sign-off checks and the continuous-integration sequence
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_DIR         := $(BUILD)/ci
PLACED_DEF     := $(PNR_RESULTS)/6_place.def
PLACED_NETLIST := $(PNR_RESULTS)/6_place.v

# Function group: lock, design, bench and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/function

# Constraints and exceptions on the placed design, every mode and corner
early: $(PNR_RESULTS)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early

# Equivalence of the placed netlist, scan held off, with the RTL
equiv-placed: $(PNR_RESULTS)/6_place.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

# Each step runs even when one before it failed; the last line counts them
CI_STEPS := signoff-function synth place equiv-placed early check-floorplan

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: signoff-function equiv-placed
