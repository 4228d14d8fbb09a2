# ============================================================================
# eco.mk             Trigger-lost ECO on the routed layout of release 1.1
# ============================================================================

ECO          := trigger_lost
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# rtl/ and tb/ stay as released. The patches apply to copies, which are
# rewritten only when the released files or the patches change.
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_STAMP     := $(ECO_SRC)/sources.md5

$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@md5sum $(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC)/rtl ]; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done && mv $@.new $@ && echo "patched sources in $(ECO_SRC)"; fi

eco-sources: $(ECO_STAMP)

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same synthesis script, on the patched copy. Its netlist names the new
# registers and is the reference of the ECO's equivalence check.
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_MAKE          := $(MAKE) --no-print-directory ECO_NESTED=1 RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# The nested make owns the netlist's own rule.
ifndef ECO_NESTED
$(ECO_SYNTH_NETLIST): $(ECO_STAMP) FORCE
	@$(ECO_MAKE) synth > /dev/null
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The ECO starts from the routed database of release 1.1, which the released
# scripts rebuild unchanged, adds the new logic (11_trigger_lost), and then
# runs the released repair stage in shift and in functional mode. Each stage
# writes its database under build/eco/pnr, and the last writes the final DEF,
# netlist and constraints there.
ECO_RESULTS   := $(ECO_BUILD)/pnr
ECO_START_DB  := $(PNR_ROUTED)
ECO_CHAINS    := $(PNR_RESULTS)/reports/5_scan_stitch.rpt
ECO_FINAL     := $(ECO_RESULTS)/$(TOP)
ECO_ROUTED    := $(ECO_RESULTS)/13_eco_func.odb

# $(1) step, $(2) script, $(3) database read, $(4) output, $(5) further
# inputs, $(6) further environment
define eco_step
$(ECO_RESULTS)/stamps/$(1): $(3) $(2) $(PNR_COMMON) $(5) FORCE
	$$(pnr_stamp)

$(4): $(ECO_RESULTS)/stamps/$(1)
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	@echo "ECO layout step $(1)"
	@set -o pipefail; start=$$$$(date +%s); \
	  PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=$(1) PNR_FROM=$(3) $(6) \
	    $(PNR) $(2) > $(ECO_RESULTS)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO_RESULTS)/logs/$(1).log; rm -f $(4) $(4:.odb=.def); exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_RESULTS)/reports/$(1).time; \
	  cat $(ECO_RESULTS)/reports/$(1).time
endef

$(eval $(call eco_step,11_trigger_lost,$(ECO_DIR)/layout.tcl,$(ECO_START_DB),$(ECO_RESULTS)/11_trigger_lost.odb, \
  flow/routing.tcl $(ECO_SYNTH_NETLIST) $(ECO_CHAINS), \
  ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ECO_START_CHAINS=$(ECO_CHAINS)))
$(eval $(call eco_step,12_eco_shift,flow/eco.tcl,$(ECO_RESULTS)/11_trigger_lost.odb,$(ECO_RESULTS)/12_eco_shift.odb, \
  $(PNR_ECO_INPUTS) $(PNR_SDC_SHIFT),PNR_MODE=shift))
$(eval $(call eco_step,13_eco_func,flow/eco.tcl,$(ECO_RESULTS)/12_eco_shift.odb,$(ECO_ROUTED), \
  $(PNR_ECO_INPUTS) $(PNR_SDC_FUNC),PNR_MODE=func PNR_FINAL_VIEWS=1))

# Timing by mode and the layout report of the final database, which fail on
# any negative slack as the release's do
$(foreach mode,$(PNR_MODES), \
  $(eval $(call eco_step,13_eco_func.$(mode),flow/report_modes.tcl,$(ECO_ROUTED), \
    $(ECO_RESULTS)/reports/13_eco_func.$(mode).timing.rpt,$(PNR_SDC_$(mode)) flow/clocks.tcl $(PNR_HOOKS), \
    PNR_MODE=$(mode) PNR_PARASITICS=extracted PNR_SLACK_STRICT=1)))
$(eval $(call eco_step,13_eco_func.layout,flow/report_layout.tcl,$(ECO_ROUTED), \
  $(ECO_RESULTS)/reports/13_eco_func.layout.rpt,$(PNR_SDC_FUNC) flow/clocks.tcl $(PNR_HOOKS), \
  PNR_PARASITICS=extracted))

eco-layout: $(ECO_ROUTED)
eco-reports: $(foreach report,$(PNR_MODES:%=%.timing) layout,$(ECO_RESULTS)/reports/13_eco_func.$(report).rpt)

.PHONY: eco-synth eco-layout eco-reports

# ----------------------------------------------------------------------------
# GDS and hand-off views of the ECO
# ----------------------------------------------------------------------------
# As for release 1.1, each view is written in a session of its own from the
# final database, with one corner loaded.
ECO_VIEWS     := $(ECO_RESULTS)/views
ECO_VIEW_ENV  := PNR_VIEWS=$(ECO_VIEWS) PNR_THREADS=$(PNR_VIEW_THREADS)

$(ECO_FINAL).gds: scripts/merge_gds.py $(ECO_ROUTED)
	@echo "ECO layout step gds"
	@set -o pipefail; start=$$(date +%s); \
	  $(PYTHON) scripts/merge_gds.py --def $(ECO_FINAL).def --out $@ > $(ECO_RESULTS)/logs/gds.log 2>&1 \
	    || { cat $(ECO_RESULTS)/logs/gds.log; rm -f $@; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(ECO_RESULTS)/reports/gds.time; \
	  cat $(ECO_RESULTS)/reports/gds.time

$(eval $(call eco_step,views.abstract,flow/views.tcl,$(ECO_ROUTED),$(ECO_VIEWS)/wre_top.lef,, \
  $(ECO_VIEW_ENV) PNR_VIEW=abstract PNR_VIEW_CORNER=slow))

$(foreach corner,$(PNR_VIEW_CORNERS), \
  $(eval $(call eco_step,views.parasitics.$(corner),flow/views.tcl,$(ECO_ROUTED), \
    $(ECO_VIEWS)/wre_top_$(corner).spef,, \
    $(ECO_VIEW_ENV) PNR_VIEW=parasitics PNR_VIEW_CORNER=$(corner))))

$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_MODEL_CORNERS), \
  $(eval $(call eco_step,views.model.$(mode).$(corner),flow/views.tcl,$(ECO_ROUTED), \
    $(ECO_VIEWS)/wre_top_$(mode)_$(corner).lib, \
    $(ECO_VIEWS)/wre_top_$(corner).spef $(PNR_RESULTS)/wre_top.$(mode).model.sdc, \
    $(ECO_VIEW_ENV) PNR_VIEW=model PNR_VIEW_CORNER=$(corner) PNR_VIEW_MODE=$(mode) \
    PNR_VIEW_SDC=$(PNR_RESULTS)/wre_top.$(mode).model.sdc))))

$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_VIEW_CORNERS), \
  $(eval $(call eco_step,views.sdc.$(mode).$(corner),flow/views.tcl,$(ECO_ROUTED), \
    $(ECO_VIEWS)/wre_top_$(mode)_$(corner).sdc, \
    $(ECO_VIEWS)/wre_top_$(corner).spef flow/views_sdc.tcl $(PNR_SDC_$(mode)), \
    $(ECO_VIEW_ENV) PNR_VIEW=constraints PNR_VIEW_CORNER=$(corner) PNR_VIEW_MODE=$(mode) \
    PNR_VIEW_SDC=$(PNR_SDC_$(mode))))))

$(ECO_VIEWS)/wre_top.v: $(ECO_ROUTED)
	@mkdir -p $(@D)
	cp $(ECO_FINAL).v $@

$(ECO_VIEWS)/wre_top.gds: $(ECO_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEW_FILES := $(patsubst $(PNR_VIEWS)/%,$(ECO_VIEWS)/%,$(PNR_VIEW_FILES))

eco-gds: $(ECO_FINAL).gds
eco-views: $(ECO_VIEW_FILES)
	@ls -l $(ECO_VIEW_FILES)

.PHONY: eco-gds eco-views

# ----------------------------------------------------------------------------
# Own checks on the final ECO layout
# ----------------------------------------------------------------------------
# The release's own scripts run on the ECO's database, netlist, views and
# patched sources, each with its bad-input run. The variables below point
# them there.
ECO_SCAN      := SCAN_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_RESULTS)/reports/11_trigger_lost.chains.rpt \
                 SCAN_DIR=$(ECO_BUILD)/scan_sim XCHECK_BENCH=$(ECO_SRC)/tb/wre_xcheck_tb.sv
ECO_CHECK_DIR := $(ECO_RESULTS)/reports

eco-scan-shift eco-scan-shift-bad eco-xcheck eco-xcheck-netlist eco-xcheck-bad eco-macro-enable-bad: \
    $(ECO_ROUTED) $(ECO_STAMP)
	@$(ECO_MAKE) $(ECO_SCAN) $(patsubst eco-%,%,$@)

eco-equiv-routed: $(ECO_ROUTED) $(ECO_SYNTH_NETLIST)
	@$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_FINAL).v EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv/eco_routed

# Floorplan and scan targets of the routed ECO layout, and the same check
# on a copy spoiled at each fault
eco-check-floorplan: $(ECO_ROUTED)
	@set -o pipefail; CHECK_DEF=$(ECO_FINAL).def CHECK_STAGE=placed $(PNR_CHECK) 2>&1 \
	  | tee $(ECO_CHECK_DIR)/check_floorplan.rpt
	@$(PYTHON) scripts/spoil_def.py $(ECO_FINAL).def $(ECO_RESULTS)/check_bad.def > $(ECO_CHECK_DIR)/check_floorplan_bad.faults
	@if CHECK_DEF=$(ECO_RESULTS)/check_bad.def CHECK_STAGE=placed $(PNR_CHECK) > $(ECO_CHECK_DIR)/check_floorplan_bad.rpt 2>&1; then \
	  cat $(ECO_CHECK_DIR)/check_floorplan_bad.rpt; echo "ERROR: the floorplan check passed a spoiled placement"; exit 1; fi
	@sed -n 's/^spoiled \([^:]*\):.*/\1/p' $(ECO_CHECK_DIR)/check_floorplan_bad.faults | while read -r check; do \
	  grep -q "^FAIL $$check" $(ECO_CHECK_DIR)/check_floorplan_bad.rpt || { echo "ERROR: no failure of $$check"; exit 1; }; done
	@cat $(ECO_CHECK_DIR)/check_floorplan_bad.faults; grep '^FAIL' $(ECO_CHECK_DIR)/check_floorplan_bad.rpt
	@echo "floorplan check failed on the spoiled placement at every fault"

# Skew, insertion, the DAC branch, SRAM clock leads and resets, new sinks
# included, and the run with a skew target that no tree meets
eco-clock-report: $(ECO_ROUTED)
	@set -o pipefail; PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=13_eco_func.clocks PNR_FROM=$(ECO_ROUTED) \
	  PNR_PARASITICS=extracted PNR_REPORT_STRICT=1 $(PNR) flow/report_layout.tcl > $(ECO_RESULTS)/logs/clocks.log 2>&1 \
	  || { tail -n 20 $(ECO_RESULTS)/logs/clocks.log; exit 1; }
	@cat $(ECO_CHECK_DIR)/13_eco_func.clocks.rpt

eco-clock-report-bad: $(ECO_ROUTED)
	@if PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=13_eco_func.clocks_bad PNR_FROM=$(ECO_ROUTED) PNR_PARASITICS=extracted \
	  PNR_REPORT_STRICT=1 PNR_SKEW_TARGET=0.005 $(PNR) flow/report_layout.tcl > $(ECO_RESULTS)/logs/clocks_bad.log 2>&1; then \
	  echo "ERROR: the clock report passed a 5 ps skew target"; exit 1; fi
	@grep -E 'MISSED|targets missed' $(ECO_RESULTS)/logs/clocks_bad.log
	@echo "clock report failed on an unreachable skew target, as it must"

# Views held to the ECO layout, and spoiled copies that must fail
ECO_VIEW_CHECK = $(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --def $(ECO_FINAL).def \
                   --netlist $(ECO_FINAL).v $(foreach mode,$(PNR_MODES),--sdc $(mode)=$(PNR_SDC_$(mode))) \
                   --sessions $(PNR_VIEW_THREADS)

eco-check-views: $(ECO_VIEW_FILES)
	@set -o pipefail; $(ECO_VIEW_CHECK) --work $(ECO_RESULTS)/check_views 2>&1 | tee $(ECO_CHECK_DIR)/check_views.rpt

eco-check-views-bad: $(ECO_VIEW_FILES)
	@set -o pipefail; $(ECO_VIEW_CHECK) --work $(ECO_RESULTS)/check_views_bad --spoil 2>&1 | tee $(ECO_CHECK_DIR)/check_views_bad.rpt

# The abstract keeps release 1.1's outline and pins; a copy with one pin
# shape moved by one manufacturing grid must fail.
eco-compare-lef: $(ECO_VIEWS)/wre_top.lef $(PNR_VIEWS)/wre_top.lef
	$(PYTHON) scripts/compare_lef.py $(PNR_VIEWS)/wre_top.lef $(ECO_VIEWS)/wre_top.lef

eco-compare-lef-bad: $(ECO_VIEWS)/wre_top.lef $(PNR_VIEWS)/wre_top.lef
	@awk '!moved && /^ *RECT/ { $$2 = sprintf("%.3f", $$2 + 0.005); moved = 1 } { print }' \
	  $(ECO_VIEWS)/wre_top.lef > $(ECO_RESULTS)/wre_top_bad.lef
	@$(PYTHON) scripts/compare_lef.py $(PNR_VIEWS)/wre_top.lef $(ECO_RESULTS)/wre_top_bad.lef; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "LEF comparison failed on a moved pin shape, as it must"; \
	  else echo "ERROR: LEF comparison ended with $$status on a moved pin shape"; exit 1; fi

ECO_OWN_CHECKS := eco-check-floorplan eco-clock-report eco-clock-report-bad eco-scan-shift eco-scan-shift-bad \
                  eco-xcheck eco-xcheck-netlist eco-xcheck-bad eco-macro-enable-bad eco-equiv-routed \
                  eco-check-views eco-check-views-bad eco-compare-lef eco-compare-lef-bad

.PHONY: $(ECO_OWN_CHECKS)

# Picture of the ECO area: new cells and their nets highlighted, wires hidden.
# Highlighting needs the viewer's window, drawn off screen.
$(ECO_RESULTS)/eco_area.png: $(ECO_DIR)/picture.tcl $(ECO_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ \
	  $(OPENROAD) -gui -no_init $(ECO_DIR)/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1

eco-picture: $(ECO_RESULTS)/eco_area.png

.PHONY: eco-picture

# Worst paths into the new flops and the two changed read registers
$(foreach mode,$(PNR_MODES), \
  $(eval $(call eco_step,13_eco_func.paths.$(mode),$(ECO_DIR)/new_paths.tcl,$(ECO_ROUTED), \
    $(ECO_RESULTS)/reports/13_eco_func.paths.$(mode).new_paths.rpt,$(PNR_SDC_$(mode)) flow/clocks.tcl $(PNR_HOOKS), \
    PNR_MODE=$(mode) PNR_PARASITICS=extracted)))

eco-new-paths: $(foreach mode,$(PNR_MODES),$(ECO_RESULTS)/reports/13_eco_func.paths.$(mode).new_paths.rpt)

.PHONY: eco-new-paths

# ----------------------------------------------------------------------------
# Extra DRC rules and the stricter antenna check on the ECO's GDS
# ----------------------------------------------------------------------------
# As for release 1.1, both run apart from the whole run, on copies.
ECO_DRC_EXTRA_DIR := $(ECO_BUILD)/drc_extra
ECO_ANTENNA_DIR   := $(ECO_BUILD)/antenna_strict

eco-drc-extra: $(ECO_FINAL).gds
	@rm -rf $(ECO_DRC_EXTRA_DIR) && mkdir -p $(ECO_DRC_EXTRA_DIR)
	cp $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_DRC_EXTRA_DIR)/
	cp $(ECO_SYNTH_NETLIST) $(ECO_DRC_EXTRA_DIR)/$(TOP).synth.v
	sed -e 's|^synth = .*|synth = "$(ECO_DRC_EXTRA_DIR)/$(TOP).synth.v"|' \
	    -e 's|^def   = .*|def   = "$(ECO_DRC_EXTRA_DIR)/$(TOP).def"|' \
	    -e 's|^gds   = .*|gds   = "$(ECO_DRC_EXTRA_DIR)/$(TOP).gds"|' \
	    -e 's|^extra_rules = false|extra_rules = true|' \
	    -e 's|^design  = .*|&\npatience = 20|' \
	    $(ECO_SIGNOFF_CONFIG) > $(ECO_DRC_EXTRA_DIR)/$(TOP).toml
	signoff run $(ECO_DRC_EXTRA_DIR)/$(TOP).toml --only drc -j 4 -v --out $(ECO_DRC_EXTRA_DIR)/run

eco-antenna-strict: $(ECO_FINAL).gds
	@rm -rf $(ECO_ANTENNA_DIR) && mkdir -p $(ECO_ANTENNA_DIR)
	cp $(ECO_FINAL).gds $(ECO_ANTENNA_DIR)/$(TOP).gds
	$(PYTHON) scripts/antenna_strict.py run --gds $(ECO_ANTENNA_DIR)/$(TOP).gds --top $(TOP) --out $(ECO_ANTENNA_DIR)

.PHONY: eco-drc-extra eco-antenna-strict

# Picture of the whole routed block, as for release 1.1; doc/layout.png is a
# copy of it
$(ECO_RESULTS)/wre_top.png: scripts/layout_picture.tcl $(ECO_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(ECO_RESULTS)/logs/layout_picture.log 2>&1

eco-picture: $(ECO_RESULTS)/wre_top.png
