# ============================================================================
# eco.mk             Metal-only change metal_1 on release 1.3
# ============================================================================

ECO          := metal_1
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch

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
# The same synthesis script on the patched copy. Its netlist is the
# reference of the change's equivalence check and shows the changed cones.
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
# The change starts from the routed database of release 1.3, which the
# released scripts rebuild unchanged. 11_metal_1_rewire takes the spares and
# rewires them, 11_metal_1_route routes the changed nets in a scratch copy
# with every other wire held, the routes are spliced into the rewired DEF,
# and 11_metal_1 checks and times the whole layout and writes the final DEF,
# netlist and constraints.
ECO_RESULTS   := $(ECO_BUILD)/pnr
ECO_START_DB  := $(PNR_ROUTED)
ECO_FINAL     := $(ECO_RESULTS)/$(TOP)
ECO_ROUTED    := $(ECO_RESULTS)/11_metal_1.odb
ECO_NETS      := $(ECO_RESULTS)/11_metal_1_rewire.nets
ECO_SPLICED   := $(ECO_RESULTS)/11_metal_1_spliced.def

# The change may use Via1, Metal2, Via2 and Metal3 and no other layer
ECO_ROUTE_BOTTOM := Metal2
ECO_ROUTE_TOP    := Metal3

# $(1) step, $(2) script, $(3) database read, $(4) output, $(5) further
# inputs, $(6) further environment
define eco_step
$(ECO_RESULTS)/stamps/$(1): $(3) $(2) $(PNR_COMMON) $(5) FORCE
	$$(pnr_stamp)

$(4): $(ECO_RESULTS)/stamps/$(1)
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	@echo "change layout step $(1)"
	@set -o pipefail; start=$$$$(date +%s); \
	  PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=$(1) PNR_FROM=$(3) $(6) \
	    $(PNR) $(2) > $(ECO_RESULTS)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO_RESULTS)/logs/$(1).log; rm -f $(4) $(4:.odb=.def); exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_RESULTS)/reports/$(1).time; \
	  cat $(ECO_RESULTS)/reports/$(1).time
endef

# The chip holds release 1.3's base layers, so the change may only start from
# a layout that is byte for byte the one signed off in that release. Its
# DEF's checksum, taken from the release run, is in start.sha256.
ECO_START_SUM := $(ECO_RESULTS)/reports/start.check

$(ECO_START_SUM): $(ECO_DIR)/start.sha256 $(ECO_START_DB)
	@mkdir -p $(@D)
	@sha256sum $(PNR_FINAL).def | awk '{ print $$1 }' > $@.new
	@if ! cmp -s $@.new $(ECO_DIR)/start.sha256; then \
	  echo "ERROR: $(PNR_FINAL).def is not the routed layout of release 1.3"; \
	  echo "  sha256 $$(cat $@.new), release 1.3 $$(cat $(ECO_DIR)/start.sha256)"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "start layout: $(PNR_FINAL).def is release 1.3's, sha256 $$(cat $@)"

eco-start: $(ECO_START_SUM)

.PHONY: eco-start

$(eval $(call eco_step,11_metal_1_rewire,$(ECO_DIR)/rewire.tcl,$(ECO_START_DB),$(ECO_RESULTS)/11_metal_1_rewire.odb, \
  flow/eco_procs.tcl flow/routing.tcl $(ECO_START_SUM)))
$(ECO_NETS): $(ECO_RESULTS)/11_metal_1_rewire.odb

$(eval $(call eco_step,11_metal_1_route,flow/route_held.tcl,$(ECO_RESULTS)/11_metal_1_rewire.odb, \
  $(ECO_RESULTS)/11_metal_1_route.def,flow/routing.tcl $(ECO_NETS), \
  ECO_NETS=$(ECO_NETS) ECO_ROUTE_BOTTOM=$(ECO_ROUTE_BOTTOM) ECO_ROUTE_TOP=$(ECO_ROUTE_TOP)))

$(ECO_SPLICED): scripts/splice_routes.py $(ECO_RESULTS)/11_metal_1_route.def
	@echo "change layout step splice"
	@rm -f $@
	@set -o pipefail; $(PYTHON) scripts/splice_routes.py $(ECO_RESULTS)/11_metal_1_rewire.def \
	  $(ECO_RESULTS)/11_metal_1_route.def $(ECO_NETS) $@ | tee $(ECO_RESULTS)/reports/splice.rpt

$(eval $(call eco_step,11_metal_1,flow/eco_final.tcl,$(ECO_RESULTS)/11_metal_1_rewire.odb,$(ECO_ROUTED), \
  $(ECO_SPLICED) flow/clocks.tcl flow/routing.tcl $(PNR_HOOKS) $(PNR_SDC_FUNC), \
  ECO_SPLICED_DEF=$(ECO_SPLICED) ECO_START_DEF=$(PNR_FINAL).def))

# Timing by mode and the layout report of the final database, which fail on
# any negative slack as the release's do
$(foreach mode,$(PNR_MODES), \
  $(eval $(call eco_step,11_metal_1.$(mode),flow/report_modes.tcl,$(ECO_ROUTED), \
    $(ECO_RESULTS)/reports/11_metal_1.$(mode).timing.rpt,$(PNR_SDC_$(mode)) flow/clocks.tcl $(PNR_HOOKS), \
    PNR_MODE=$(mode) PNR_PARASITICS=extracted PNR_SLACK_STRICT=1)))
$(eval $(call eco_step,11_metal_1.layout,flow/report_layout.tcl,$(ECO_ROUTED), \
  $(ECO_RESULTS)/reports/11_metal_1.layout.rpt,$(PNR_SDC_FUNC) flow/clocks.tcl $(PNR_HOOKS), \
  PNR_PARASITICS=extracted))

# Paths through the rewired nets at both corners
$(foreach mode,$(PNR_MODES), \
  $(eval $(call eco_step,11_metal_1.paths.$(mode),$(ECO_DIR)/paths.tcl,$(ECO_ROUTED), \
    $(ECO_RESULTS)/reports/11_metal_1.paths.$(mode).rpt,$(PNR_SDC_$(mode)) flow/clocks.tcl $(PNR_HOOKS) $(ECO_NETS), \
    PNR_MODE=$(mode) PNR_PARASITICS=extracted ECO_NETS=$(ECO_NETS))))

eco-layout: $(ECO_ROUTED)
eco-reports: $(foreach report,$(PNR_MODES:%=%.timing) layout $(PNR_MODES:%=paths.%),$(ECO_RESULTS)/reports/11_metal_1.$(report).rpt)

.PHONY: eco-synth eco-layout eco-reports

# ----------------------------------------------------------------------------
# GDS and hand-off views of the change
# ----------------------------------------------------------------------------
# As for release 1.3, each view is written in a session of its own from the
# final database, with one corner loaded.
ECO_VIEWS     := $(ECO_RESULTS)/views
ECO_VIEW_ENV  := PNR_VIEWS=$(ECO_VIEWS) PNR_THREADS=$(PNR_VIEW_THREADS)

$(ECO_FINAL).gds: scripts/merge_gds.py $(ECO_ROUTED)
	@echo "change layout step gds"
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
# Own checks on the final layout of the change
# ----------------------------------------------------------------------------
# The release's own scripts run on the change's database, netlist, views and
# patched sources, each with its bad-input run. The scan chains are those of
# release 1.3, since no flop moved between them.
ECO_SCAN      := SCAN_NETLIST=$(ECO_FINAL).v SCAN_DIR=$(ECO_BUILD)/scan_sim XCHECK_BENCH=$(ECO_SRC)/tb/wre_xcheck_tb.sv
ECO_CHECK_DIR := $(ECO_RESULTS)/reports
ECO_USED      := $(ECO_RESULTS)/reports/11_metal_1_rewire.used

eco-scan-shift eco-scan-shift-bad eco-xcheck eco-xcheck-netlist eco-xcheck-bad eco-macro-enable-bad: \
    $(ECO_ROUTED) $(ECO_STAMP)
	@$(ECO_MAKE) $(ECO_SCAN) $(patsubst eco-%,%,$@)

eco-equiv-routed: $(ECO_ROUTED) $(ECO_SYNTH_NETLIST)
	@$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_FINAL).v EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv/eco_routed

# Floorplan, scan and spare targets of the routed layout, with the spares
# that the change took counted as used, and the same check on a copy
# spoiled at each fault
eco-check-floorplan: $(ECO_ROUTED)
	@set -o pipefail; CHECK_DEF=$(ECO_FINAL).def CHECK_STAGE=routed CHECK_SPARES_USED=$(ECO_USED) $(PNR_CHECK) 2>&1 \
	  | tee $(ECO_CHECK_DIR)/check_floorplan.rpt
	@$(PYTHON) scripts/spoil_def.py $(ECO_FINAL).def $(ECO_RESULTS)/check_bad.def $(ECO_USED) > $(ECO_CHECK_DIR)/check_floorplan_bad.faults
	@if CHECK_DEF=$(ECO_RESULTS)/check_bad.def CHECK_STAGE=routed CHECK_SPARES_USED=$(ECO_USED) \
	    $(PNR_CHECK) > $(ECO_CHECK_DIR)/check_floorplan_bad.rpt 2>&1; then \
	  cat $(ECO_CHECK_DIR)/check_floorplan_bad.rpt; echo "ERROR: the floorplan check passed a spoiled layout"; exit 1; fi
	@sed -n 's/^spoiled \([^:]*\):.*/\1/p' $(ECO_CHECK_DIR)/check_floorplan_bad.faults | while read -r check; do \
	  grep -q "^FAIL $$check" $(ECO_CHECK_DIR)/check_floorplan_bad.rpt || { echo "ERROR: no failure of $$check"; exit 1; }; done
	@cat $(ECO_CHECK_DIR)/check_floorplan_bad.faults; grep '^FAIL' $(ECO_CHECK_DIR)/check_floorplan_bad.rpt
	@echo "floorplan check failed on the spoiled layout at every fault"

# Skew, insertion, the DAC branch, SRAM clock leads and resets, and the run
# with a skew target that no tree meets
eco-clock-report: $(ECO_ROUTED)
	@set -o pipefail; PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=11_metal_1.clocks PNR_FROM=$(ECO_ROUTED) \
	  PNR_PARASITICS=extracted PNR_REPORT_STRICT=1 $(PNR) flow/report_layout.tcl > $(ECO_RESULTS)/logs/clocks.log 2>&1 \
	  || { tail -n 20 $(ECO_RESULTS)/logs/clocks.log; exit 1; }
	@cat $(ECO_CHECK_DIR)/11_metal_1.clocks.rpt

eco-clock-report-bad: $(ECO_ROUTED)
	@if PNR_RESULTS=$(ECO_RESULTS) PNR_STAGE=11_metal_1.clocks_bad PNR_FROM=$(ECO_ROUTED) PNR_PARASITICS=extracted \
	  PNR_REPORT_STRICT=1 PNR_SKEW_TARGET=0.005 $(PNR) flow/report_layout.tcl > $(ECO_RESULTS)/logs/clocks_bad.log 2>&1; then \
	  echo "ERROR: the clock report passed a 5 ps skew target"; exit 1; fi
	@grep -E 'MISSED|targets missed' $(ECO_RESULTS)/logs/clocks_bad.log
	@echo "clock report failed on an unreachable skew target, as it must"

# Views held to the layout of the change, and spoiled copies that must fail
ECO_VIEW_CHECK = $(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --def $(ECO_FINAL).def \
                   --netlist $(ECO_FINAL).v $(foreach mode,$(PNR_MODES),--sdc $(mode)=$(PNR_SDC_$(mode))) \
                   --sessions $(PNR_VIEW_THREADS)

eco-check-views: $(ECO_VIEW_FILES)
	@set -o pipefail; $(ECO_VIEW_CHECK) --work $(ECO_RESULTS)/check_views 2>&1 | tee $(ECO_CHECK_DIR)/check_views.rpt

eco-check-views-bad: $(ECO_VIEW_FILES)
	@set -o pipefail; $(ECO_VIEW_CHECK) --work $(ECO_RESULTS)/check_views_bad --spoil 2>&1 | tee $(ECO_CHECK_DIR)/check_views_bad.rpt

# The abstract keeps release 1.3's outline and pins; a copy with one pin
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

# ----------------------------------------------------------------------------
# Extra DRC rules and the stricter antenna check on the change's GDS
# ----------------------------------------------------------------------------
# As for release 1.3, both run apart from the whole run, on copies.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_DRC_EXTRA_DIR  := $(ECO_BUILD)/drc_extra
ECO_ANTENNA_DIR    := $(ECO_BUILD)/antenna_strict

eco-drc-extra: $(ECO_FINAL).gds $(ECO_SYNTH_NETLIST)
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

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The whole routed block, as for release 1.3 (doc/layout.png is a copy),
# and the rewired nets with the spares used over the layout (doc/metal_1.png)
$(ECO_RESULTS)/wre_top.png: scripts/layout_picture.tcl $(ECO_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(ECO_RESULTS)/logs/layout_picture.log 2>&1

$(ECO_RESULTS)/metal_1.png: $(ECO_DIR)/picture.tcl $(ECO_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$(abspath $@) PICTURE_NETS=$(abspath $(ECO_NETS)) \
	  PICTURE_USED=$(abspath $(ECO_USED)) $(OPENROAD) -gui -no_init $(ECO_DIR)/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1

eco-picture: $(ECO_RESULTS)/wre_top.png $(ECO_RESULTS)/metal_1.png

.PHONY: eco-picture
