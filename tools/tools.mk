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

# Tracks over the adjusted capacity and full edges, from a global route log
GRT_OVERFLOW = sh tools/grt_overflow.sh

# Extraction of a routed layout that still has router faults warns on them,
# so that its timing can be read, where by default it keeps no parasitics
EXTRACT_OPTIONS = -for_timing

# Repair and mending commands of the ECO stage, which only the layout tool has
ECO_REPAIR = tools/eco_repair.tcl

# Four-state simulator of the project's checks; netlists run without their
# specify blocks
FOUR_STATE_SIM = poppy sim -nospecify --threads 4
