# Top level: synthesis to GDS and the flow's own checks

TOP_BUILD := $(BUILD)/top
TOP_THREADS := 4
TOP_PLACE_DENSITY := 0.6
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/voq_top.v
TOP_BUMP_SOURCES := $(TOP_BUILD)/bump_sources.toml

# The slice's routed views replace its trial abstract once they exist.
SLICE_VIEWS := $(BUILD)/slice/views
SLICE_ABSTRACT := $(if $(wildcard $(SLICE_VIEWS)/voq_slice_SS.lib),$(SLICE_VIEWS),$(BUILD)/slice/abstract)
SLICE_LEF ?= $(SLICE_ABSTRACT)/voq_slice.lef
SLICE_LIB_SS ?= $(SLICE_ABSTRACT)/voq_slice_SS.lib
SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/voq_slice_FF.lib
export TOP_BUILD TOP_THREADS TOP_PLACE_DENSITY TOP_NETLIST TOP_BUMP_SOURCES SLICE_LEF SLICE_LIB_SS SLICE_LIB_FF

TOP_RTL = rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_COMMON := flow/top/load.tcl flow/common/kit.tcl constraints/voq_top_func.sdc $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)
TOP_SETTINGS = $(TOP_THREADS) $(TOP_PLACE_DENSITY) $(TOP_KEEP_MODULES)

.PHONY: top-synth top-floorplan top-place top-congestion top-flat top-check top-picture top-bumps FORCE
.PHONY: top-cts top-groute top-route top-eco top-final top-gds top-views
FORCE:

$(TOP_BUILD)/keys $(TOP_BUILD)/logs:
	mkdir -p $@

# A stage runs again only when the content of its inputs changes. Its key file holds their hashes
# and the settings, and is rewritten only when these differ, so its date moves only then.
# $(1) key name, $(2) input files, $(3) those of them that are built first
define top_key
$(TOP_BUILD)/keys/$(1).key: FORCE | $(TOP_BUILD)/keys $(3)
	@{ sha256sum $(2) && echo "settings $(TOP_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(1) stage database, $(2) script, $(3) database it starts from
define top_stage
$(eval $(call top_key,$(1),flow/top/$(2).tcl $(TOP_COMMON) $(3),$(3)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/keys/$(1).key | $(TOP_BUILD)/logs
	set -o pipefail; $$(PNR_RUN) flow/top/$(2).tcl 2>&1 | tee $(TOP_BUILD)/logs/$(1).log
endef

# The place-and-route and synthesis commands come from tools/tools.mk.
PNR_RUN = $(or $(PNR),$(error PNR is not set: tools/tools.mk names the place-and-route command))
SYNTH_RUN = $(or $(SYNTH),$(error SYNTH is not set: tools/tools.mk names the synthesis command))

# Synthesis
# The slice is a black box here, timed by its slow view. Synthesis reads a copy of the sources, so
# that an edit during the run shows up as a changed key on the next call. The egress OR of each column
# stays a module of its own, so that placement can put it at its column.
TOP_KEEP_MODULES := voq_top_column_or
TOP_RTL_COPY = $(addprefix $(TOP_SYNTH)/rtl/,$(notdir $(TOP_RTL)))
$(eval $(call top_key,synth,$(TOP_RTL) $(wildcard $(SYNTH)) constraints/voq_top_func.sdc $(SLICE_LEF) $(SLICE_LIB_SS)))
$(TOP_NETLIST): $(TOP_BUILD)/keys/synth.key | $(TOP_BUILD)/logs
	rm -rf $(TOP_SYNTH)/rtl && mkdir -p $(TOP_SYNTH)/rtl && cp $(TOP_RTL) $(TOP_SYNTH)/rtl/
	set -o pipefail; SYNTH_TOP=voq_top SYNTH_FILES="$(TOP_RTL_COPY)" SYNTH_SDC=constraints/voq_top_func.sdc \
	  SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(TOP_THREADS) SYNTH_BLACKBOX=voq_slice \
	  SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  SYNTH_EXTRA_LIBS=$(SLICE_LIB_SS) SYNTH_EXTRA_LEFS=$(SLICE_LEF) \
	  $(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log

top-synth: $(TOP_NETLIST)

# Floorplan
$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_2_pins,pins,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_taps,taps,$(TOP_BUILD)/2_2_pins.odb))
$(eval $(call top_stage,2_4_grid,grid,$(TOP_BUILD)/2_3_taps.odb flow/top/bumps.tcl))
$(eval $(call top_stage,2_5_scan,scan_swap,$(TOP_BUILD)/2_4_grid.odb))

top-floorplan: $(TOP_BUILD)/2_5_scan.odb

# Placement
$(eval $(call top_stage,3_1_global,place,$(TOP_BUILD)/2_5_scan.odb))
$(eval $(call top_stage,3_2_stitch,scan_stitch,$(TOP_BUILD)/3_1_global.odb))
$(eval $(call top_stage,3_3_place,repair,$(TOP_BUILD)/3_2_stitch.odb))

$(eval $(call top_key,report,flow/top/report.tcl $(TOP_COMMON) $(TOP_BUILD)/3_3_place.odb,$(TOP_BUILD)/3_3_place.odb))
$(TOP_BUILD)/3_4_report.done: $(TOP_BUILD)/keys/report.key | $(TOP_BUILD)/logs
	set -o pipefail; $(PNR_RUN) flow/top/report.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_4_report.log

top-place: $(TOP_BUILD)/3_4_report.done

# Congestion by global routing, outside the stage chain because it takes minutes
top-congestion: $(TOP_BUILD)/3_3_place.odb
	set -o pipefail; $(PNR_RUN) flow/top/congestion.tcl 2>&1 | tee $(TOP_BUILD)/logs/congestion.log

# Clock tree, scan chains reordered by its leaves, repair behind it, routing, the clock and timing
# ECOs on the routed layout and fill, each stage with its DEF beside the database
$(eval $(call top_stage,4_1_cts,cts,$(TOP_BUILD)/3_3_place.odb))
$(eval $(call top_stage,4_1_reorder,scan_reorder,$(TOP_BUILD)/4_1_cts.odb))
$(eval $(call top_stage,4_2_repair,cts_repair,$(TOP_BUILD)/4_1_reorder.odb))
$(eval $(call top_stage,5_1_groute,groute,$(TOP_BUILD)/4_2_repair.odb constraints/voq_top_shift.sdc))
$(eval $(call top_stage,5_2_route,route,$(TOP_BUILD)/5_1_groute.odb))
$(eval $(call top_stage,5_3_clock,clock_eco,$(TOP_BUILD)/5_2_route.odb flow/top/routed.tcl constraints/voq_top_shift.sdc))
$(eval $(call top_stage,5_4_eco,eco,$(TOP_BUILD)/5_3_clock.odb flow/top/routed.tcl constraints/voq_top_shift.sdc))
$(eval $(call top_stage,6_1_fill,fill,$(TOP_BUILD)/5_4_eco.odb))

top-cts: $(TOP_BUILD)/4_2_repair.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-final: $(TOP_BUILD)/6_1_fill.odb

# GDS of the whole top, once the slice has its own. The merge writes a new date into the file each
# time, so it runs only when the final DEF, the slice's GDS or LEF, or the script change.
SLICE_GDS ?= $(BUILD)/slice/final/voq_slice.gds
$(eval $(call top_key,gds,flow/top/gds.sh flow/common/kit.tcl $(SLICE_LEF) $(SLICE_GDS) $(TOP_BUILD)/final/voq_top.def,$(TOP_BUILD)/6_1_fill.odb))
top-gds: $(TOP_BUILD)/final/voq_top.gds
$(TOP_BUILD)/final/voq_top.gds: $(TOP_BUILD)/keys/gds.key | $(TOP_BUILD)/logs
	set -o pipefail; flow/top/gds.sh $(TOP_BUILD) $(SLICE_GDS) 2>&1 | tee $(TOP_BUILD)/logs/gds.log

# Flat timing across both levels, one session for each corner and mode. Parasitics come in by
# FLAT_TOP_SPEF and FLAT_SLICE_SPEF once both levels are routed, and FLAT_CLOCKS=propagated once
# both have a clock tree; until then wires and clocks are ideal.
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/3_3_place.v
FLAT_SLICE_NETLIST ?= $(BUILD)/slice/6_scan_stitch.v
FLAT_TOP_SPEF ?=
FLAT_SLICE_SPEF ?=
FLAT_CLOCKS ?= ideal
top-flat: $(TOP_BUILD)/3_3_place.odb
	set -o pipefail; for corner in SS FF; do for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(TOP_BUILD)/flat FLAT_THREADS=$(TOP_THREADS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(TOP_BUILD)/logs/flat_$${mode}_$$corner.log || exit 1; \
	done; done

# Checks
top-check: $(TOP_BUILD)/3_3_place.odb
	set -o pipefail; for mode in func shift; do \
	  CHECK_MODE=$$mode $(PNR_RUN) flow/top/check.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_$$mode.log || exit 1; \
	done

# Picture and the committed bump sources
# PICTURE_STAGE names any stage that writes a DEF, for example 5_2_route.
PICTURE_STAGE ?= 3_3_place
top-picture: $(TOP_BUILD)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$(PICTURE_STAGE).def PICTURE=$(TOP_BUILD)/$(PICTURE_STAGE).png \
	  openroad -exit -no_init flow/top/picture.tcl

top-bumps: $(TOP_BUILD)/2_4_grid.odb
	cp $(TOP_BUMP_SOURCES) flow/top/voq_top_bumps.toml

# Hand-off views of the routed top, one session for each corner, from an SDC without the
# set_driving_cell lines; the LEF comes with the SS view
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := SS TT FF
TOP_SDC := constraints/voq_top_func.sdc constraints/voq_top_shift.sdc

$(TOP_VIEWS)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(eval $(call top_key,views,flow/top/views.tcl flow/common/kit.tcl $(TOP_VIEWS)/model_sdc/voq_top_func.sdc \
  $(SLICE_LEF) $(SLICE_ABSTRACT)/voq_slice_SS.lib $(SLICE_ABSTRACT)/voq_slice_TT.lib $(SLICE_ABSTRACT)/voq_slice_FF.lib \
  $(TOP_BUILD)/final/voq_top.def $(TOP_BUILD)/final/voq_top.spef,$(TOP_BUILD)/6_1_fill.odb $(TOP_VIEWS)/model_sdc/voq_top_func.sdc))
$(TOP_VIEWS)/voq_top.lef: $(TOP_BUILD)/keys/views.key | $(TOP_BUILD)/logs
	set -o pipefail; for corner in $(TOP_VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner SLICE_LIB_TT=$(SLICE_ABSTRACT)/voq_slice_TT.lib \
	    $(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_$$corner.log || exit 1; \
	done

top-views: $(TOP_VIEWS)/voq_top.lef $(patsubst constraints/%,$(TOP_VIEWS)/sdc/%,$(TOP_SDC))
