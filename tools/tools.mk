# ============================================================================
# tools.mk: commands of synthesis, layout and equivalence tools
# ============================================================================
# The Makefile names no tool. It calls the commands below, so a change of
# tools stays inside this folder.

TOOLS_DIR   := $(CURDIR)/tools

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,OUT_DIR): the SYNTH_* variables come from the Makefile
run_synthesis = gatesyn --run-record $(1)/synth.run.json $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT): one stage in a fresh session
run_layout = laypnr -threads $(THREADS) -no_init -exit $(1)

# Settings of the layout tool's own, which the floorplan stage applies
export LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl

# Log lines by which a stage is judged beside its own checks: errors, and
# warnings of the database, pins, power grid, legalizer and taps. Constraint
# warnings stop the stage itself while it reads the SDC.
LAYOUT_LOG_FAULTS := \[ERROR |\[WARNING (ODB|PPL|PDN|DPL|TAP)-[0-9]+\]

# $(call check_layout_log,LOG)
check_layout_log = ! grep -En '$(LAYOUT_LOG_FAULTS)' $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equivalence,WORK_DIR,LEVEL): reference from the RTL, job file,
# proof of the placed netlist
run_equivalence = $(TOOLS_DIR)/equiv.sh $(1) $(2)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call run_simulation,FILE_LIST,TOP): four-state run, exit 1 on $error. The
# build takes every core unless it is capped as well.
run_simulation = poppy sim -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)
