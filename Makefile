# ==============================================================================
# Makefile                     Build of the TFM imaging engine
# ==============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP        = tfm_top
BUILD      = build/tfm
STAMPS     = $(BUILD)/stamps
SYNTH      = $(BUILD)/synth
NETLIST    = $(SYNTH)/synth.v
RESULTS    = $(BUILD)/orfs/results/ihp-sg13g2/tfm/base
PLACED     = $(BUILD)/place
PLACED_DEF = $(PLACED)/placed.def

# Sources from design.json, else every file in rtl/ with the packages first
RTL_FILES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                 $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

FLOW_FILES = flow/config.mk $(filter-out flow/report_place.tcl flow/picture.tcl,$(wildcard flow/*.tcl)) \
             $(wildcard constraints/*) tools/tools.mk

.PHONY: all synth floorplan place early picture check-floorplan check-floorplan-bad FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and changes only with them,
# so a stage is redone when an input's content changes, not its date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_FILES))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(FLOW_FILES))

$(STAMPS)/report: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb flow/report_place.tcl)

$(STAMPS)/picture: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) flow/picture.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.f
	$(call synthesize,$(TOP),$(SYNTH)/files.f,constraints/flow.sdc,$(SYNTH)) 2>&1 | tee $(SYNTH)/synth.log
	@test -s $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) do-yosys do-1_synth do-floorplan

place: $(PLACED_DEF)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) do-place

# Placed DEF and slow-corner timing
$(PLACED_DEF): $(STAMPS)/report
	@mkdir -p $(PLACED)
	RESULTS_DIR=$(RESULTS) REPORT_DIR=$(PLACED) $(PNR) flow/report_place.tcl 2>&1 | tee $(PLACED)/report.log
	@test -s $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	@test -f signoff/tfm.toml || { echo "signoff/tfm.toml is missing: the early sign-off cannot run"; exit 1; }
	signoff run signoff/tfm.toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff_early

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# The checker must fail on a known bad floorplan
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	        --config tests/cases/floorplan_bad/config.mk; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: doc/layout.png

doc/layout.png: $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

FORCE:
