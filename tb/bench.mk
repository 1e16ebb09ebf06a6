# Testbench of voq_top, built and run as the sign-off's bench check does

BENCH_DIR := $(BUILD)/bench
BENCH_SIM := $(BENCH_DIR)/obj/Vvoq_tb
BENCH_RUNS := workload single_stream drr_share random_ready bank_full events aba credit_return \
              late_sender resets ring random
BENCH_SOURCES := $(wildcard rtl/*.sv models/*.v tb/*.sv) tb/bench.f

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 \
	  --top-module voq_tb -f tb/bench.f -Mdir $(BENCH_DIR)/obj

bench: $(BENCH_SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  $(BENCH_SIM) $$args +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
