# voq_slice: synthesis, floorplan, placement with scan, abstract and checks

SLICE_DIR := $(BUILD)/slice
SLICE_RTL := rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv rtl/voq_top%,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC := constraints/voq_slice_common.sdc constraints/voq_slice_func.sdc constraints/voq_slice_shift.sdc
SLICE_COMMON := flow/common/kit.tcl flow/common/views.tcl flow/common/slice.tcl $(SLICE_SDC)

# Synthesis works on a copy of the RTL, and the equivalence check reads the same copy, so an edit
# made while the flow runs cannot put two versions against each other.
SLICE_RTL_COPY := $(addprefix $(SLICE_DIR)/synth/rtl/,$(notdir $(SLICE_RTL)))

.PHONY: slice slice-synth slice-floorplan slice-place slice-abstract slice-eqcheck slice-check slice-pictures FORCE
.DELETE_ON_ERROR:
FORCE:

slice: slice-place slice-abstract slice-eqcheck slice-check
slice-synth: $(SLICE_DIR)/synth/voq_slice.v
slice-floorplan: $(SLICE_DIR)/3_taps.odb
slice-place: $(SLICE_DIR)/reports/func/timing.txt $(SLICE_DIR)/reports/shift/timing.txt
slice-abstract: $(SLICE_DIR)/abstract/voq_slice.lef $(SLICE_DIR)/abstract/voq_slice_SS.lib $(SLICE_DIR)/abstract/voq_slice_FF.lib
slice-eqcheck: $(SLICE_DIR)/equivalence/passed
slice-check: $(SLICE_DIR)/reports/check_floorplan.txt
slice-pictures: $(SLICE_DIR)/reports/floorplan.png $(SLICE_DIR)/reports/place.png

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

$(eval $(call slice_stage,floorplan,1_floorplan.odb,$(SLICE_DIR)/synth/voq_slice.v))
$(eval $(call slice_stage,pdn,2_pdn.odb,$(SLICE_DIR)/1_floorplan.odb))
$(eval $(call slice_stage,taps,3_taps.odb,$(SLICE_DIR)/2_pdn.odb))
$(eval $(call slice_stage,scan_swap,4_scan_swap.odb,$(SLICE_DIR)/3_taps.odb))
$(eval $(call slice_stage,place,5_place.odb,$(SLICE_DIR)/4_scan_swap.odb))
$(eval $(call slice_stage,scan_stitch,6_scan_stitch.odb,$(SLICE_DIR)/5_place.odb))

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

$(SLICE_DIR)/abstract_SS.md5 $(SLICE_DIR)/abstract_FF.md5: $(SLICE_DIR)/abstract_%.md5: $(SLICE_DIR)/6_scan_stitch.odb $(SLICE_ABSTRACT_SDC) flow/slice/abstract.tcl $(SLICE_COMMON) FORCE
	$(slice_stamp)

$(SLICE_DIR)/abstract/voq_slice_SS.lib $(SLICE_DIR)/abstract/voq_slice.lef &: $(SLICE_DIR)/abstract_SS.md5
	@echo "slice: abstract SS"
	@SLICE_BUILD=$(SLICE_DIR) ABSTRACT_CORNER=SS $(PNR) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract_SS.log 2>&1 || { tail -20 $(SLICE_DIR)/abstract_SS.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/abstract_SS.log

$(SLICE_DIR)/abstract/voq_slice_FF.lib: $(SLICE_DIR)/abstract_FF.md5
	@echo "slice: abstract FF"
	@SLICE_BUILD=$(SLICE_DIR) ABSTRACT_CORNER=FF $(PNR) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract_FF.log 2>&1 || { tail -20 $(SLICE_DIR)/abstract_FF.log; exit 1; }
	@$(LOG_CHECK) $(SLICE_DIR)/abstract_FF.log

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
