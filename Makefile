# Laxfield-VOQ build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

-include tools/tools.mk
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
