# Parity ECO: the frozen sources with the patches of eco/ applied, and the testbench on them

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/design.patch
ECO_INPUTS := $(sort $(wildcard rtl/*.sv models/*.v tb/*.sv)) tb/bench.f design.json $(ECO_PATCHES) eco/eco.mk
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_SIM := $(ECO_BENCH_DIR)/obj/Vvoq_tb
# The sign-off bench takes twelve runs at most, so two short frozen runs share one
ECO_BENCH_RUNS = $(filter-out credit_return late_sender,$(BENCH_RUNS)) late_sender_credit_return parity

.PHONY: eco-src eco-bench eco-bench-build eco-force
eco-force:

eco-src: $(ECO_DIR)/src.done
eco-bench-build: $(ECO_BENCH_SIM)

# The stamp holds the md5 of every input and is rewritten only when one of them changes, so the
# copy is made again on content and not on dates
$(ECO_DIR)/src.md5: $(ECO_INPUTS) eco-force
	@mkdir -p $(@D)
	@md5sum $(filter-out eco-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.done: $(ECO_DIR)/src.md5
	@echo "eco: patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb models design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# The simulator keeps its own output when nothing changed, so the binary is touched
$(ECO_BENCH_SIM): $(ECO_DIR)/src.done
	@echo "eco: testbench build"
	@mkdir -p $(ECO_BENCH_DIR)
	@cd $(ECO_SRC) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 \
	  --top-module voq_tb -f tb/bench.f -Mdir $(abspath $(ECO_BENCH_DIR))/obj \
	  > $(abspath $(ECO_BENCH_DIR))/build.log 2>&1 || { tail -20 $(abspath $(ECO_BENCH_DIR))/build.log; exit 1; }
	@touch $@

# Every run of the frozen testbench and the parity runs, on the patched design
eco-bench: $(ECO_BENCH_SIM)
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  $(ECO_BENCH_SIM) $$args +period_ns=1 > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-26s %s\n' $$run "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
