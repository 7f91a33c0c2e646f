# ============================================================================
# tools.mk
# Commands and options of the team's tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_CMD    := gatesyn tools/synth.tcl
SYNTH_SDC_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
LAYOUT_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_LOG = -log
TOOL_HOOKS := tools/hooks.tcl
# Lines of a global route log that summarize its congestion
ROUTE_SUMMARY := ^Total|GRT-9011

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM       := poppy sim
EQUIV_CMD := tools/equiv.sh
