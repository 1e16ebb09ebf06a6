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

.PHONY: help
help:
	@echo "targets: test, bench, model, slice-place, top-place, signoff, views"

# Landing checks, as CI runs them
.PHONY: test
test:
	scripts/ci.sh

# Every level to GDS, then the whole sign-off of each level, one at a time (outside CI)
SIGNOFF_OUT := $(BUILD)/signoff_full

.PHONY: layouts signoff views pictures
layouts: slice-backend top-final top-gds

signoff: layouts
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/voq_slice.toml --out $(SIGNOFF_OUT)/voq_slice | tee $(SIGNOFF_OUT)/voq_slice.txt
	signoff run signoff/voq_top.toml --out $(SIGNOFF_OUT)/voq_top | tee $(SIGNOFF_OUT)/voq_top.txt

# Hand-off views of both levels
views: slice-views top-final top-gds

# Small layout pictures for the documents (generated from the GDS)
pictures: layouts
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/slice/final/voq_slice.gds -rd png=doc/figures/voq_slice.png -rd width=600
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/top/final/voq_top.gds -rd png=doc/figures/voq_top.png -rd width=800
