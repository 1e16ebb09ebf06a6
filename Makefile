# Laxfield-VOQ build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

-include tools/tools.mk
-include scripts/checks.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include eco/eco.mk
-include eco/layout.mk
-include eco/top.mk
-include formal/formal.mk

.PHONY: help
help:
	@echo "targets: test, bench, model, slice-place, top-place, signoff, views"

# Landing checks, as CI runs them
.PHONY: test
test:
	scripts/ci.sh

# Every level to GDS, the frozen design and its parity ECO, then the whole sign-off of the four
# configurations and our own checks on both designs (outside CI). The two slices run side by side,
# ahead of the tops, whose levels check reads the slice's run. The tops run one after the other on
# every core, because two top runs at their peak need more than the machine's 47 GB. Every part
# runs, and the target fails unless all four give SIGNOFF PASS and every check of our own passes.
SIGNOFF_OUT := $(BUILD)/signoff_full
SIGNOFF_CORES := 7
SIGNOFF_TOP_CORES := 14
# --record after a change that moves the figures, so that runs/signoff.csv takes them
SIGNOFF_FLAGS ?=

.PHONY: layouts signoff eco-compare views handoff pictures
# The top takes the slice's routed views only if they exist when make reads top.mk, so the slice
# is built by a make call of its own first. This make exported the abstract's paths when it read
# top.mk before the views existed, so the later calls start without them.
NEXT_MAKE := env -u SLICE_LEF -u SLICE_LIB_SS -u SLICE_LIB_FF $(MAKE) --no-print-directory
# The frozen top and the ECO'd slice both start from the routed slice and share no file, so they are
# built side by side (four threads each).
layouts:
	$(MAKE) --no-print-directory slice-backend
	@$(NEXT_MAKE) top-final top-gds & top=$$!; $(NEXT_MAKE) eco-slice; eco=$$?; wait $$top; top=$$?; \
	  [ $$top -eq 0 ] && [ $$eco -eq 0 ]
	$(NEXT_MAKE) eco-layouts

# Our own checks on the ECO'd layouts
ECO_CHECKS := CHECKS_DIR=$(BUILD)/own_checks_eco CHECK_SLICE_FINAL=$(BUILD)/eco/slice/final \
  CHECK_SLICE_VIEWS=$(BUILD)/eco/slice/views CHECK_TOP_FINAL=$(BUILD)/eco/top/final \
  SLICE_CHAINS=$(BUILD)/eco/slice/reports/scan_chains.txt TOP_CHAINS=$(BUILD)/eco/top/reports/scan_chains.txt \
  FOUR_STATE_LIST=$(BUILD)/eco/four_state.f

signoff: layouts
	@mkdir -p $(SIGNOFF_OUT)
	@run() { signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$1 > $(SIGNOFF_OUT)/$$1.txt 2>&1; }; \
	run voq_slice $(SIGNOFF_CORES) & run voq_slice_eco $(SIGNOFF_CORES) & wait; \
	run voq_top $(SIGNOFF_TOP_CORES); \
	run voq_top_eco $(SIGNOFF_TOP_CORES); \
	status=0; \
	for level in voq_slice voq_top voq_slice_eco voq_top_eco; do \
	  grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(SIGNOFF_OUT)/$$level.txt; \
	  tail -1 $(SIGNOFF_OUT)/$$level.txt | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(NEXT_MAKE) -k own-checks formal formal-mutants || status=1; \
	$(NEXT_MAKE) -k own-checks $(ECO_CHECKS) || status=1; \
	exit $$status

# Before-and-after table of the parity ECO from the last make signoff, for runs/ (RUN names the run)
RUN ?= make-signoff
eco-compare:
	scripts/eco_compare.py --run $(RUN) --out runs/parity-eco-compare.rst \
	  --slice $(SIGNOFF_OUT)/voq_slice $(SIGNOFF_OUT)/voq_slice_eco --top $(SIGNOFF_OUT)/voq_top $(SIGNOFF_OUT)/voq_top_eco \
	  --flat $(BUILD)/own_checks/flat_timing $(BUILD)/own_checks_eco/flat_timing --count $(BUILD)/eco/slice/reports/count.txt

# Hand-off views of both levels of the ECO'd design: GDS, LEF, Liberty for SS, TT and FF, netlist,
# SPEF and SDC, gathered under $(BUILD)/handoff; the frozen top's views stay in its build folder
views: layouts
	$(NEXT_MAKE) top-views eco-views eco-top-views handoff

# Small layout pictures of the ECO'd design for the documents (generated from the GDS)
pictures: layouts
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/eco/slice/final/voq_slice.gds -rd png=doc/figures/voq_slice.png -rd width=600
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/eco/top/final/voq_top.gds -rd png=doc/figures/voq_top.png -rd width=800
