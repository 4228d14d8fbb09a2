# ============================================================================
# flow.mk            Layout stages, from netlist to GDS
# ============================================================================

BUILD         ?= build

# The place-and-route command with its batch options comes from tools/tools.mk.
# The scripts keep to OpenROAD's commands, so OpenROAD is the fallback.
PNR           ?= openroad -no_init -exit
OPENROAD      ?= openroad
PYTHON        ?= python3
PNR_THREADS   ?= 6

PNR_RESULTS   ?= $(BUILD)/pnr
PNR_NETLIST   ?= $(BUILD)/synth/wre_top.v
PNR_SDC_FUNC  ?= constraints/wre_top.func.sdc
PNR_SDC_SHIFT ?= constraints/wre_top.shift.sdc
PNR_HOOKS     ?= tools/pnr_hooks.tcl

# A derivative's settings, flow/PNR_VARIANT.tcl, follow the block's own
PNR_VARIANT   ?=

export PNR_RESULTS PNR_NETLIST PNR_SDC_FUNC PNR_SDC_SHIFT PNR_THREADS PNR_HOOKS PNR_VARIANT

PNR_COMMON    := flow/flow.mk flow/setup.tcl flow/settings.tcl scripts/scale_spef.py \
                 $(if $(PNR_VARIANT),flow/$(PNR_VARIANT).tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so a step reruns on new content, not on a newer file time.
define pnr_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo '$(PNR) $(PNR_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# $(1) step, $(2) script, $(3) database read, $(4) output, $(5) further inputs,
# $(6) further environment
define pnr_step
$(PNR_RESULTS)/stamps/$(1): $(if $(3),$(PNR_RESULTS)/$(3).odb) $(2) $(PNR_COMMON) $(5) FORCE
	$$(pnr_stamp)

$(4): $(PNR_RESULTS)/stamps/$(1)
	@mkdir -p $(PNR_RESULTS)/logs $(PNR_RESULTS)/reports
	@echo "layout step $(1)"
	@set -o pipefail; start=$$$$(date +%s); \
	  PNR_STAGE=$(1) PNR_FROM=$(if $(3),$(PNR_RESULTS)/$(3).odb) $(6) \
	    $(PNR) $(2) > $(PNR_RESULTS)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(PNR_RESULTS)/logs/$(1).log; rm -f $(4) $(4:.odb=.def); exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_RESULTS)/reports/$(1).time; \
	  cat $(PNR_RESULTS)/reports/$(1).time
endef

# Stages, each from the database of the one before
$(eval $(call pnr_step,1_floorplan,flow/floorplan.tcl,,$(PNR_RESULTS)/1_floorplan.odb,$(PNR_NETLIST)))
$(eval $(call pnr_step,2_scan_swap,flow/scan_swap.tcl,1_floorplan,$(PNR_RESULTS)/2_scan_swap.odb))
$(eval $(call pnr_step,3_pdn,flow/pdn.tcl,2_scan_swap,$(PNR_RESULTS)/3_pdn.odb))
$(eval $(call pnr_step,4_gplace,flow/global_place.tcl,3_pdn,$(PNR_RESULTS)/4_gplace.odb))
$(eval $(call pnr_step,4_1_spares,flow/spares.tcl,4_gplace,$(PNR_RESULTS)/4_1_spares.odb))
$(eval $(call pnr_step,5_scan_stitch,flow/scan_stitch.tcl,4_1_spares,$(PNR_RESULTS)/5_scan_stitch.odb,$(PNR_SDC_FUNC)))
$(eval $(call pnr_step,6_place,flow/place.tcl,5_scan_stitch,$(PNR_RESULTS)/6_place.odb,$(PNR_SDC_FUNC)))
$(eval $(call pnr_step,7_cts,flow/cts.tcl,6_place,$(PNR_RESULTS)/7_cts.odb,flow/clocks.tcl $(PNR_HOOKS) $(PNR_SDC_FUNC)))
$(eval $(call pnr_step,7_1_shift_hold,flow/shift_hold.tcl,7_cts,$(PNR_RESULTS)/7_1_shift_hold.odb,flow/clocks.tcl $(PNR_HOOKS) $(PNR_SDC_SHIFT)))
$(eval $(call pnr_step,8_grt,flow/global_route.tcl,7_1_shift_hold,$(PNR_RESULTS)/8_grt.odb,flow/clocks.tcl $(PNR_HOOKS) $(PNR_SDC_FUNC)))
$(eval $(call pnr_step,9_drt,flow/detail_route.tcl,8_grt,$(PNR_RESULTS)/9_drt.odb,flow/clocks.tcl flow/routing.tcl $(PNR_HOOKS) $(PNR_SDC_FUNC)))

# SRAM clock taps checked on the extracted routed layout and moved where a
# lead comes near an edge of its window. A layout with every lead inside the
# guarded windows passes through unchanged.
$(eval $(call pnr_step,9_1_taps,flow/tap_eco.tcl,9_drt,$(PNR_RESULTS)/9_1_taps.odb,flow/clocks.tcl flow/routing.tcl flow/eco_procs.tcl $(PNR_HOOKS) $(PNR_SDC_FUNC)))

# ECO on the routed layout, one mode a session: shift first, then the
# functional mode, whose session writes the final DEF, netlist and SDC.
PNR_ECO_INPUTS := flow/clocks.tcl flow/routing.tcl $(PNR_HOOKS)
$(eval $(call pnr_step,10_eco_shift,flow/eco.tcl,9_1_taps,$(PNR_RESULTS)/10_eco_shift.odb,$(PNR_ECO_INPUTS) $(PNR_SDC_SHIFT),PNR_MODE=shift))
$(eval $(call pnr_step,10_eco_func,flow/eco.tcl,10_eco_shift,$(PNR_RESULTS)/10_eco_func.odb,$(PNR_ECO_INPUTS) $(PNR_SDC_FUNC),PNR_MODE=func PNR_FINAL_VIEWS=1))
PNR_ROUTED    := $(PNR_RESULTS)/10_eco_func.odb

# Constraint checks and timing by mode. The stitched design is checked before
# any repair, and only the placed one is held to the slack targets.
PNR_MODES     := func shift
PNR_SDC_func   = $(PNR_SDC_FUNC)
PNR_SDC_shift  = $(PNR_SDC_SHIFT)
$(foreach stage,5_scan_stitch 6_place,$(foreach mode,$(PNR_MODES), \
  $(eval $(call pnr_step,$(stage).$(mode),flow/report_modes.tcl,$(stage), \
    $(PNR_RESULTS)/reports/$(stage).$(mode).timing.rpt,$(PNR_SDC_$(mode)), \
    PNR_MODE=$(mode) $(if $(filter 6_place,$(stage)),PNR_TARGETS=1)))))

# Behind the tree each stage times propagated clocks on its own wires, and
# the layout report adds skew, insertion, SRAM clock leads with their
# windows, reset reach, limits and area.
PNR_PARASITICS_7_cts := placement
PNR_PARASITICS_8_grt := global_routing
PNR_PARASITICS_9_drt := extracted
PNR_PARASITICS_10_eco_func := extracted
PNR_LAYOUT_STAGES    := 7_cts 8_grt 9_drt 10_eco_func
# The final layout's reports fail on any negative slack in either mode.
PNR_STRICT_10_eco_func := PNR_SLACK_STRICT=1
$(foreach stage,$(PNR_LAYOUT_STAGES),$(foreach mode,$(PNR_MODES), \
  $(eval $(call pnr_step,$(stage).$(mode),flow/report_modes.tcl,$(stage), \
    $(PNR_RESULTS)/reports/$(stage).$(mode).timing.rpt,$(PNR_SDC_$(mode)) flow/clocks.tcl $(PNR_HOOKS), \
    PNR_MODE=$(mode) PNR_PARASITICS=$(PNR_PARASITICS_$(stage)) $(PNR_STRICT_$(stage))))))
$(foreach stage,$(PNR_LAYOUT_STAGES), \
  $(eval $(call pnr_step,$(stage).layout,flow/report_layout.tcl,$(stage), \
    $(PNR_RESULTS)/reports/$(stage).layout.rpt,$(PNR_SDC_FUNC) flow/clocks.tcl $(PNR_HOOKS), \
    PNR_PARASITICS=$(PNR_PARASITICS_$(stage)))))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The last ECO stage writes the DEF, the netlist and the SDC under these names,
# and the GDS is streamed from that DEF with every cell's own layout.
PNR_FINAL     := $(PNR_RESULTS)/wre_top

$(PNR_FINAL).gds: scripts/merge_gds.py $(PNR_ROUTED)
	@mkdir -p $(PNR_RESULTS)/logs $(PNR_RESULTS)/reports
	@echo "layout step gds"
	@set -o pipefail; start=$$(date +%s); \
	  $(PYTHON) scripts/merge_gds.py --def $(PNR_FINAL).def --out $@ > $(PNR_RESULTS)/logs/gds.log 2>&1 \
	    || { cat $(PNR_RESULTS)/logs/gds.log; rm -f $@; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(PNR_RESULTS)/reports/gds.time; \
	  cat $(PNR_RESULTS)/reports/gds.time

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract, the parasitics of each corner, and each mode's timing model
# and standalone constraints at each corner are written in sessions of their
# own, each of which loads one corner alone. The models' constraints leave out
# the input driving cells, which the model writer would otherwise add to
# every arc. The standalone constraints are the project's, with the clock
# arrival that each port budget counts from written as numbers.
PNR_VIEWS         := $(PNR_RESULTS)/views
PNR_VIEW_CORNERS  := slow typ fast
PNR_MODEL_CORNERS := slow fast
PNR_VIEW_THREADS  ?= 4
PNR_VIEW_ENV      := PNR_VIEWS=$(PNR_VIEWS) PNR_THREADS=$(PNR_VIEW_THREADS)

# Abstract
$(eval $(call pnr_step,views.abstract,flow/views.tcl,10_eco_func,$(PNR_VIEWS)/wre_top.lef,, \
  $(PNR_VIEW_ENV) PNR_VIEW=abstract PNR_VIEW_CORNER=slow))

# Parasitics by corner
$(foreach corner,$(PNR_VIEW_CORNERS), \
  $(eval $(call pnr_step,views.parasitics.$(corner),flow/views.tcl,10_eco_func, \
    $(PNR_VIEWS)/wre_top_$(corner).spef,, \
    $(PNR_VIEW_ENV) PNR_VIEW=parasitics PNR_VIEW_CORNER=$(corner))))

# Timing models by mode and corner
define pnr_model_sdc
$(PNR_RESULTS)/wre_top.$(1).model.sdc: $(PNR_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell ' $$< > $$@
endef
$(foreach mode,$(PNR_MODES),$(eval $(call pnr_model_sdc,$(mode))))

$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_MODEL_CORNERS), \
  $(eval $(call pnr_step,views.model.$(mode).$(corner),flow/views.tcl,10_eco_func, \
    $(PNR_VIEWS)/wre_top_$(mode)_$(corner).lib, \
    $(PNR_VIEWS)/wre_top_$(corner).spef $(PNR_RESULTS)/wre_top.$(mode).model.sdc, \
    $(PNR_VIEW_ENV) PNR_VIEW=model PNR_VIEW_CORNER=$(corner) PNR_VIEW_MODE=$(mode) \
    PNR_VIEW_SDC=$(PNR_RESULTS)/wre_top.$(mode).model.sdc))))

# Standalone constraints by mode and corner
$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_VIEW_CORNERS), \
  $(eval $(call pnr_step,views.sdc.$(mode).$(corner),flow/views.tcl,10_eco_func, \
    $(PNR_VIEWS)/wre_top_$(mode)_$(corner).sdc, \
    $(PNR_VIEWS)/wre_top_$(corner).spef flow/views_sdc.tcl $(PNR_SDC_$(mode)), \
    $(PNR_VIEW_ENV) PNR_VIEW=constraints PNR_VIEW_CORNER=$(corner) PNR_VIEW_MODE=$(mode) \
    PNR_VIEW_SDC=$(PNR_SDC_$(mode))))))

# Netlist and GDS go along as copies
define pnr_view_copy
$(PNR_VIEWS)/$(notdir $(1)): $(1) $(2)
	@mkdir -p $$(@D)
	cp $(1) $$@
endef
$(eval $(call pnr_view_copy,$(PNR_FINAL).v,$(PNR_ROUTED)))
$(eval $(call pnr_view_copy,$(PNR_FINAL).gds))

PNR_VIEW_FILES    := $(addprefix $(PNR_VIEWS)/,wre_top.lef wre_top.v wre_top.gds \
                       $(foreach corner,$(PNR_VIEW_CORNERS),wre_top_$(corner).spef) \
                       $(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_MODEL_CORNERS),wre_top_$(mode)_$(corner).lib)) \
                       $(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_VIEW_CORNERS),wre_top_$(mode)_$(corner).sdc)))

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
PNR_CHECK      = $(PNR) scripts/check_floorplan.tcl

$(PNR_RESULTS)/reports/check_floorplan.rpt: scripts/check_floorplan.tcl $(PNR_COMMON) \
    $(PNR_RESULTS)/1_floorplan.odb $(PNR_RESULTS)/6_place.odb
	@set -o pipefail; \
	  CHECK_DEF=$(PNR_RESULTS)/1_floorplan.def CHECK_STAGE=floorplan $(PNR_CHECK) 2>&1 | tee $@.new \
	  && CHECK_DEF=$(PNR_RESULTS)/6_place.def CHECK_STAGE=placed $(PNR_CHECK) 2>&1 | tee -a $@.new \
	  && mv $@.new $@

# The check must also fail on a placement spoiled on purpose, at each fault
$(PNR_RESULTS)/reports/check_floorplan_bad.rpt: scripts/check_floorplan.tcl scripts/spoil_def.py \
    $(PNR_RESULTS)/6_place.odb
	@$(PYTHON) scripts/spoil_def.py $(PNR_RESULTS)/6_place.def $(PNR_RESULTS)/check_bad.def > $@.faults
	@if CHECK_DEF=$(PNR_RESULTS)/check_bad.def CHECK_STAGE=placed $(PNR_CHECK) > $@.new 2>&1; then \
	  cat $@.new; echo "ERROR: the floorplan check passed a spoiled placement"; exit 1; fi
	@sed -n 's/^spoiled \([^:]*\):.*/\1/p' $@.faults | while read -r check; do \
	  grep -q "^FAIL $$check" $@.new || { echo "ERROR: no failure of $$check"; exit 1; }; done
	@cat $@.faults; grep '^FAIL' $@.new; mv $@.new $@
	@echo "floorplan check failed on the spoiled placement at every fault"

# The spare cells and the outline again on the routed layout
$(PNR_RESULTS)/reports/check_routed.rpt: scripts/check_floorplan.tcl $(PNR_COMMON) $(PNR_ROUTED)
	@set -o pipefail; \
	  CHECK_DEF=$(PNR_FINAL).def CHECK_STAGE=routed $(PNR_CHECK) 2>&1 | tee $@.new && mv $@.new $@

# The views are held to the routed layout and the project constraints. The
# check must also fail on a copy of the views spoiled in each of its parts.
PNR_VIEW_CHECK = $(PYTHON) scripts/check_views.py --views $(PNR_VIEWS) --def $(PNR_FINAL).def \
                   --netlist $(PNR_FINAL).v $(foreach mode,$(PNR_MODES),--sdc $(mode)=$(PNR_SDC_$(mode))) \
                   --sessions $(PNR_VIEW_THREADS)

$(PNR_RESULTS)/reports/check_views.rpt: scripts/check_views.py scripts/check_views.tcl \
    $(PNR_VIEW_FILES) $(PNR_SDC_FUNC) $(PNR_SDC_SHIFT)
	@mkdir -p $(@D)
	@set -o pipefail; $(PNR_VIEW_CHECK) --work $(PNR_RESULTS)/check_views 2>&1 | tee $@.new
	@mv $@.new $@

$(PNR_RESULTS)/reports/check_views_bad.rpt: scripts/check_views.py scripts/check_views.tcl \
    $(PNR_VIEW_FILES) $(PNR_SDC_FUNC) $(PNR_SDC_SHIFT)
	@mkdir -p $(@D)
	@set -o pipefail; $(PNR_VIEW_CHECK) --work $(PNR_RESULTS)/check_views_bad --spoil 2>&1 | tee $@.new
	@mv $@.new $@

# The picture shows the routed layout; doc/layout.png is a copy of it
$(PNR_RESULTS)/wre_top.png: scripts/layout_picture.tcl $(PNR_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_FINAL).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(PNR_RESULTS)/logs/picture.log 2>&1

# Spare clusters highlighted over the routed layout; doc/spare_cells.png is a
# copy of it. Highlighting needs the viewer's window, drawn off screen.
$(PNR_RESULTS)/spare_cells.png: scripts/spare_picture.tcl $(PNR_ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_FINAL).def PICTURE_PNG=$(abspath $@) PICTURE_PATTERN='$(SPARE_PATTERN)' \
	  $(OPENROAD) -gui -no_init scripts/spare_picture.tcl > $(PNR_RESULTS)/logs/spare_picture.log 2>&1

SPARE_PATTERN := spare_*

# Signal wire over each cluster, as a share of its tracks: the room that a
# metal-only change through it has left
$(PNR_RESULTS)/reports/spare_room.rpt: scripts/spare_room.py $(PNR_ROUTED)
	@set -o pipefail; $(PYTHON) scripts/spare_room.py --def $(PNR_FINAL).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --pattern '$(SPARE_PATTERN)' | tee $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan pdn gplace spares stitch place cts grt route taps eco gds check-floorplan check-routed picture spare-picture spare-room views \
        check-views check-views-bad FORCE

floorplan: $(PNR_RESULTS)/1_floorplan.odb
pdn: $(PNR_RESULTS)/3_pdn.odb
gplace: $(PNR_RESULTS)/4_gplace.odb
spares: $(PNR_RESULTS)/4_1_spares.odb
stitch: $(foreach mode,$(PNR_MODES),$(PNR_RESULTS)/reports/5_scan_stitch.$(mode).timing.rpt)
place: $(foreach mode,$(PNR_MODES),$(PNR_RESULTS)/reports/6_place.$(mode).timing.rpt)
cts: $(foreach report,$(PNR_MODES:%=%.timing) layout,$(PNR_RESULTS)/reports/7_cts.$(report).rpt)
grt: $(foreach report,$(PNR_MODES:%=%.timing) layout,$(PNR_RESULTS)/reports/8_grt.$(report).rpt)
route: $(foreach report,$(PNR_MODES:%=%.timing) layout,$(PNR_RESULTS)/reports/9_drt.$(report).rpt)
taps: $(PNR_RESULTS)/9_1_taps.odb
eco: $(foreach report,$(PNR_MODES:%=%.timing) layout,$(PNR_RESULTS)/reports/10_eco_func.$(report).rpt)
gds: $(PNR_FINAL).gds
check-floorplan: $(PNR_RESULTS)/reports/check_floorplan.rpt $(PNR_RESULTS)/reports/check_floorplan_bad.rpt
check-routed: $(PNR_RESULTS)/reports/check_routed.rpt
picture: $(PNR_RESULTS)/wre_top.png
spare-picture: $(PNR_RESULTS)/spare_cells.png
spare-room: $(PNR_RESULTS)/reports/spare_room.rpt

views: $(PNR_VIEW_FILES)
	@ls -l $(PNR_VIEW_FILES)

check-views: $(PNR_RESULTS)/reports/check_views.rpt
check-views-bad: $(PNR_RESULTS)/reports/check_views_bad.rpt

FORCE:
