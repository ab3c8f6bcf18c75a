# -----------------------------------------------------------------------------
# tools.mk: tool commands for synthesis, layout, simulation, proof
# -----------------------------------------------------------------------------

THREADS       ?= 4
SYNTH_THREADS ?= $(THREADS)

# =============================================================================
# Synthesis
# =============================================================================
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_ENV     = THREADS=$(SYNTH_THREADS)
SYNTH_RUN     = $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# =============================================================================
# Place and route
# =============================================================================
# A stage script runs as $(PNR) SCRIPT, from the repository root
PNR           = laypnr -no_init -no_splash -exit -threads $(THREADS)

# =============================================================================
# Simulation
# =============================================================================
# Verilator's command line, for the testbench as sign-off runs it
VERILATE      = poppy verilate --binary --timing -Wno-fatal
# Four-state simulation
SIM           = poppy sim
SIM_THREADS   = --threads $(THREADS)

# =============================================================================
# Equivalence
# =============================================================================
EQUIV         = eqcheck
EQUIV_RUN     = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh
EQUIV_BUDGET  ?= 1800
