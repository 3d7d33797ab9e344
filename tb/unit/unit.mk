# ----------------------------------------------------------------
# unit.mk  Unit testbench builds and runs
# ----------------------------------------------------------------

UNIT_DIR     := build/unit
UNIT_JOBS    := 2
UNIT_TIMEOUT := 600
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
UNIT_RTL     := rtl/otaru_pkg.sv $(filter-out rtl/otaru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_MODELS  := $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))

# Every bench is built on the whole RTL and every model, and its top
# module picks its own part. Files without a `timescale get 1ns/1ps,
# except in the cleaning bench, whose clock and watchdog delays are in ps.
UNIT_TIMESCALE             := 1ns/1ps
UNIT_TIMESCALE_cleaning_tb := 1ps/1ps
UNIT_PASS_LINE             := PASS
UNIT_PASS_LINE_log_head_tb := UNIT PASS

unit_timescale = $(or $(UNIT_TIMESCALE_$(1)),$(UNIT_TIMESCALE))
unit_pass_line = $(or $(UNIT_PASS_LINE_$(1)),$(UNIT_PASS_LINE))

UNIT_VERILATOR = verilator --binary --timing --assert -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style

# Report and stop lines that the simulator adds after the bench's own
UNIT_SIM_LINES := ^- |^%|^\[[0-9]*\] %|^Aborting

# ================================================================
# Builds
# ================================================================

$(UNIT_DIR)/%/sim: tb/unit/%.sv $(UNIT_RTL) $(UNIT_MODELS) tb/unit/unit.mk
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --timescale $(call unit_timescale,$*) --top-module $* \
	  -Mdir $(@D)/obj -o ../sim $(UNIT_RTL) $(UNIT_MODELS) $< > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# ================================================================
# Runs
# ================================================================

# A bench passes when it exits 0 and its last line of its own is its
# pass line. Every bench is run before the verdict.
unit_run = log=$(UNIT_DIR)/$(1)/run.log; start=$$(date +%s); \
  (cd $(UNIT_DIR)/$(1) && timeout $(UNIT_TIMEOUT) ./sim) > $$log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  last=$$(grep -Ev '$(UNIT_SIM_LINES)' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "$(call unit_pass_line,$(1))" ]; then \
    echo "unit $(1) passed in $$seconds s"; \
  else \
    echo "unit $(1) failed (exit $$status, last line: $$last)"; failed="$$failed $(1)"; \
  fi;

unit: $(UNIT_BENCHES:%=$(UNIT_DIR)/%/sim)
	@failed=""; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_run,$(bench))) \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi

# ================================================================
# Bad input
# ================================================================

# The log head bench must fail on a head that lets the last page of
# segment 8191 use slot 31
UNIT_BAD_DIR := $(UNIT_DIR)/log_head_bad
UNIT_BAD_RTL := $(subst rtl/log_head.sv,$(UNIT_BAD_DIR)/log_head.sv,$(UNIT_RTL))

unit-bad:
	@rm -rf $(UNIT_BAD_DIR); mkdir -p $(UNIT_BAD_DIR)
	sed "s/(slot == 6'd31) & last_page & (seg == '1)/(slot == 6'd32) \& last_page \& (seg == '1)/" \
	  rtl/log_head.sv > $(UNIT_BAD_DIR)/log_head.sv
	@if cmp -s rtl/log_head.sv $(UNIT_BAD_DIR)/log_head.sv; then \
	  echo "unit-bad: the seal rule was not found in rtl/log_head.sv"; exit 1; fi
	@diff rtl/log_head.sv $(UNIT_BAD_DIR)/log_head.sv || true
	$(UNIT_VERILATOR) --timescale $(UNIT_TIMESCALE) --top-module log_head_tb \
	  -Mdir $(UNIT_BAD_DIR)/obj -o ../sim $(UNIT_BAD_RTL) $(UNIT_MODELS) tb/unit/log_head_tb.sv \
	  > $(UNIT_BAD_DIR)/build.log 2>&1 || { tail -20 $(UNIT_BAD_DIR)/build.log; exit 1; }
	@(cd $(UNIT_BAD_DIR) && timeout $(UNIT_TIMEOUT) ./sim) > $(UNIT_BAD_DIR)/run.log 2>&1; status=$$?; \
	  grep '^ERROR' $(UNIT_BAD_DIR)/run.log | head -5; \
	  last=$$(grep -Ev '$(UNIT_SIM_LINES)' $(UNIT_BAD_DIR)/run.log | tail -n 1); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$$last" = "UNIT FAIL" ]; then \
	    echo "unit-bad: log_head_tb failed on the changed seal rule (exit $$status), as it must"; \
	  else \
	    echo "unit-bad: log_head_tb did not fail as it must (exit $$status, last line: $$last)"; exit 1; \
	  fi

.PHONY: unit unit-bad
