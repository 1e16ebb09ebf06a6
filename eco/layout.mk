# Parity ECO on the frozen routed slice: patched synthesis, netlist patch at the rectification points,
# repair, reroute and views

ECO_DIR := $(BUILD)/eco
ECO_SLICE := $(ECO_DIR)/slice
ECO_PATCH ?= eco/rtl.patch
ECO_PROBE_PATCH := eco/flow/probe.patch
ECO_FROZEN ?= $(BUILD)/slice
# The routed database that the slice flow fills, in the frozen build and in the ECO build
ECO_FROZEN_DB ?= $(firstword $(wildcard $(ECO_FROZEN)/10_route_eco.odb) $(ECO_FROZEN)/9_detailed_route.odb)
# eco.tcl writes the routed database under the name that the slice's routed hold repair reads
ECO_ROUTED := 9_detailed_route
ECO_RTL := rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv rtl/voq_top%,$(sort $(wildcard rtl/*.sv)))
ECO_COMMON := flow/common/kit.tcl flow/common/views.tcl flow/common/slice.tcl flow/common/stage.tcl $(SLICE_SDC)

.PHONY: eco-synth eco-layout eco-views eco-timing eco-equivalence eco-count eco-slice
.DELETE_ON_ERROR:

define eco_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched RTL
# The list holds the md5 of every patched file, so synthesis reruns when the patch changes.
$(ECO_DIR)/rtl.md5: $(ECO_RTL) $(ECO_PATCH) FORCE
	$(eco_stamp)

$(ECO_DIR)/rtl/files.txt: $(ECO_DIR)/rtl.md5
	@echo "eco: patch $(ECO_PATCH)"
	@rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl && cp $(ECO_RTL) $(ECO_DIR)/rtl/
	@patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --batch < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	@cd $(ECO_DIR) && { ls rtl/voq_pkg.sv; ls rtl/*.sv | grep -v -e '^rtl/voq_pkg.sv$$' -e '^rtl/voq_top' | sort; } \
	  | xargs md5sum | sed 's#  rtl/#  $(ECO_DIR)/rtl/#' > rtl/files.txt

# Frozen RTL with the rectification points on probe ports
$(ECO_DIR)/probe.md5: $(ECO_RTL) $(ECO_PROBE_PATCH) FORCE
	$(eco_stamp)

$(ECO_DIR)/probe/files.txt: $(ECO_DIR)/probe.md5
	@echo "eco: probe $(ECO_PROBE_PATCH)"
	@rm -rf $(ECO_DIR)/probe && mkdir -p $(ECO_DIR)/probe/rtl && cp $(ECO_RTL) $(ECO_DIR)/probe/rtl/
	@patch -p1 -d $(ECO_DIR)/probe --no-backup-if-mismatch --batch < $(ECO_PROBE_PATCH) > $(ECO_DIR)/probe/patch.log 2>&1 || { cat $(ECO_DIR)/probe/patch.log; exit 1; }
	@cd $(ECO_DIR)/probe && { ls rtl/voq_pkg.sv; ls rtl/*.sv | grep -v -e '^rtl/voq_pkg.sv$$' -e '^rtl/voq_top' | sort; } \
	  | xargs md5sum | sed 's#  rtl/#  $(ECO_DIR)/probe/rtl/#' > files.txt

# Synthesis
ECO_SLICE_RTL = $$(awk '{ print $$2 }' $(ECO_DIR)/rtl/files.txt)
ECO_PROBE_RTL = $$(awk '{ print $$2 }' $(ECO_DIR)/probe/files.txt)

$(ECO_DIR)/synth.md5: $(ECO_DIR)/rtl/files.txt $(SLICE_SDC) tools/synth.tcl tools/eco_synth.mk flow/common/kit.tcl FORCE
	$(eco_stamp)

$(ECO_DIR)/probe/synth.md5: $(ECO_DIR)/probe/files.txt $(SLICE_SDC) tools/synth.tcl tools/eco_synth.mk flow/common/kit.tcl FORCE
	$(eco_stamp)

-include tools/eco_synth.mk

eco-synth: $(ECO_SLICE)/synth/voq_slice.v

# Run a layout script on the ECO build and hold its log to the checks: SCRIPT LOG
define eco_run
	@echo "eco: $(notdir $2)"
	@SLICE_BUILD=$(ECO_SLICE) ECO_FROZEN_DB=$(ECO_FROZEN_DB) ECO_ROUTED=$(ECO_ROUTED) $(PNR) $1 > $(ECO_SLICE)/$2.log 2>&1 || { tail -20 $(ECO_SLICE)/$2.log; exit 1; }
	@$(LOG_CHECK) $(ECO_SLICE)/$2.log
endef

# The frozen files are no prerequisites, so that the slice flow never rebuilds them for the ECO. Their
# md5 goes into a stamp instead.
ECO_FROZEN_FILES := $(ECO_FROZEN_DB) $(ECO_FROZEN)/synth/voq_slice.v

$(ECO_SLICE)/frozen.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_FROZEN_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Connectivity of the frozen routed database
$(ECO_SLICE)/frozen_db.txt: $(ECO_SLICE)/frozen.md5 eco/flow/dump.tcl
	@mkdir -p $(@D)
	@echo "eco: frozen connectivity"
	@ECO_FROZEN_DB=$(ECO_FROZEN_DB) ECO_DUMP=$@ $(PNR) eco/flow/dump.tcl > $(ECO_SLICE)/dump.log 2>&1 || { tail -20 $(ECO_SLICE)/dump.log; exit 1; }

# Rectification points by function and the netlist patch, checked against every endpoint of the
# patched synthesis before the database is touched
ECO_LIBERTY = $$(tclsh <<<'source flow/common/kit.tcl; puts [cell_libs SS]')

$(ECO_SLICE)/rectify.tcl: $(ECO_SLICE)/frozen_db.txt $(ECO_SLICE)/frozen.md5 $(ECO_SLICE)/synth/voq_slice.v $(ECO_SLICE)/probe/voq_slice.v \
  eco/flow/rectify.py eco/flow/cones.py
	@echo "eco: rectification"
	@mkdir -p $(ECO_SLICE)/reports
	@python3 eco/flow/rectify.py --database $(ECO_SLICE)/frozen_db.txt --probe $(ECO_SLICE)/probe/voq_slice.v \
	  --patched $(ECO_SLICE)/synth/voq_slice.v --changes $@.new --report $(ECO_SLICE)/reports/rectify.txt $(ECO_LIBERTY) \
	  > $(ECO_SLICE)/rectify.log 2>&1 || { tail -20 $(ECO_SLICE)/rectify.log; exit 1; }
	@mv $@.new $@

# Netlist patch, placement of the new cells, repair and reroute, from the frozen routed database
$(ECO_SLICE)/eco.md5: $(ECO_SLICE)/rectify.tcl $(ECO_SLICE)/frozen.md5 eco/flow/eco.tcl flow/slice/route_setup.tcl $(ECO_COMMON) FORCE
	$(eco_stamp)

$(ECO_SLICE)/$(ECO_ROUTED).odb: $(ECO_SLICE)/eco.md5
	$(call eco_run,eco/flow/eco.tcl,eco)

# Hold repair on the routed parasitics, fill, GDS, views and routed timing with the frozen flow's own
# scripts
$(ECO_SLICE)/route_eco.md5: $(ECO_SLICE)/$(ECO_ROUTED).odb flow/slice/route_eco.tcl flow/slice/route_setup.tcl $(ECO_COMMON) FORCE
	$(eco_stamp)

$(ECO_SLICE)/10_route_eco.odb: $(ECO_SLICE)/route_eco.md5
	$(call eco_run,flow/slice/route_eco.tcl,route_eco)

$(ECO_SLICE)/finish.md5: $(ECO_SLICE)/10_route_eco.odb flow/slice/finish.tcl $(ECO_COMMON) FORCE
	$(eco_stamp)

$(ECO_SLICE)/final/voq_slice.odb: $(ECO_SLICE)/finish.md5
	$(call eco_run,flow/slice/finish.tcl,finish)

$(ECO_SLICE)/final/voq_slice.gds: $(ECO_SLICE)/final/voq_slice.odb flow/slice/gds.sh
	@echo "eco: gds"
	@flow/slice/gds.sh $(ECO_SLICE) > $(ECO_SLICE)/gds.log 2>&1 || { tail -20 $(ECO_SLICE)/gds.log; exit 1; }
	@if grep -E '^\[ERROR\]' $(ECO_SLICE)/gds.log; then exit 1; fi

ECO_VIEWS := $(ECO_SLICE)/views

$(ECO_VIEWS)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_VIEWS)/voq_slice.v: $(ECO_SLICE)/final/voq_slice.odb
	@mkdir -p $(@D)
	@cp $(ECO_SLICE)/final/voq_slice.v $@

$(ECO_VIEWS)/voq_slice_%.lib $(ECO_VIEWS)/voq_slice_%.spef: $(ECO_SLICE)/final/voq_slice.odb $(patsubst constraints/%,$(ECO_VIEWS)/model_sdc/%,$(SLICE_SDC)) flow/slice/views.tcl
	@echo "eco: views $*"
	@mkdir -p $(ECO_VIEWS)
	@SLICE_BUILD=$(ECO_SLICE) VIEW_CORNER=$* $(PNR) flow/slice/views.tcl > $(ECO_SLICE)/views_$*.log 2>&1 || { tail -20 $(ECO_SLICE)/views_$*.log; exit 1; }
	@$(LOG_CHECK) $(ECO_SLICE)/views_$*.log

$(ECO_VIEWS)/voq_slice.lef: $(ECO_VIEWS)/voq_slice_SS.lib

$(ECO_SLICE)/reports/routed/%/timing.txt: $(ECO_SLICE)/final/voq_slice.odb $(foreach corner,SS TT FF,$(ECO_VIEWS)/voq_slice_$(corner).spef) flow/slice/routed_timing.tcl
	@echo "eco: routed timing $*"
	@SLICE_BUILD=$(ECO_SLICE) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) flow/slice/routed_timing.tcl > $(ECO_SLICE)/routed_$*.log 2>&1 || { tail -20 $(ECO_SLICE)/routed_$*.log; exit 1; }
	@$(LOG_CHECK) $(ECO_SLICE)/routed_$*.log

eco-layout: $(ECO_SLICE)/final/voq_slice.odb $(ECO_SLICE)/final/voq_slice.gds
eco-views: $(foreach corner,SS TT FF,$(ECO_VIEWS)/voq_slice_$(corner).lib $(ECO_VIEWS)/voq_slice_$(corner).spef) \
  $(ECO_VIEWS)/voq_slice.lef $(ECO_VIEWS)/voq_slice.v $(patsubst constraints/%,$(ECO_VIEWS)/sdc/%,$(SLICE_SDC))
eco-timing: $(foreach run,func_SS func_TT func_FF shift_SS shift_FF,$(ECO_SLICE)/reports/routed/$(run)/timing.txt)

# Equivalence of the ECO netlist with the patched RTL, in two proofs: the ECO netlist against the
# patched synthesis, register by register, and that synthesis against the patched RTL. The direct
# proof of the ECO netlist against the RTL ends inconclusive.
$(ECO_SLICE)/equivalence/passed: $(ECO_SLICE)/final/voq_slice.odb $(ECO_SLICE)/synth/voq_slice.v
	@echo "eco: equivalence with the patched synthesis"
	@rm -f $@
	@$(EQUIVALENCE_SLICE) $(ECO_SLICE)/final/voq_slice.v $(ECO_SLICE)/synth/stages $(ECO_SLICE)/equivalence/synthesis \
	  $(ECO_SLICE)/synth/voq_slice.v > $(ECO_SLICE)/equivalence_synthesis.log 2>&1 || { tail -20 $(ECO_SLICE)/equivalence_synthesis.log; exit 1; }
	@echo "eco: equivalence of the patched synthesis with the patched RTL"
	@$(EQUIVALENCE_SLICE) $(ECO_SLICE)/synth/voq_slice.v $(ECO_SLICE)/synth/stages $(ECO_SLICE)/equivalence/rtl $(ECO_SLICE_RTL) \
	  > $(ECO_SLICE)/equivalence_rtl.log 2>&1 || { tail -20 $(ECO_SLICE)/equivalence_rtl.log; exit 1; }
	@touch $@

# Share of changed instances, with outline, ports and macros held
$(ECO_SLICE)/reports/count.txt: $(ECO_SLICE)/10_route_eco.odb eco/count_changes.py
	@echo "eco: count"
	@python3 eco/count_changes.py $(ECO_FROZEN_DB:.odb=.def) $(ECO_SLICE)/10_route_eco.def > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '1,6p' $@

eco-equivalence: $(ECO_SLICE)/equivalence/passed
eco-count: $(ECO_SLICE)/reports/count.txt
eco-slice: eco-layout eco-views eco-timing eco-count eco-equivalence
