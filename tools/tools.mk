# ----------------------------------------------------------------
# tools.mk  Synthesis and layout tool commands
# ----------------------------------------------------------------

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr

# The synthesis tool's logic optimizer hangs under a long TMPDIR
SYNTH = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl
PNR   = $(PNR_TOOL) -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; poppy --version; eqcheck --version

# Clock summary line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"
