# Parity ECO at the top: the frozen routed top takes the ECO'd slice's views through its own timing
# ECO stage, then fill, GDS with the ECO'd slice and views

ECO_TOP := $(ECO_DIR)/top
ECO_TOP_START := $(TOP_BUILD)/5_4_eco.odb
ECO_TOP_SLICE_GDS := $(ECO_SLICE)/final/voq_slice.gds
ECO_TOP_ENV = TOP_BUILD=$(ECO_TOP) SLICE_LEF=$(ECO_VIEWS)/voq_slice.lef \
  SLICE_LIB_SS=$(ECO_VIEWS)/voq_slice_SS.lib SLICE_LIB_FF=$(ECO_VIEWS)/voq_slice_FF.lib
ECO_TOP_COMMON := flow/top/load.tcl flow/top/routed.tcl flow/common/kit.tcl constraints/voq_top_func.sdc \
  constraints/voq_top_shift.sdc

.PHONY: eco-top eco-top-views eco-designs eco-layouts

# Run a top script on the ECO build and keep its log: SCRIPT LOG
define eco_top_run
	@echo "eco top: $2"
	@mkdir -p $(ECO_TOP)/logs
	@$(ECO_TOP_ENV) $3 $(PNR) $1 > $(ECO_TOP)/logs/$2.log 2>&1 || { tail -20 $(ECO_TOP)/logs/$2.log; exit 1; }
	@$(LOG_CHECK) $(ECO_TOP)/logs/$2.log
endef

# The frozen top's files are no prerequisites, so that the frozen flow never reruns for the ECO.
# Their md5 goes into the stamps instead.
$(ECO_TOP)/eco.md5: $(ECO_TOP_COMMON) flow/top/eco.tcl $(ECO_VIEWS)/voq_slice_SS.lib $(ECO_VIEWS)/voq_slice_FF.lib FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; md5sum $(ECO_TOP_START) $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/5_4_eco.odb: $(ECO_TOP)/eco.md5
	$(call eco_top_run,flow/top/eco.tcl,5_4_eco,TOP_ECO_START=$(ECO_TOP_START))

$(ECO_TOP)/6_1_fill.odb: $(ECO_TOP)/5_4_eco.odb flow/top/fill.tcl
	$(call eco_top_run,flow/top/fill.tcl,6_1_fill)

$(ECO_TOP)/final/voq_top.gds: $(ECO_TOP)/6_1_fill.odb $(ECO_TOP_SLICE_GDS) flow/top/gds.sh
	@echo "eco top: gds"
	@SLICE_LEF=$(ECO_VIEWS)/voq_slice.lef flow/top/gds.sh $(ECO_TOP) $(ECO_TOP_SLICE_GDS) > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

# The top's chains are those of the frozen top, whose scan cells the ECO keeps.
$(ECO_TOP)/reports/scan_chains.txt: $(ECO_TOP)/6_1_fill.odb
	@mkdir -p $(@D)
	@cp $(TOP_BUILD)/reports/scan_chains.txt $@

eco-top: $(ECO_TOP)/final/voq_top.gds $(ECO_TOP)/reports/scan_chains.txt

# Hand-off views of the ECO'd top, one session for each corner
ECO_TOP_VIEWS := $(ECO_TOP)/views

$(ECO_TOP_VIEWS)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(ECO_TOP_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_TOP_VIEWS)/voq_top.lef: $(ECO_TOP)/6_1_fill.odb $(ECO_TOP_VIEWS)/model_sdc/voq_top_func.sdc flow/top/views.tcl
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(ECO_TOP_ENV) VIEW_CORNER=$$corner SLICE_LIB_TT=$(ECO_VIEWS)/voq_slice_TT.lib \
	    $(PNR) flow/top/views.tcl > $(ECO_TOP)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_TOP)/logs/views_$$corner.log; exit 1; }; \
	done

eco-top-views: $(ECO_TOP_VIEWS)/voq_top.lef $(patsubst constraints/%,$(ECO_TOP_VIEWS)/sdc/%,$(TOP_SDC))

# Design descriptions of the patched sources for the ECO's sign-off configurations
$(ECO_DIR)/design.json: $(ECO_DIR)/src.done design.json eco/design_json.py
	@python3 eco/design_json.py --frozen design.json --patched $(ECO_SRC)/design.json --sources $(ECO_SRC) --out $@

$(ECO_DIR)/designs/voq_slice.json: $(ECO_DIR)/src.done designs/voq_slice.json eco/design_json.py
	@mkdir -p $(@D)
	@python3 eco/design_json.py --frozen designs/voq_slice.json --patched $(ECO_SRC)/design.json --sources $(ECO_SRC) --out $@

eco-designs: $(ECO_DIR)/design.json $(ECO_DIR)/designs/voq_slice.json

# Both ECO'd levels to GDS, with the slice's views and checks
eco-layouts: eco-slice eco-top eco-designs

# Four-state reset run on the patched RTL
$(ECO_DIR)/four_state.f: $(ECO_DIR)/src.done scripts/four_state/four_state.f
	@sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^-y rtl$$#-y $(ECO_SRC)/rtl#' scripts/four_state/four_state.f > $@

eco-layouts: $(ECO_DIR)/four_state.f

# Hand-off of the ECO'd design, one folder for each level
HANDOFF := $(BUILD)/handoff

handoff: eco-views eco-top-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/voq_slice $(HANDOFF)/voq_top
	@cp $(ECO_SLICE)/final/voq_slice.gds $(ECO_VIEWS)/voq_slice.lef $(ECO_VIEWS)/voq_slice.v $(ECO_VIEWS)/voq_slice_*.lib \
	  $(ECO_VIEWS)/voq_slice_*.spef $(HANDOFF)/voq_slice/
	@cp -r $(ECO_VIEWS)/sdc $(HANDOFF)/voq_slice/
	@cp $(ECO_TOP)/final/voq_top.gds $(ECO_TOP)/final/voq_top.v $(ECO_TOP)/final/voq_top.spef $(ECO_TOP_VIEWS)/voq_top.lef \
	  $(ECO_TOP_VIEWS)/voq_top_*.lib $(HANDOFF)/voq_top/
	@cp -r $(ECO_TOP_VIEWS)/sdc $(HANDOFF)/voq_top/
	@ls -l $(HANDOFF)/voq_slice $(HANDOFF)/voq_top
