# ----------------------------------------------------------------
# bench.mk  Top-level testbench build and runs
# ----------------------------------------------------------------

BENCH_DIR   := build/bench_run
BENCH_TESTS := workload idle partial race limit grant error heap reset fabreset crossing crossing_stall
RTL_FILES   := rtl/otaru_pkg.sv $(filter-out rtl/otaru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  := $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))
BENCH_FILES  = $(shell grep -v '^//' tb/bench.f 2>/dev/null)

# Verilator build of the bench, as the sign-off tool builds it
$(BENCH_DIR)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/bench.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(BENCH_DIR)/obj -o ../otaru_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

bench: $(BENCH_DIR)/otaru_tb
	set -e; for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/otaru_tb +test=$$test +period_ns=0.952 > $(BENCH_DIR)/$$test.log; \
	  grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1 | grep -qx 'BENCH PASS' || { echo "bench $$test failed"; exit 1; }; \
	  echo "bench $$test passed"; \
	done

.PHONY: bench
