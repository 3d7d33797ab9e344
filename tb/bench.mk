# ----------------------------------------------------------------
# bench.mk  Top-level testbench build and runs
# ----------------------------------------------------------------

BENCH_DIR   := build/bench_run
BENCH_TESTS := workload idle partial race limit grant error heap reset fabreset crossing crossing_stall
RTL_FILES   := rtl/otaru_pkg.sv $(filter-out rtl/otaru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  := $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))
BENCH_FILES  = $(shell grep -v '^//' tb/bench.f 2>/dev/null)
# Included by tb/otaru_tb.sv, so a prerequisite but not a source
BENCH_INCLUDES := tb/otaru_tb_directed.svh tb/otaru_tb_host_cases.svh tb/otaru_tb_victim_cases.svh \
                  tb/otaru_tb_rate.svh

# Verilator build of the bench, as the sign-off tool builds it
$(BENCH_DIR)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f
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

# Workload runs at PAGE_SEEDS of a command ($(1)) with logs in a folder ($(2)).
# A run with no figure fails, and so does a worst figure over 512.
define page_cycles_runs
	@set -e; mkdir -p $(2); worst=0; for seed in $(PAGE_SEEDS); do \
	  $(1) +test=workload +period_ns=0.952 +seed=$$seed > $(2)/workload_$$seed.log 2>&1 || true; \
	  figure=$$(sed -n 's/^FIGURE page_cycles //p' $(2)/workload_$$seed.log); \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(2)/workload_$$seed.log | tail -n 1); \
	  test -n "$$figure" || { echo "seed $$seed: no page_cycles figure"; exit 1; }; \
	  echo "seed $$seed: page_cycles $$figure, $${verdict:-no verdict}"; \
	  if [ $$figure -gt $$worst ]; then worst=$$figure; fi; \
	done; echo "worst page_cycles $$worst (at most 512)"; test $$worst -le 512
endef

page-cycles-seeds: $(BENCH_DIR)/otaru_tb
	$(call page_cycles_runs,$(BENCH_DIR)/otaru_tb,$(BENCH_DIR))

$(PAGE_PROBE_DIR)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f tb/page_probe.sv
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
# Release 1.0 bench on the RTL in the tree
# ================================================================

# The bench files of release 1.0 (commit bdaec21, tag v1.0), with the model
# and RTL of the tree
V1_REF   := bdaec21
V1_DIR   := build/bench_v1
V1_FILES := tb/otaru_tb_pkg.sv tb/otaru_tb_axi.sv tb/otaru_tb.sv

$(V1_DIR)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) model/otaru_model.sv
	mkdir -p $(V1_DIR)/tb
	set -e; for file in $(V1_FILES); do git show $(V1_REF):$$file > $(V1_DIR)/$$file; done
	md5sum $(RTL_FILES) > $(V1_DIR)/rtl.md5
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(V1_DIR)/obj -o ../otaru_tb \
	  $(RTL_FILES) $(SIM_MODELS) model/otaru_model.sv $(addprefix $(V1_DIR)/,$(V1_FILES))

page-cycles-v1: $(V1_DIR)/otaru_tb
	$(call page_cycles_runs,$(V1_DIR)/otaru_tb,$(V1_DIR))

.PHONY: page-cycles-v1

# ================================================================
# Order of the bench's processes
# ================================================================

# A second build moves the clock loops and instances and adds a process
# that draws from its own stream. The workload at ORDER_SEEDS must give the
# same figures and transcript in both, less the simulator's own lines.
ORDER_SEEDS   := 1 2
ORDER_DIR     := build/bench_order
ORDER_VARIANT := moved
ORDER_DEFINES := +define+BENCH_REORDER

$(ORDER_DIR)/plain/otaru_tb $(ORDER_DIR)/$(ORDER_VARIANT)/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f
	mkdir -p $(@D)
	md5sum $(RTL_FILES) > $(@D)/rtl.md5
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(@D)/obj -o ../otaru_tb \
	  $(if $(filter plain,$(notdir $(@D))),,$(ORDER_DEFINES)) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

bench-order: $(ORDER_DIR)/plain/otaru_tb $(ORDER_DIR)/$(ORDER_VARIANT)/otaru_tb
	@cmp -s $(ORDER_DIR)/plain/rtl.md5 $(ORDER_DIR)/$(ORDER_VARIANT)/rtl.md5 \
	  || { echo "bench-order: the two builds read different RTL"; exit 1; }
	@set -e; differ=0; for seed in $(ORDER_SEEDS); do \
	  for build in plain $(ORDER_VARIANT); do \
	    $(ORDER_DIR)/$$build/otaru_tb +test=workload +period_ns=0.952 +seed=$$seed \
	      > $(ORDER_DIR)/$$build/workload_$$seed.log 2>&1 || true; \
	    grep -v '^- ' $(ORDER_DIR)/$$build/workload_$$seed.log > $(ORDER_DIR)/$$build/transcript_$$seed.txt || true; \
	    grep '^FIGURE ' $(ORDER_DIR)/$$build/workload_$$seed.log > $(ORDER_DIR)/$$build/figures_$$seed.txt || true; \
	  done; \
	  plain=$$(sed -n 's/^FIGURE page_cycles //p' $(ORDER_DIR)/plain/figures_$$seed.txt); \
	  other=$$(sed -n 's/^FIGURE page_cycles //p' $(ORDER_DIR)/$(ORDER_VARIANT)/figures_$$seed.txt); \
	  test -n "$$plain" -a -n "$$other" || { echo "seed $$seed: no page_cycles figure"; exit 1; }; \
	  lines=$$(diff $(ORDER_DIR)/plain/transcript_$$seed.txt $(ORDER_DIR)/$(ORDER_VARIANT)/transcript_$$seed.txt \
	    | grep -c '^[<>]' || true); \
	  figures=same; cmp -s $(ORDER_DIR)/plain/figures_$$seed.txt $(ORDER_DIR)/$(ORDER_VARIANT)/figures_$$seed.txt \
	    || { figures=different; differ=1; }; \
	  test $$lines -eq 0 || differ=1; \
	  echo "seed $$seed: page_cycles $$plain plain, $$other $(ORDER_VARIANT); figures $$figures;" \
	    "transcripts differ in $$lines lines"; \
	done; test $$differ -eq 0 || { echo "bench-order: the $(ORDER_VARIANT) build changed the run"; exit 1; }; \
	echo "bench-order: same figures and transcripts"

.PHONY: bench-order

# ================================================================
# Workload in the four-state simulator
# ================================================================

FOUR_STATE_DIR := build/bench_four_state

page-cycles-four-state: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f
	@test -n "$(FOUR_STATE_SIM)" || { echo "page-cycles-four-state: FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(abspath $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)) > $(FOUR_STATE_DIR)/files.f
	$(call page_cycles_runs,$(FOUR_STATE_SIM) -f $(FOUR_STATE_DIR)/files.f --top otaru_tb --timescale 1ns/1ps \
	  --seed 1 --cache $(FOUR_STATE_DIR)/cache,$(FOUR_STATE_DIR))

.PHONY: page-cycles-four-state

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

# ================================================================
# Older-page slot table writes against the pool's high macros
# ================================================================

# tb/pool_select_check.sv, bound into the frame pool, fails a run in which a
# head writes its older page's slot table while the pool names a high macro
# of the head's current page. The bench's runs must all pass and together
# test the condition at least once. The bad build takes its frame pool from
# tests/cases/pool_select_check/stale_high.sed, which keeps the high macro
# named across a low grant, and must fail with the check's message.
POOL_CHECK_DIR  := build/pool_select_check
POOL_CHECK_BAD  := tests/cases/pool_select_check/stale_high.sed

$(POOL_CHECK_DIR)/good/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f tb/pool_select_check.sv
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(@D)/obj -o ../otaru_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/pool_select_check.sv

$(POOL_CHECK_DIR)/bad/otaru_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.f tb/pool_select_check.sv $(POOL_CHECK_BAD)
	mkdir -p $(@D)
	sed -f $(POOL_CHECK_BAD) rtl/frame_pool.sv > $(@D)/frame_pool.sv
	test $$(diff rtl/frame_pool.sv $(@D)/frame_pool.sv | grep -c '^>') -eq 1 \
	  || { echo "pool-select-check-bad: the bad rule does not change exactly one line"; exit 1; }
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module otaru_tb -Mdir $(@D)/obj -o ../otaru_tb \
	  $(filter-out rtl/frame_pool.sv,$(RTL_FILES)) $(@D)/frame_pool.sv $(SIM_MODELS) $(BENCH_FILES) tb/pool_select_check.sv

pool-select-check: $(POOL_CHECK_DIR)/good/otaru_tb
	@set -e; total=0; for test in $(BENCH_TESTS); do \
	  $(POOL_CHECK_DIR)/good/otaru_tb +test=$$test +period_ns=0.952 > $(POOL_CHECK_DIR)/good/$$test.log 2>&1 || true; \
	  grep -v '^- ' $(POOL_CHECK_DIR)/good/$$test.log | grep -x 'BENCH PASS\|BENCH FAIL' | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { grep -m 3 'BENCH FAIL' $(POOL_CHECK_DIR)/good/$$test.log; echo "pool-select-check: $$test failed"; exit 1; }; \
	  line=$$(grep '^POOL older-page table writes' $(POOL_CHECK_DIR)/good/$$test.log) \
	    || { echo "pool-select-check: $$test printed no count"; exit 1; }; \
	  count=$$(echo "$$line" | sed -n 's/^POOL older-page table writes \([0-9]*\),.*/\1/p'); \
	  echo "$$test: $$line"; total=$$((total + count)); \
	done; test $$total -gt 0 || { echo "pool-select-check: no older-page table write in any run"; exit 1; }; \
	echo "pool-select-check: $$total older-page table writes, none with a high macro held"

pool-select-check-bad: $(POOL_CHECK_DIR)/bad/otaru_tb
	@$(POOL_CHECK_DIR)/bad/otaru_tb +test=workload +period_ns=0.952 > $(POOL_CHECK_DIR)/bad/workload.log 2>&1 || true
	@grep -m 1 'pool select check:' $(POOL_CHECK_DIR)/bad/workload.log \
	  || { echo "pool-select-check-bad: the stale high macro was not reported"; exit 1; }
	@echo "pool-select-check-bad: the check fails on the bad pool, as it should"

.PHONY: pool-select-check pool-select-check-bad
