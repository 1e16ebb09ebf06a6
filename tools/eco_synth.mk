# Synthesis of the patched slice for the parity ECO, with the script and settings of the frozen
# slice, and of the frozen slice with probe ports. The folders and the lists of files come from
# eco/layout.mk.

$(ECO_SLICE)/synth/voq_slice.v: $(ECO_DIR)/synth.md5
	@echo "eco: synthesis"
	@rm -rf $(ECO_SLICE)/synth && mkdir -p $(ECO_SLICE)/synth
	@SYNTH_TOP=voq_slice SYNTH_FILES="$(ECO_SLICE_RTL)" SYNTH_SDC=constraints/voq_slice_func.sdc \
	  SYNTH_OUT=$(ECO_SLICE)/synth SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(ECO_SLICE)/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/synth.log; exit 1; }
	@$(LOG_CHECK) $(ECO_SLICE)/synth.log

# Frozen slice with probe ports, to find the rectification points in the routed netlist
$(ECO_SLICE)/probe/voq_slice.v: $(ECO_DIR)/probe/synth.md5
	@echo "eco: probe synthesis"
	@rm -rf $(ECO_SLICE)/probe && mkdir -p $(ECO_SLICE)/probe
	@SYNTH_TOP=voq_slice SYNTH_FILES="$(ECO_PROBE_RTL)" SYNTH_SDC=constraints/voq_slice_func.sdc \
	  SYNTH_OUT=$(ECO_SLICE)/probe SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(ECO_SLICE)/probe.log 2>&1 || { tail -20 $(ECO_SLICE)/probe.log; exit 1; }
	@$(LOG_CHECK) $(ECO_SLICE)/probe.log
