# Project checks on the finished layouts

# These targets read the layouts but never name them as prerequisites, because the layout stages
# rerun on any change of content. A missing input stops the target with an error.

CHECKS_DIR := $(BUILD)/own_checks
CHECKS_THREADS := 3

CHECK_SLICE_FINAL := $(BUILD)/slice/final
CHECK_SLICE_VIEWS := $(BUILD)/slice/views
CHECK_TOP_FINAL := $(BUILD)/top/final

define checks_need
	@for file in $1; do [ -s $$file ] || { echo "missing $$file: build the layouts first"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)
endef

.PHONY: check-targets check-clock-slew scan-shift four-state flat-timing own-checks

own-checks: check-targets check-clock-slew scan-shift four-state flat-timing

# Utilization, channels, SLVT share and routing layers of both levels
check-targets:
	$(call checks_need,$(CHECK_SLICE_FINAL)/voq_slice.def $(BUILD)/slice/3_taps.def $(CHECK_TOP_FINAL)/voq_top.def $(CHECK_SLICE_VIEWS)/voq_slice.lef)
	@CHECK_SLICE_DEF=$(CHECK_SLICE_FINAL)/voq_slice.def CHECK_SLICE_START_DEF=$(BUILD)/slice/3_taps.def \
	  CHECK_TOP_DEF=$(CHECK_TOP_FINAL)/voq_top.def CHECK_SLICE_LEF=$(CHECK_SLICE_VIEWS)/voq_slice.lef \
	  CHECK_REPORT=$(CHECKS_DIR)/check_targets.txt \
	  $(PNR) scripts/check_targets.tcl > $(CHECKS_DIR)/check_targets.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/check_targets.txt; \
	  [ $$status -eq 0 ] || { grep -E '^(Error|check_targets)' $(CHECKS_DIR)/check_targets.log; exit 1; }

# Clock tree slew of the routed slice and top, one session for each level and corner, on parasitics
# from the open extractor (one extraction a level, since the kit has one set of rules)
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_RUNS := $(foreach corner,$(CLOCK_SLEW_CORNERS),voq_slice_$(corner) voq_top_$(corner))
CLOCK_SLEW_DIR := $(CHECKS_DIR)/clock_slew

check-clock-slew:
	$(call checks_need,$(CHECK_SLICE_FINAL)/voq_slice.odb $(CHECK_SLICE_FINAL)/voq_slice.def $(CHECK_TOP_FINAL)/voq_top.def \
	  $(CHECK_SLICE_VIEWS)/voq_slice.lef $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CHECK_SLICE_VIEWS)/voq_slice_$(corner).lib))
	@mkdir -p $(CLOCK_SLEW_DIR) && rm -f $(CLOCK_SLEW_DIR)/*.txt $(CLOCK_SLEW_DIR)/*.spef
	@failed=0; \
	EXTRACT_DEF=$(CHECK_SLICE_FINAL)/voq_slice.def EXTRACT_SPEF=$(CLOCK_SLEW_DIR)/voq_slice.spef \
	  openroad -exit -no_init scripts/clock_parasitics.tcl > $(CLOCK_SLEW_DIR)/voq_slice_extract.log 2>&1 || failed=1; \
	EXTRACT_DEF=$(CHECK_TOP_FINAL)/voq_top.def EXTRACT_BLOCK_LEF=$(CHECK_SLICE_VIEWS)/voq_slice.lef \
	  EXTRACT_SPEF=$(CLOCK_SLEW_DIR)/voq_top.spef \
	  openroad -exit -no_init scripts/clock_parasitics.tcl > $(CLOCK_SLEW_DIR)/voq_top_extract.log 2>&1 || failed=1; \
	for level in voq_slice voq_top; do \
	  [ -s $(CLOCK_SLEW_DIR)/$$level.spef ] || { echo "FAIL  $$level: no parasitics from the extractor"; failed=1; }; \
	done; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  SLEW_LEVEL=voq_slice SLEW_CORNER=$$corner SLEW_OUT=$(CLOCK_SLEW_DIR) SLEW_THREADS=$(CHECKS_THREADS) \
	    SLEW_DB=$(CHECK_SLICE_FINAL)/voq_slice.odb SLEW_SPEF=$(CLOCK_SLEW_DIR)/voq_slice.spef \
	    $(PNR) scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/voq_slice_$$corner.log 2>&1 || failed=1; \
	  SLEW_LEVEL=voq_top SLEW_CORNER=$$corner SLEW_OUT=$(CLOCK_SLEW_DIR) SLEW_THREADS=$(CHECKS_THREADS) \
	    SLEW_DEF=$(CHECK_TOP_FINAL)/voq_top.def SLEW_SPEF=$(CLOCK_SLEW_DIR)/voq_top.spef \
	    SLEW_SLICE_LEF=$(CHECK_SLICE_VIEWS)/voq_slice.lef SLEW_SLICE_LIB=$(CHECK_SLICE_VIEWS)/voq_slice_$$corner.lib \
	    $(PNR) scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/voq_top_$$corner.log 2>&1 || failed=1; \
	done; \
	for run in $(CLOCK_SLEW_RUNS); do \
	  grep -E '^(pass|FAIL)' $(CLOCK_SLEW_DIR)/$$run.txt 2>/dev/null || { echo "FAIL  $$run did not finish"; failed=1; }; \
	done; \
	exit $$failed

# Scan shift through every chain of the routed slice, then of the top with its eight slices.
# Top chain k runs through the four chains of slice k and then through its own share of the top's flops.
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SLICE_CHAINS := $(BUILD)/slice/reports/scan_chains.txt
TOP_CHAINS := $(BUILD)/top/reports/scan_chains.txt

scan-shift:
	$(call checks_need,$(CHECK_SLICE_FINAL)/voq_slice.v $(CHECK_TOP_FINAL)/voq_top.v $(SLICE_CHAINS) $(TOP_CHAINS))
	@mkdir -p $(SCAN_SHIFT_DIR)/voq_top
	@slice_flops=$$(awk '$$1 == "chain" && $$3 == "length" { total += $$4 } END { print total }' $(SLICE_CHAINS)); \
	  awk -v slice=$$slice_flops '/^chain [0-9]+: [0-9]+ top flops/ { print "chain", $$2 + 0, "length", $$3 + slice }' \
	  $(TOP_CHAINS) > $(SCAN_SHIFT_DIR)/voq_top/chains.txt
	SCAN_SHIFT_THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh voq_slice $(SCAN_SHIFT_DIR)/voq_slice \
	  $(CHECK_SLICE_FINAL)/voq_slice.v $(SLICE_CHAINS)
	SCAN_SHIFT_THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh voq_top $(SCAN_SHIFT_DIR)/voq_top \
	  $(CHECK_TOP_FINAL)/voq_top.v $(CHECK_SLICE_FINAL)/voq_slice.v $(SCAN_SHIFT_DIR)/voq_top/chains.txt

# No control output of voq_top unknown after reset, RTL in four states
FOUR_STATE_LIST ?= scripts/four_state/four_state.f

four-state:
	@mkdir -p $(CHECKS_DIR)
	tools/four_state.sh $(FOUR_STATE_LIST) four_state_tb $(CHECKS_DIR)/four_state

# Flat timing of both routed levels: the top's netlist and parasitics with each slice's netlist
# and parasitics under its instance path, propagated clocks, both modes at SS and FF
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES := func shift

flat-timing:
	$(call checks_need,$(CHECK_TOP_FINAL)/voq_top.v $(CHECK_TOP_FINAL)/voq_top.spef $(CHECK_SLICE_FINAL)/voq_slice.v \
	  $(foreach corner,$(FLAT_CORNERS),$(CHECK_SLICE_VIEWS)/voq_slice_$(corner).spef))
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/summary_*.txt
	@failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR) FLAT_THREADS=$(CHECKS_THREADS) FLAT_CLOCKS=propagated \
	    FLAT_TOP_NETLIST=$(CHECK_TOP_FINAL)/voq_top.v FLAT_SLICE_NETLIST=$(CHECK_SLICE_FINAL)/voq_slice.v \
	    FLAT_TOP_SPEF=$(CHECK_TOP_FINAL)/voq_top.spef FLAT_SLICE_SPEF=$(CHECK_SLICE_VIEWS)/voq_slice_$$corner.spef \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL)' $(FLAT_DIR)/summary_$${mode}_$$corner.txt 2>/dev/null \
	    || { echo "FAIL  flat $$mode $$corner did not finish"; failed=1; }; \
	  grep -q '^pass' $(FLAT_DIR)/summary_$${mode}_$$corner.txt 2>/dev/null || failed=1; \
	done; done; exit $$failed
