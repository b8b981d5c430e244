# ==============================================================================
# tools.mk                     Tool commands and options of the flow
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VERSION = gatesyn --version
synthesize    = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# A constraint that synthesis cannot apply is only a warning in its log, so
# the log must hold none, and the bound on the TAP's SCAN select must show
# in the timing that the script reports for it. $(1) is the output folder.
synth_check = { { ! grep -H 'SDC-0' $(1)/synth.log || { echo "synthesis: constraints left unapplied"; false; }; } && \
              { grep -q 'required' $(1)/select_scan.txt || { echo "synthesis: no bound from the SCAN select"; false; }; }; }

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR_EXE     = $(shell command -v laypnr)
PNR_VERSION = laypnr --version
PNR         = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       OPENROAD_EXE=$(PNR_EXE) \
       NUM_CORES=$(THREADS) \
       TFM_LEVEL=$(LEVEL) \
       SKIP_REPORT_METRICS=1

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM_VERSION = poppy --version
EQ_VERSION  = eqcheck --version

# Placed netlist of a build against the RTL: $(1) the build folder, $(2)
# the top, $(3) the RTL files. eqcheck refuses a path through a symbolic
# link and inputs in its working folder, so the job runs in the real folder
# with its inputs one folder below. Only exit 0 passes.
EQ_PLATFORM = $(realpath $(FLOW_HOME)/platforms/ihp-sg13g2)
EQ_LIBS     = $(EQ_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQ_PLATFORM)/lib/$(MACRO)_slow_1p08V_125C.lib
define equivalence
	rm -rf $(1)/eq && mkdir -p $(1)/eq/in
	RESULTS_DIR=$(1)/flow/results/ihp-sg13g2/$(LEVEL)/base NETLIST_OUT=$(1)/eq/in/net.v $(PNR) flow/eq_netlist.tcl
	gatesyn ref --top $(2) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(1)/eq/in/ref.v $(3)
	cp -r $(1)/$(LEVEL)/synth/stages $(1)/eq/in/stages
	sed -e 's#@TOP@#$(2)#g' -e 's#@PLATFORM@#$(EQ_PLATFORM)#g' -e 's#@MACRO@#$(MACRO)#g' tools/eqcheck_job.yaml > $(1)/eq/job.yaml
	cd $$(realpath $(1)/eq) && eqcheck --config job.yaml
endef

# Netlist and RTL harness runs of the own checks, which fill in the file
# list, the top and the plusargs
SIM_THREADS = 4
SIM_COMMAND = poppy sim --threads $(SIM_THREADS) -nospecify -f {files} --top {top} {plusargs}

# Layout checks of the own scripts, at four threads
CHECK_PNR = $(PNR_EXE) -no_init -no_splash -threads 4 -exit
