# ----------------------------------------------------------------
# equiv.mk  Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------

EQUIV_TOOL           ?= eqcheck
EQUIV_SYNTH_NETLIST  ?= $(NETLIST)
EQUIV_HINTS          ?= $(SYNTH_DIR)/stages
EQUIV_NETLIST        ?= $(OUT)/views/$(TOP).v
EQUIV_THREADS        ?= 4
EQUIV_BUDGET_RTL     ?= 360
EQUIV_BUDGET_ROUTED  ?= 240
EQUIV_SWAP_AND       ?=

EQUIV_DIR  := $(BUILD)/equiv
EQUIV_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
EQUIV_NAME  = $(if $(EQUIV_SWAP_AND),changed,routed) netlist

empty :=
space := $(empty) $(empty)
comma := ,

# Job file of one link from its template: link, budget
define equiv_job
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(2)|" \
	  -e "s|@HINTS@|$$(realpath $(EQUIV_HINTS))|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(EQUIV_LIBS:%='%'))|" \
	  tools/equiv_$(1).yaml > $(EQUIV_DIR)/$(1)/job.yaml
endef

# One proof in the link's real folder, with a stop a minute after its budget
# in case the checker overruns: link, budget
define equiv_proof
	@cd "$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
	timeout $$(( $(2) + 60 )) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	echo $$? > status; \
	grep -h "suspect:" eqcheck.out | head -4 | cut -c1-400; \
	grep -h "Verdict" eqcheck.out | cut -c1-400 || true
endef

.PHONY: equiv

# ================================================================
# Proof in two links
# ================================================================

# The RTL is compared with the synthesized netlist, with the synthesis stages
# as hints, and that netlist with the routed one, register by register. Layout
# copies clock gates and renames swapped and repaired cells, which leaves the
# hints no use on the routed netlist. The checker refuses a path through a
# symbolic link and inputs in its working folder, so each link runs in its
# real folder with the inputs in in/. EQUIV_SWAP_AND=PREFIX turns the first
# AND2 under that instance path in the routed copy into an OR2, which must fail.
equiv: $(EQUIV_SYNTH_NETLIST) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)/rtl $(EQUIV_DIR)/routed
	mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/routed/in
	@test -s $(EQUIV_HINTS)/hints.lec || { echo "equiv: FAIL no hints in $(EQUIV_HINTS)"; exit 1; }

	$(SYNTH_TOOL) ref --top $(TOP) -G NUM_HEADS=$(NUM_HEADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/rtl/ref.findings --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/rtl/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/rtl/ref.log; exit 1)
	python3 tools/equiv_netlist.py --top $(TOP) --remove-port scan_out \
	  $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/rtl/in/net.v
	cp $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_DIR)/routed/in/golden.v
	python3 tools/equiv_netlist.py --top $(TOP) --remove-port scan_out \
	  $(if $(EQUIV_SWAP_AND),--swap-and '$(EQUIV_SWAP_AND)') $(EQUIV_NETLIST) $(EQUIV_DIR)/routed/in/net.v

	$(call equiv_job,rtl,$(EQUIV_BUDGET_RTL))
	$(call equiv_job,routed,$(EQUIV_BUDGET_ROUTED))
	$(call equiv_proof,rtl,$(EQUIV_BUDGET_RTL))
	$(call equiv_proof,routed,$(EQUIV_BUDGET_ROUTED))

	@python3 tools/equiv_verdict.py --name "$(EQUIV_NAME)" \
	  --link "RTL to synthesized" "$$(cat $(EQUIV_DIR)/rtl/status)" $(EQUIV_DIR)/rtl/report.json \
	  --link "synthesized to routed" "$$(cat $(EQUIV_DIR)/routed/status)" $(EQUIV_DIR)/routed/report.json
