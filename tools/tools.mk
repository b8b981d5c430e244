# ==============================================================================
# tools.mk                     Tool commands and options of the flow
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VERSION = gatesyn --version
synthesize    = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR_EXE     = $(shell command -v laypnr)
PNR_VERSION = laypnr --version
PNR         = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
       OPENROAD_EXE=$(PNR_EXE) \
       NUM_CORES=$(THREADS) \
       SKIP_REPORT_METRICS=1

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM_VERSION = poppy --version
EQ_VERSION  = eqcheck --version
