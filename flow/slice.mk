# voq_slice: synthesis, floorplan, placement with scan, abstract and checks

SLICE_DIR := $(BUILD)/slice
SLICE_RTL := rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv rtl/voq_top%,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC := constraints/voq_slice_common.sdc constraints/voq_slice_func.sdc constraints/voq_slice_shift.sdc
SLICE_COMMON := flow/common/kit.tcl flow/common/views.tcl flow/common/slice.tcl flow/common/stage.tcl $(SLICE_SDC)

# Synthesis works on a copy of the RTL, and the equivalence check reads the same copy, so an edit
# made while the flow runs cannot put two versions against each other.
SLICE_RTL_COPY := $(addprefix $(SLICE_DIR)/synth/rtl/,$(notdir $(SLICE_RTL)))

.PHONY: slice slice-synth slice-floorplan slice-place slice-abstract slice-equivalence slice-check slice-pictures FORCE
.PHONY: slice-cts slice-global-route slice-route slice-gds slice-views slice-routed-timing slice-final-equivalence slice-backend
.DELETE_ON_ERROR:
FORCE:

slice: slice-place slice-abstract slice-equivalence slice-check
slice-synth: $(SLICE_DIR)/synth/voq_slice.v
slice-floorplan: $(SLICE_DIR)/3_taps.odb
slice-place: $(SLICE_DIR)/reports/func/timing.txt $(SLICE_DIR)/reports/shift/timing.txt
slice-abstract: $(SLICE_DIR)/abstract/voq_slice.lef $(SLICE_DIR)/abstract/voq_slice_SS.lib $(SLICE_DIR)/abstract/voq_slice_TT.lib $(SLICE_DIR)/abstract/voq_slice_FF.lib
slice-equivalence: $(SLICE_DIR)/equivalence/passed
slice-check: $(SLICE_DIR)/reports/check_floorplan.txt
slice-pictures: $(SLICE_DIR)/reports/floorplan.png $(SLICE_DIR)/reports/place.png
slice-cts: $(SLICE_DIR)/7_cts.odb
slice-global-route: $(SLICE_DIR)/8_global_route.odb
slice-route: $(SLICE_DIR)/final/voq_slice.odb
slice-backend: slice-route slice-gds slice-views slice-routed-timing slice-final-equivalence

# A stamp holds the md5 of every input and is rewritten only when one of them changes,
# so a stage reruns on content and not on dates.
define slice_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout script, keep its log and hold the log to the checks
define slice_run
	@echo "slice: $1"
	@SLICE_BUILD=$(SLICE_DIR) $(PNR) flow/slice/$1.tcl > $(SLICE_DIR)/$1.log 2>&1 || { tail -20 $(SLICE_DIR)/$1.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/$1.log
endef

# Synthesis
$(SLICE_DIR)/synth.md5: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/common/kit.tcl FORCE
	$(slice_stamp)

$(SLICE_DIR)/synth/voq_slice.v: $(SLICE_DIR)/synth.md5
	@echo "slice: synthesis"
	@rm -rf $(SLICE_DIR)/synth/rtl && mkdir -p $(SLICE_DIR)/synth/rtl && cp $(SLICE_RTL) $(SLICE_DIR)/synth/rtl/
	@SYNTH_TOP=voq_slice SYNTH_FILES="$(SLICE_RTL_COPY)" SYNTH_SDC=constraints/voq_slice_func.sdc \
	  SYNTH_OUT=$(SLICE_DIR)/synth SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(SLICE_DIR)/synth.log 2>&1 || { tail -20 $(SLICE_DIR)/synth.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/synth.log

# Layout stages, each from the database of the one before
define slice_stage
$(SLICE_DIR)/$1.md5: $3 flow/slice/$1.tcl $(SLICE_COMMON) FORCE
	$$(slice_stamp)

$(SLICE_DIR)/$2: $(SLICE_DIR)/$1.md5
	$$(call slice_run,$1)
endef

# Hold repair in scan shift after a stage: STAGE FROM
define slice_hold_stage
$(SLICE_DIR)/$1.md5: $(SLICE_DIR)/$2.odb flow/slice/shift_hold.tcl $(SLICE_COMMON) FORCE
	$$(slice_stamp)

$(SLICE_DIR)/$1.odb: $(SLICE_DIR)/$1.md5
	@echo "slice: $1"
	@SLICE_BUILD=$(SLICE_DIR) SHIFT_HOLD_STAGE=$1 SHIFT_HOLD_FROM=$2 $(PNR) flow/slice/shift_hold.tcl > $(SLICE_DIR)/$1.log 2>&1 || { tail -20 $(SLICE_DIR)/$1.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/$1.log
endef

$(eval $(call slice_stage,floorplan,1_floorplan.odb,$(SLICE_DIR)/synth/voq_slice.v))
$(eval $(call slice_stage,pdn,2_pdn.odb,$(SLICE_DIR)/1_floorplan.odb))
$(eval $(call slice_stage,taps,3_taps.odb,$(SLICE_DIR)/2_pdn.odb))
$(eval $(call slice_stage,scan_swap,4_scan_swap.odb,$(SLICE_DIR)/3_taps.odb))
$(eval $(call slice_stage,place,5_place.odb,$(SLICE_DIR)/4_scan_swap.odb))
$(eval $(call slice_stage,scan_stitch,6_scan_stitch.odb,$(SLICE_DIR)/5_place.odb))
$(eval $(call slice_stage,cts,7_cts.odb,$(SLICE_DIR)/6_scan_stitch.odb))
$(eval $(call slice_hold_stage,7_shift_hold,7_cts))
$(eval $(call slice_stage,global_route,8_global_route.odb,$(SLICE_DIR)/7_shift_hold.odb))
$(eval $(call slice_hold_stage,8_shift_hold,8_global_route))
$(eval $(call slice_stage,detailed_route,9_detailed_route.odb,$(SLICE_DIR)/8_shift_hold.odb flow/slice/route_setup.tcl))
$(eval $(call slice_stage,route_eco,10_route_eco.odb,$(SLICE_DIR)/9_detailed_route.odb))
$(eval $(call slice_stage,finish,final/voq_slice.odb,$(SLICE_DIR)/10_route_eco.odb))

# Placement timing, one session for each mode
$(SLICE_DIR)/report.md5: $(SLICE_DIR)/6_scan_stitch.odb flow/slice/report.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_DIR)/reports/func/timing.txt $(SLICE_DIR)/reports/shift/timing.txt: $(SLICE_DIR)/reports/%/timing.txt: $(SLICE_DIR)/report.md5
	@echo "slice: timing $*"
	@SLICE_BUILD=$(SLICE_DIR) TIMING_MODE=$* $(PNR) flow/slice/report.tcl > $(SLICE_DIR)/report_$*.log 2>&1 || { tail -20 $(SLICE_DIR)/report_$*.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/report_$*.log

$(SLICE_DIR)/6_scan_stitch.v $(SLICE_DIR)/6_scan_stitch.def: $(SLICE_DIR)/6_scan_stitch.odb

# Abstract: constraints without the port drivers, then one session for each corner
$(SLICE_DIR)/abstract/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

SLICE_ABSTRACT_SDC := $(patsubst constraints/%,$(SLICE_DIR)/abstract/sdc/%,$(SLICE_SDC))

$(SLICE_DIR)/abstract_SS.md5 $(SLICE_DIR)/abstract_TT.md5 $(SLICE_DIR)/abstract_FF.md5: $(SLICE_DIR)/abstract_%.md5: $(SLICE_DIR)/6_scan_stitch.odb $(SLICE_ABSTRACT_SDC) flow/slice/abstract.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_DIR)/abstract/voq_slice_SS.lib $(SLICE_DIR)/abstract/voq_slice.lef &: $(SLICE_DIR)/abstract_SS.md5
	@echo "slice: abstract SS"
	@SLICE_BUILD=$(SLICE_DIR) ABSTRACT_CORNER=SS $(PNR) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract_SS.log 2>&1 || { tail -20 $(SLICE_DIR)/abstract_SS.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/abstract_SS.log

$(SLICE_DIR)/abstract/voq_slice_TT.lib $(SLICE_DIR)/abstract/voq_slice_FF.lib: $(SLICE_DIR)/abstract/voq_slice_%.lib: $(SLICE_DIR)/abstract_%.md5
	@echo "slice: abstract $*"
	@SLICE_BUILD=$(SLICE_DIR) ABSTRACT_CORNER=$* $(PNR) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract_$*.log 2>&1 || { tail -20 $(SLICE_DIR)/abstract_$*.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/abstract_$*.log

# Equivalence of the stitched netlist with the RTL
$(SLICE_DIR)/equivalence.md5: $(SLICE_DIR)/6_scan_stitch.v $(SLICE_DIR)/synth/voq_slice.v $(EQUIVALENCE_SLICE) FORCE
	$(slice_stamp)

$(SLICE_DIR)/equivalence/passed: $(SLICE_DIR)/equivalence.md5
	@echo "slice: equivalence"
	@rm -f $@
	@$(EQUIVALENCE_SLICE) $(SLICE_DIR)/6_scan_stitch.v $(SLICE_DIR)/synth/stages $(SLICE_DIR)/equivalence $(SLICE_RTL_COPY) \
	  > $(SLICE_DIR)/equivalence.log 2>&1 || { tail -20 $(SLICE_DIR)/equivalence.log; exit 1; }
	@touch $@

# Floorplan and scan targets on the placed slice
$(SLICE_DIR)/check.md5: $(SLICE_DIR)/6_scan_stitch.def scripts/check_floorplan.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_DIR)/reports/check_floorplan.txt: $(SLICE_DIR)/check.md5
	@echo "slice: floorplan check"
	@CHECK_DEF=$(SLICE_DIR)/6_scan_stitch.def CHECK_REPORT=$@.new $(PNR) scripts/check_floorplan.tcl \
	  > $(SLICE_DIR)/check_floorplan.log 2>&1 || { grep -E '^FAIL' $@.new; exit 1; }
	@mv $@.new $@

# Pictures
$(SLICE_DIR)/reports/floorplan.png: $(SLICE_DIR)/3_taps.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/3_taps.def PICTURE_PNG=$@ openroad -exit -no_init flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

$(SLICE_DIR)/reports/place.png: $(SLICE_DIR)/6_scan_stitch.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/6_scan_stitch.def PICTURE_PNG=$@ openroad -exit -no_init flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

# GDS of the routed slice
$(SLICE_DIR)/gds.md5: $(SLICE_DIR)/final/voq_slice.odb flow/slice/gds.sh flow/common/kit.tcl flow/common/slice.tcl FORCE
	$(slice_stamp)

$(SLICE_DIR)/final/voq_slice.gds: $(SLICE_DIR)/gds.md5
	@echo "slice: gds"
	@flow/slice/gds.sh $(SLICE_DIR) > $(SLICE_DIR)/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/gds.log; exit 1; }
	@if grep -E '^\[ERROR\]' $(SLICE_DIR)/gds.log; then exit 1; fi

slice-gds: $(SLICE_DIR)/final/voq_slice.gds

# Hand-off views of the routed slice, one session for each corner
SLICE_CORNERS := SS TT FF
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_MODEL_SDC := $(patsubst constraints/%,$(SLICE_VIEWS)/model_sdc/%,$(SLICE_SDC))
SLICE_HANDOFF_SDC := $(patsubst constraints/%,$(SLICE_VIEWS)/sdc/%,$(SLICE_SDC))

$(SLICE_VIEWS)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(SLICE_VIEWS)/voq_slice.v: $(SLICE_DIR)/final/voq_slice.odb
	@mkdir -p $(@D)
	@cp $(SLICE_DIR)/final/voq_slice.v $@

$(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/views_$(corner).md5): $(SLICE_DIR)/views_%.md5: $(SLICE_DIR)/final/voq_slice.odb $(SLICE_MODEL_SDC) flow/slice/views.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_VIEWS)/voq_slice_SS.lib $(SLICE_VIEWS)/voq_slice_SS.spef $(SLICE_VIEWS)/voq_slice.lef &: $(SLICE_DIR)/views_SS.md5
	$(call slice_views,SS)

$(SLICE_VIEWS)/voq_slice_TT.lib $(SLICE_VIEWS)/voq_slice_TT.spef &: $(SLICE_DIR)/views_TT.md5
	$(call slice_views,TT)

$(SLICE_VIEWS)/voq_slice_FF.lib $(SLICE_VIEWS)/voq_slice_FF.spef &: $(SLICE_DIR)/views_FF.md5
	$(call slice_views,FF)

define slice_views
	@echo "slice: views $1"
	@mkdir -p $(SLICE_VIEWS)
	@SLICE_BUILD=$(SLICE_DIR) VIEW_CORNER=$1 $(PNR) flow/slice/views.tcl > $(SLICE_DIR)/views_$1.log 2>&1 || { tail -20 $(SLICE_DIR)/views_$1.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/views_$1.log
endef

slice-views: $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/voq_slice_$(corner).lib $(SLICE_VIEWS)/voq_slice_$(corner).spef) \
  $(SLICE_VIEWS)/voq_slice.lef $(SLICE_VIEWS)/voq_slice.v $(SLICE_HANDOFF_SDC)

# Timing of the routed slice, one session for each mode and corner
SLICE_ROUTED_TIMING := func_SS func_TT func_FF shift_SS shift_FF

$(foreach run,$(SLICE_ROUTED_TIMING),$(SLICE_DIR)/routed_$(run).md5): $(SLICE_DIR)/routed_%.md5: $(SLICE_DIR)/final/voq_slice.odb \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/voq_slice_$(corner).spef) flow/slice/routed_timing.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_DIR)/reports/routed/%/timing.txt: $(SLICE_DIR)/routed_%.md5
	@echo "slice: routed timing $*"
	@SLICE_BUILD=$(SLICE_DIR) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) flow/slice/routed_timing.tcl > $(SLICE_DIR)/routed_$*.log 2>&1 || { tail -20 $(SLICE_DIR)/routed_$*.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/routed_$*.log

slice-routed-timing: $(foreach run,$(SLICE_ROUTED_TIMING),$(SLICE_DIR)/reports/routed/$(run)/timing.txt)

# Picture of the routed slice
$(SLICE_DIR)/reports/route.png: $(SLICE_DIR)/final/voq_slice.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/final/voq_slice.def PICTURE_PNG=$@ openroad -exit -no_init flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

slice-pictures: $(SLICE_DIR)/reports/route.png

# Equivalence of the routed netlist with the RTL
$(SLICE_DIR)/equivalence_final.md5: $(SLICE_DIR)/final/voq_slice.odb $(SLICE_DIR)/synth/voq_slice.v $(EQUIVALENCE_SLICE) FORCE
	$(slice_stamp)

$(SLICE_DIR)/equivalence_final/passed: $(SLICE_DIR)/equivalence_final.md5
	@echo "slice: equivalence of the routed netlist"
	@rm -f $@
	@$(EQUIVALENCE_SLICE) $(SLICE_DIR)/final/voq_slice.v $(SLICE_DIR)/synth/stages $(SLICE_DIR)/equivalence_final $(SLICE_RTL_COPY) \
	  > $(SLICE_DIR)/equivalence_final.log 2>&1 || { tail -20 $(SLICE_DIR)/equivalence_final.log; exit 1; }
	@touch $@

slice-final-equivalence: $(SLICE_DIR)/equivalence_final/passed
