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

.PHONY: help
help:
	@echo "targets: test, bench, model, slice-place, top-place, signoff, views"

# Landing checks, as CI runs them
.PHONY: test
test:
	scripts/ci.sh

# Every level to GDS, then the whole sign-off of each level, one at a time, and our own checks
# (outside CI). Every part runs, and the target fails unless both levels give SIGNOFF PASS and
# every check of our own passes.
SIGNOFF_OUT := $(BUILD)/signoff_full
# --record after a change that moves the figures, so that runs/signoff.csv takes them
SIGNOFF_FLAGS ?=

.PHONY: layouts signoff views pictures
# The top takes the slice's routed views only if they exist when make reads top.mk, so the slice
# is built by a make call of its own first. This make exported the abstract's paths when it read
# top.mk before the views existed, so the later calls start without them.
NEXT_MAKE := env -u SLICE_LEF -u SLICE_LIB_SS -u SLICE_LIB_FF $(MAKE) --no-print-directory
layouts:
	$(MAKE) --no-print-directory slice-backend
	$(NEXT_MAKE) top-final top-gds

signoff: layouts
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in voq_slice voq_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level | tee $(SIGNOFF_OUT)/$$level.txt; \
	  tail -1 $(SIGNOFF_OUT)/$$level.txt | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(NEXT_MAKE) -k own-checks check-drc-macro-pins || status=1; \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC
views: layouts
	$(NEXT_MAKE) top-views

# Small layout pictures for the documents (generated from the GDS)
pictures: layouts
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/slice/final/voq_slice.gds -rd png=doc/figures/voq_slice.png -rd width=600
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/top/final/voq_top.gds -rd png=doc/figures/voq_top.png -rd width=800
