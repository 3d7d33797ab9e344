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

# ================================================================
# Page throughput across seeds
# ================================================================

# The workload run at seeds 1 to 10, and a build with a probe that sorts
# the cycles of the throughput window by why each stream moved no beat
PAGE_SEEDS     := 1 2 3 4 5 6 7 8 9 10
PAGE_PROBE_DIR := build/page_probe

page-cycles-seeds: $(BENCH_DIR)/otaru_tb
	@set -e; worst=0; for seed in $(PAGE_SEEDS); do \
	  $(BENCH_DIR)/otaru_tb +test=workload +period_ns=0.952 +seed=$$seed > $(BENCH_DIR)/workload_$$seed.log || true; \
	  figure=$$(sed -n 's/^FIGURE page_cycles //p' $(BENCH_DIR)/workload_$$seed.log); \
	  test -n "$$figure" || { echo "seed $$seed: no page_cycles figure"; exit 1; }; \
	  echo "seed $$seed: page_cycles $$figure"; \
	  if [ $$figure -gt $$worst ]; then worst=$$figure; fi; \
	done; echo "worst page_cycles $$worst (at most 512)"; test $$worst -le 512

$(PAGE_PROBE_DIR)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/bench.f tb/page_probe.sv
	mkdir -p $(PAGE_PROBE_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(PAGE_PROBE_DIR)/obj -o ../otaru_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/page_probe.sv

PAGE_PROBE_SEED ?= 2

page-probe: $(PAGE_PROBE_DIR)/otaru_tb
	$(PAGE_PROBE_DIR)/otaru_tb +test=workload +period_ns=0.952 +seed=$(PAGE_PROBE_SEED) \
	  > $(PAGE_PROBE_DIR)/workload_$(PAGE_PROBE_SEED).log || true
	@grep "^FIGURE page_cycles\|^PROBE" $(PAGE_PROBE_DIR)/workload_$(PAGE_PROBE_SEED).log \
	  | sed 's/^PROBE //' | grep . || { echo "page-probe: no probe lines"; exit 1; }

.PHONY: page-cycles-seeds page-probe

# ================================================================
# Reset release across clock phases
# ================================================================

# The seed sets the phase of clk_fab against clk_core in steps of 13.1 ps
# over 97 seeds, so these runs release each reset at phases across the
# whole period of the other clock
PHASE_SEEDS := $(shell seq 1 97)
PHASE_TESTS := reset fabreset crossing
PHASE_DIR   := build/bench_phases
PHASE_JOBS  ?= 4

reset-phases: $(BENCH_DIR)/otaru_tb
	@rm -rf $(PHASE_DIR); mkdir -p $(PHASE_DIR)
	@for test in $(PHASE_TESTS); do for seed in $(PHASE_SEEDS); do echo $$test $$seed; done; done \
	  | xargs -P $(PHASE_JOBS) -n 2 sh -c '$(BENCH_DIR)/otaru_tb +test=$$0 +period_ns=0.952 +seed=$$1 \
	      > $(PHASE_DIR)/$$0_$$1.log 2>&1; grep -v "^- " $(PHASE_DIR)/$$0_$$1.log | tail -n 1 | grep -qx "BENCH PASS" \
	      || echo "$$0 seed $$1 failed"' | tee $(PHASE_DIR)/failures.txt
	@runs=$$(ls $(PHASE_DIR) | grep -c '\.log$$'); failed=$$(wc -l < $(PHASE_DIR)/failures.txt); \
	  expected=$$(( $(words $(PHASE_TESTS)) * $(words $(PHASE_SEEDS)) )); \
	  echo "reset-phases: $$runs of $$expected runs, $$failed failed"; \
	  test $$failed -eq 0 -a $$runs -eq $$expected

.PHONY: reset-phases
