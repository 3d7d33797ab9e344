# ----------------------------------------------------------------
# views_checks.mk  Checks that the hand-off views are fit for use
# ----------------------------------------------------------------

VIEWS_CHECK_DIR     ?= $(BUILD)/checks/views
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK_TIMEOUT ?= 1800

VIEW_PINS   = python3 checks/view_pins.py --interface doc/interface.rst --top $(TOP)
VIEW_TIMING = python3 checks/view_timing.py --netlist $(VIEWS_DIR)/$(TOP).v --spef $(VIEWS_DIR)/$(TOP).spef \
              --sdc $(VIEWS_DIR)/model_func.sdc --cell-libs "$(SLOW_CELL_LIBS)" --macro-libs "$(MACRO_LIBS)" \
              --top $(TOP) --threads $(VIEWS_CHECK_THREADS)
VIEW_SPEF   = SPEF_NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SPEF_TOP=$(TOP) \
              timeout $(VIEWS_CHECK_TIMEOUT) sta -threads $(VIEWS_CHECK_THREADS) -no_splash -exit checks/view_spef.tcl

.PHONY: views-check views-check-bad views-check-pins views-check-timing views-check-spef

# ================================================================
# Views as written
# ================================================================

views-check: views-check-pins views-check-timing views-check-spef

views-check-pins: views
	$(VIEW_PINS) --lef $(VIEWS_DIR)/$(TOP).lef

views-check-timing: views
	$(VIEW_TIMING) --lib $(VIEWS_DIR)/$(TOP)_ss.lib --work $(VIEWS_CHECK_DIR)/timing

views-check-spef: views
	SPEF_FILE=$(VIEWS_DIR)/$(TOP).spef $(VIEW_SPEF)

# ================================================================
# Bad inputs
# ================================================================

# A bad input passes only when its check reports FAIL on it. A pass, a crash
# or a check that could not run fails the target.
define expect_fail
	$(1) > $(2) 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -v "could not run" $(2) | grep -q "^$(3): FAIL"; then \
	    grep "^$(3): FAIL" $(2); \
	  else \
	    tail -5 $(2); echo "$(3) did not fail on its bad input, status $$status"; exit 1; \
	  fi
endef

BAD_DIR = $(VIEWS_CHECK_DIR)/bad

views-check-bad: views
	mkdir -p $(BAD_DIR)

	$(VIEW_PINS) --lef $(VIEWS_DIR)/$(TOP).lef --bad swap --out $(BAD_DIR)/swap.lef
	$(call expect_fail,$(VIEW_PINS) --lef $(BAD_DIR)/swap.lef,$(BAD_DIR)/pins_swap.log,view_pins)
	$(VIEW_PINS) --lef $(VIEWS_DIR)/$(TOP).lef --bad south --out $(BAD_DIR)/south.lef
	$(call expect_fail,$(VIEW_PINS) --lef $(BAD_DIR)/south.lef,$(BAD_DIR)/pins_south.log,view_pins)

	$(VIEW_TIMING) --lib $(VIEWS_DIR)/$(TOP)_ss.lib --work $(BAD_DIR)/timing --shift-arc $(BAD_DIR)/$(TOP)_ss.lib
	$(call expect_fail,$(VIEW_TIMING) --lib $(BAD_DIR)/$(TOP)_ss.lib --work $(BAD_DIR)/timing,$(BAD_DIR)/timing.log,view_timing)

	awk '!done && /^\*D_NET /{skip = 1} skip && /^\*END/{skip = 0; done = 1; next} !skip' \
	  $(VIEWS_DIR)/$(TOP).spef > $(BAD_DIR)/$(TOP).spef
	$(call expect_fail,SPEF_FILE=$(BAD_DIR)/$(TOP).spef $(VIEW_SPEF),$(BAD_DIR)/spef.log,view_spef)
