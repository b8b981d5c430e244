# ==============================================================================
# Makefile                     Build of the TFM imaging engine
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Levels with a layout of their own: tfm, which signs off as both grades
# (tfm and tfm135), and the deep-capture derivative tfm_deep
LEVEL ?= tfm

TOP_tfm            = tfm_top
TOP_tfm_deep       = tfm_deep_top
TOP_tfm_square     = tfm_square_top
DESIGN_tfm         = design.json
DESIGN_tfm_deep    = design_deep.json
DESIGN_tfm_square  = design_square.json
FLOW_WORK_tfm      = build/flow
FLOW_WORK_tfm_deep = build/flow_deep
FLOW_WORK_tfm_square = build/flow_square

TOP        = $(TOP_$(LEVEL))
MACRO      = $(shell sed -n 's/^export MACRO_NAME *= *//p' flow/level_$(LEVEL).mk)

FLOW_SDC   = $(shell sed -n 's/^export TFM_FLOW_SDC *= *//p' flow/level_$(LEVEL).mk)

# Scripts that run outside the flow take the macro from here
export MACRO_NAME = $(MACRO)
DESIGN     = $(DESIGN_$(LEVEL))
BUILD      = build/$(LEVEL)
FLOW_WORK  = $(FLOW_WORK_$(LEVEL))
STAMPS     = $(BUILD)/stamps
SYNTH      = $(BUILD)/synth
NETLIST    = $(SYNTH)/synth.v
RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/base
REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/$(LEVEL)/base
LOGS       = $(FLOW_WORK)/logs/ihp-sg13g2/$(LEVEL)/base
ECO        = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/eco
PLACED     = $(BUILD)/place
PLACED_DEF = $(PLACED)/placed.def
CHAINS     = $(BUILD)/scan/chains.txt
CI_BUILD_tfm      = build/ci
CI_BUILD_tfm_deep = build/ci_deep
CI_BUILD_tfm_square = build/ci_square
CI_BUILD   = $(CI_BUILD_$(LEVEL))

include tools/tools.mk
include tb/bench.mk
include tb/lockstep.mk
include flow/study.mk
include flow/reports.mk

# Sources from the level's design description, else every file in rtl/ with the packages first
RTL_FILES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null), \
                 $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# Inputs of every stage, then the scripts of each
COMMON_FILES    = flow/config.mk flow/level_$(LEVEL).mk flow/names.tcl flow/pairs.tcl $(wildcard constraints/*) tools/tools.mk
FLOORPLAN_FILES = $(COMMON_FILES) $(addprefix flow/,floorplan.tcl scan_twins.tcl scan_swap.tcl pins.tcl \
                  macros.tcl pairs.tcl rows.tcl pin_registers.tcl channels.tcl ring_region.tcl pdn.tcl supply_pins.tcl tracks.tcl fastroute.tcl)
PLACE_FILES     = $(COMMON_FILES) flow/global_place.tcl flow/scan_chains.tcl flow/reset_trees.tcl \
                  flow/scan_enable.tcl flow/channel_mouths.tcl flow/spares.tcl flow/ties.tcl
CTS_FILES       = $(COMMON_FILES) flow/clock_prepare.tcl flow/clock_macros.tcl flow/clock_report.tcl \
                  flow/timing_report.tcl flow/shift_hold.tcl flow/recover_buffers.tcl
ROUTE_FILES     = $(COMMON_FILES) flow/global_route.tcl flow/detail_route.tcl flow/timing_report.tcl flow/clock_report.tcl

.PHONY: test model-test bench-check bench-check-135 bench-check-deep bench-check-square ci-deep ci-square ci-derivatives ci-early ci-floorplan handoff signoff signoff-layout
.PHONY: all synth floorplan place cts grt route final gds eco early picture \
        check-floorplan check-floorplan-bad check-floorplan-columns-bad check-floorplan-back-edges-bad \
        check-floorplan-trunks-bad check-outline-bad ci-flow equivalence FORCE
all: gds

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
	$(call stamp,$(NETLIST) $(FLOORPLAN_FILES))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(PLACE_FILES))

$(STAMPS)/report: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb flow/report_place.tcl)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(CTS_FILES))

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(ROUTE_FILES))

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(ROUTE_FILES))

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb flow/final.tcl flow/final_vias.tcl flow/timing_report.tcl flow/clock_report.tcl $(COMMON_FILES))

$(STAMPS)/eco: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(RESULTS)/6_final.odb flow/eco.tcl flow/parasitics.tcl flow/timing_report.tcl flow/clock_report.tcl $(COMMON_FILES))

$(STAMPS)/picture: $(ECO)/6_final.gds FORCE
	$(call stamp,$(ECO)/6_final.def flow/picture.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.f
	$(call synthesize,$(TOP),$(SYNTH)/files.f,$(FLOW_SDC),$(SYNTH),$(MACRO)) 2>&1 | tee $(SYNTH)/synth.log
	@test -s $@
	@$(call synth_check,$(SYNTH))

# The release 1.0 synthesis log, which dropped the bound on the SCAN select
check-synth-bad:
	$(call expect_failure,$(call synth_check,tools/checks_bad),constraints left unapplied)

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) do-yosys do-1_synth do-floorplan

place: $(PLACED_DEF)

# The chain list leaves the flow's results for the scan shift simulation
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) do-place
	@mkdir -p $(dir $(CHAINS))
	cp $(RESULTS)/scan_chains.txt $(CHAINS)

# Placed DEF and slow-corner timing
$(PLACED_DEF): $(STAMPS)/report
	@mkdir -p $(PLACED)
	RESULTS_DIR=$(RESULTS) REPORT_DIR=$(PLACED) $(PNR) flow/report_place.tcl 2>&1 | tee $(PLACED)/report.log
	@test -s $@

# ------------------------------------------------------------------------------
# Clock trees and routing
# ------------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

# Hold in the shift mode is repaired in a session of its own after the tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold STAGE=4_cts
	@grep -q '^Hold after' $(LOGS)/4_2_shift_hold.log

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def: $(STAMPS)/final
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# The ECO round works on the routed database and leaves a variant of its own
eco: $(ECO)/6_final.gds

$(ECO)/6_final.gds: $(STAMPS)/eco
	rm -rf $(ECO) && mkdir -p $(ECO)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    SOURCE_DIR=$(CURDIR)/$(RESULTS)
	@grep -q '^ECO: ' $(FLOW_WORK)/logs/ihp-sg13g2/$(LEVEL)/eco/6_0_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	@test -f signoff/tfm.toml || { echo "signoff/tfm.toml is missing: the early sign-off cannot run"; exit 1; }
	signoff run signoff/tfm.toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff_early

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --level flow/level_$(LEVEL).mk --chains $(CHAINS)

# The checker must fail on a known bad floorplan
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	        --config tests/cases/floorplan_bad/config.mk; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

# Beside two macro columns, the level's placed DEF with pair 1's even macro
# 10 um nearer pair 0's odd one, and again with its fourth trunk moved 40 um
# east of the pitch
FLOORPLAN_BAD_DEF ?= $(CI_DEF)

check-floorplan-columns-bad: check-floorplan-back-edges-bad check-floorplan-trunks-bad

check-floorplan-back-edges-bad:
	python3 scripts/floorplan_bad.py --def $(FLOORPLAN_BAD_DEF) --out $(CHECKS)/bad/back_edges.def \
	    --macro 'g_pair\[1\]\.u_pair\.u_even\.u_macro' --macro-dy 10
	$(call expect_failure,python3 scripts/check_floorplan.py --def $(CHECKS)/bad/back_edges.def --config flow/config.mk \
	    --level flow/level_$(LEVEL).mk,FAIL  back edges)

check-floorplan-trunks-bad:
	python3 scripts/floorplan_bad.py --def $(FLOORPLAN_BAD_DEF) --out $(CHECKS)/bad/trunks.def --trunk 3 --trunk-dx 40
	$(call expect_failure,python3 scripts/check_floorplan.py --def $(CHECKS)/bad/trunks.def --config flow/config.mk \
	    --level flow/level_$(LEVEL).mk,FAIL  trunks)

# The floorplan stage must stop on a frozen core that the netlist has
# outgrown, in a flow folder of its own
OUTLINE_NETLIST = $(if $(wildcard $(NETLIST)),$(NETLIST),$(CI_BUILD)/$(LEVEL)/synth/synth.v)
SHRUNK_CORE     = $(shell sed -n 's/^core //p' $(BAD)/shrunk_core.txt)

check-outline-bad:
	@test -s $(OUTLINE_NETLIST) || { echo "no synthesized netlist: run make synth or make ci-flow first"; exit 1; }
	rm -rf build/outline_bad
	$(call expect_failure,$(ORFS) WORK_HOME=$(CURDIR)/build/outline_bad SYNTH_NETLIST_FILES=$(CURDIR)/$(OUTLINE_NETLIST) \
	    TFM_CORE_AREA="$(SHRUNK_CORE)" do-yosys do-1_synth do-floorplan,more than the placement growth allows)

# Synthesis through global placement with scan, in a build of its own. It
# fails on unconstrained endpoints, unmatched constraints, illegal macros
# and unconnected supplies
ci-flow:
	rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD)/$(LEVEL) FLOW_WORK=$(CI_BUILD)/flow $(CI_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base/3_3_place_gp.odb
	RESULTS_DIR=$(CI_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base LOG_DIR=$(CI_BUILD)/flow/logs/ihp-sg13g2/$(LEVEL)/base \
	    SDC_PATH=$(FLOW_SDC) $(PNR) flow/ci_check.tcl 2>&1 | tee $(CI_BUILD)/ci_check.log

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The netlist of the last CI flow against the RTL, scan held off
equivalence:
	@test -s $(CI_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base/3_3_place_gp.odb || { echo "run make ci-flow first"; exit 1; }
	$(call equivalence,$(CI_BUILD),$(TOP),$(RTL_FILES))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: doc/layout_$(LEVEL).png

doc/layout_$(LEVEL).png: $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO)/6_final.def IMAGE_FILE=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

FORCE:

# ==============================================================================
# Own checks
# ==============================================================================

# Checks of the routed results that sign-off does not make. Each reads what
# the flow left and fails on a missing input, so that none passes by
# default. They read the final layout of the level's release and keep
# their results in folders named after level and release.

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Release 5.1 holds the three layouts: the base part (r77), judged at the
# 135 MHz grade, whose clock draws the most power and leaves the least
# slack, Tundra-TFM-D (r78) and Tundra-TFM-S (r79), each at its only grade.
# Earlier releases' layouts are built by make release-N.
RELEASE_tfm              = 5.1
RELEASE_tfm_deep         = 5.1
RELEASE_tfm_square       = 5.1
RELEASE_SIGNOFF_tfm      = tfm135
RELEASE_SIGNOFF_tfm_deep = tfm_deep
RELEASE_SIGNOFF_tfm_square = tfm_square
RELEASE_LAYOUT_tfm       = r77
RELEASE_LAYOUT_tfm_deep  = r78
RELEASE_LAYOUT_tfm_square = r79
CHECKS_tfm               = build/checks/tfm/5.1
CHECKS_tfm_deep          = build/checks/tfm_deep/5.1
CHECKS_tfm_square        = build/checks/tfm_square/5.1
CHECK_GRADE_tfm          = 135
CHECK_GRADE_tfm_deep     = 115
CHECK_GRADE_tfm_square   = 115
PART_tfm                 = Tundra-TFM
PART_tfm_deep            = Tundra-TFM-D
PART_tfm_square          = Tundra-TFM-S
REVISION_tfm             = 4.0
REVISION_tfm_deep        = 3.0
REVISION_tfm_square      = 4.0
IDENT_tfm                = 0x7F34
IDENT_tfm_deep           = 0x7F41
IDENT_tfm_square         = 0x7F51
IDCODE_tfm               = 0x40F31001
IDCODE_tfm_deep          = 0x10F32001
IDCODE_tfm_square        = 0x10F33001
DEPTH_tfm                = 256
DEPTH_tfm_deep           = 512
DEPTH_tfm_square         = 256
CORE_PREFIX_tfm          =
CORE_PREFIX_tfm_deep     = u_tfm.
CORE_PREFIX_tfm_square   = u_tfm.
MACRO_MODEL_tfm          = tb/sram_model.sv
MACRO_MODEL_tfm_deep     = tb/sram_model_1024.sv
MACRO_MODEL_tfm_square   = tb/sram_model.sv

ifeq ($(RELEASE_$(LEVEL)),)
$(error the own checks have no settings for level $(LEVEL))
endif

RELEASE         = $(RELEASE_$(LEVEL))
RELEASE_RESULTS = $(ECO)
RELEASE_SIGNOFF = $(RELEASE_SIGNOFF_$(LEVEL))
RELEASE_LAYOUT ?= $(RELEASE_LAYOUT_$(LEVEL))
RELEASE_BENCH   = tb/tfm_tb.sv
PART            = $(PART_$(LEVEL))
DEPTH           = $(DEPTH_$(LEVEL))
CORE_PREFIX     = $(CORE_PREFIX_$(LEVEL))
MACRO_MODEL     = $(MACRO_MODEL_$(LEVEL))

CHECK_RESULTS ?= $(RELEASE_RESULTS)

# The 135 MHz grade has func and mbist files of its own; shift and capture
# are shared by every grade
CHECK_GRADE  = $(CHECK_GRADE_$(LEVEL))
CHECK_PERIOD = $(shell sed -n 's/^set clk_period *//p' constraints/grade_$(CHECK_GRADE).tcl)
mode_sdc     = constraints/$(1)$(if $(filter func mbist,$(1)),$(filter 135,$(CHECK_GRADE))).sdc
FINAL_NETLIST  = $(CHECK_RESULTS)/6_final.v
FINAL_DEF      = $(CHECK_RESULTS)/6_final.def
FINAL_ODB      = $(CHECK_RESULTS)/6_final.odb
FINAL_SDC      = $(CHECK_RESULTS)/6_final.sdc
FINAL_SPEF     = $(CHECK_RESULTS)/6_final.spef
CHECKS         = $(CHECKS_$(LEVEL))
BAD            = tests/cases/checks_bad

# The outline's bad case takes a core shrunk from the level's own outline
SHRUNK_CORE_tfm      = $(BAD)/shrunk_core.txt
SHRUNK_CORE_tfm_deep = $(BAD)/shrunk_core_deep.txt
SHRUNK_CORE_tfm_square = $(BAD)/shrunk_core_square.txt
SHRUNK_CORE          = $(shell sed -n 's/^core //p' $(SHRUNK_CORE_$(LEVEL)))

# TopMetal1 straps of each supply trunk, one source each at a tap
TRUNK_STRAPS = $(shell sed -n 's/^export TFM_TRUNK_STRAPS *= *//p' flow/level_$(LEVEL).mk)

# Top, macro and depth that the netlist harnesses drive
NETLIST_LEVEL = --top $(TOP) --macro $(MACRO) --model $(MACRO_MODEL) --prefix '$(CORE_PREFIX)' --depth $(DEPTH)

# Lead of the macro clock pins over each pair's launching registers at both
# corners, as the clock tree is built, and its tolerance where the flow
# states one
MACRO_LEAD      = $(shell sed -n 's/^export TFM_MACRO_LEAD *= *//p' flow/config.mk)
MACRO_LEAD_FAST = $(shell sed -n 's/^export TFM_MACRO_LEAD_FAST *= *//p' flow/config.mk)
MACRO_TOLERANCE = $(shell sed -n 's/^export TFM_MACRO_LEAD_TOLERANCE *= *//p' flow/config.mk)
MACRO_BOUNDS    = --lead $(MACRO_LEAD) --lead-fast $(MACRO_LEAD_FAST) $(if $(MACRO_TOLERANCE),--tolerance $(MACRO_TOLERANCE))

.PHONY: checks checks-bad check-scan-shift check-mbist check-reset check-ir-peak check-clocks \
        check-chains check-utilization check-macro-access \
        check-scan-shift-bad check-mbist-bad check-reset-bad check-ir-peak-bad check-clocks-bad \
        check-chains-bad check-utilization-bad check-macro-access-bad \
        check-macro-enable-bad check-macro-data-bad check-macro-address-bad check-ir-taps-bad \
        check-signoff-compare-slacks-bad check-signoff-compare-figures-bad check-signoff-compare-role-bad \
        exception-table check-exception-table-bad

checks: check-chains check-scan-shift check-mbist check-reset check-macro-access check-utilization \
        check-ir-peak check-drop-split check-clocks check-mode-power exception-table

checks-bad: check-chains-bad check-scan-shift-bad check-mbist-bad check-reset-bad check-macro-access-bad \
            check-utilization-bad check-ir-peak-bad check-drop-split-bad check-ir-taps-bad check-ir-period-bad check-clocks-bad check-drop-map-bad \
            check-outline-bad check-synth-bad check-mode-power-bad check-exception-table-bad \
            check-signoff-compare-slacks-bad check-signoff-compare-figures-bad check-signoff-compare-role-bad

# A bad case passes when its check fails and names the fault it was given
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(1) > $(CHECKS)/$@.log 2>&1; then \
	    cat $(CHECKS)/$@.log; echo "$@: the check passed a bad input"; exit 1; fi
	@cat $(CHECKS)/$@.log
	@grep -q -- "$(2)" $(CHECKS)/$@.log || { echo "$@: the check failed, but not on '$(2)'"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"
endef

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

check-chains:
	python3 scripts/scan_chains.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) --macro $(MACRO) --prefix '$(CORE_PREFIX)'

check-chains-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/scan_list.py --chains $(CHAINS) --edits $(BAD)/chain_list.txt --out $(CHECKS)/bad/chains.txt
	$(call expect_failure,python3 scripts/scan_chains.py --netlist $(FINAL_NETLIST) --chains $(CHECKS)/bad/chains.txt \
	    --macro $(MACRO) --prefix '$(CORE_PREFIX)',without a lockup latch)

check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) \
	    --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/scan_shift

check-scan-shift-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/netlist_edit.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) \
	    --edits $(BAD)/broken_chain.txt --out $(CHECKS)/bad/broken_chain.v --prefix '$(CORE_PREFIX)'
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/bad/broken_chain.v --chains $(CHAINS) \
	    --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/bad/scan_shift,FAULT .* chain 5:)

# ------------------------------------------------------------------------------
# MBIST, reset and macro access in simulation
# ------------------------------------------------------------------------------

# Every macro good, then a stuck cell in macro 9 that MBIST_STATUS must name
check-mbist:
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/mbist \
	    --period $(CHECK_PERIOD)
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/mbist \
	    --period $(CHECK_PERIOD) --faulty 0200

check-mbist-bad:
	$(call expect_failure,python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/mbist --period $(CHECK_PERIOD) --faulty $(shell sed -n 's/^faulty //p' $(BAD)/mbist_faulty_macro.txt) \
	    --expect 0000,macro 9 failed)

check-reset:
	python3 scripts/reset_sim.py --design $(DESIGN) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/reset --period $(CHECK_PERIOD)
	python3 scripts/reset_sim.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/reset \
	    --period $(CHECK_PERIOD)

check-reset-bad:
	@mkdir -p $(CHECKS)/bad
	patch -s -o - rtl/tfm_mbist.sv < $(BAD)/unreset_mbist_active.patch > $(CHECKS)/bad/tfm_mbist.sv
	$(call expect_failure,python3 scripts/reset_sim.py --design $(DESIGN) --replace $(CHECKS)/bad/tfm_mbist.sv \
	    --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/bad/reset --period $(CHECK_PERIOD),s_ready unknown)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-utilization:
	python3 scripts/utilization.py --def $(FINAL_DEF)

# A macro of the level's own in a core that it overfills
OVER_FULL_tfm      = $(BAD)/over_full.def
OVER_FULL_tfm_deep = $(BAD)/over_full_deep.def
OVER_FULL_tfm_square = $(BAD)/over_full.def

check-utilization-bad:
	$(call expect_failure,python3 scripts/utilization.py --def $(OVER_FULL_$(LEVEL)),utilization: FAIL)

# Imaging and the all-write element of MBIST, each with the activity of a
# window of its run on the netlist. Each target simulates into a folder of
# its own, so that they can run together. The MBIST window is raised to the
# power that sign-off measured where that is higher, and SIGNOFF_REPORT names
# the report of the whole sign-off run that `make signoff` makes.
SIGNOFF_REPORT ?= build/signoff/$(RELEASE_SIGNOFF)/report.json

check-ir-peak:
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/ir_peak/activity --period $(CHECK_PERIOD)
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/ir_peak/activity --vcd $(CHECKS)/ir_peak/activity/mbist.vcd --period $(CHECK_PERIOD)
	python3 scripts/ir_peak.py --straps $(TRUNK_STRAPS) --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) --period $(CHECK_PERIOD) \
	    --activity imaging=$(CHECKS)/ir_peak/activity/imaging.vcd \
	    --activity mbist=$(CHECKS)/ir_peak/activity/mbist.vcd --signoff-report $(SIGNOFF_REPORT) \
	    --pnr '$(CHECK_PNR)' --out $(CHECKS)/ir_peak

check-ir-peak-bad:
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/ir_peak/activity --period $(CHECK_PERIOD)
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/ir_peak/activity --vcd $(CHECKS)/bad/ir_peak/activity/mbist.vcd --period $(CHECK_PERIOD)
	$(call expect_failure,python3 scripts/ir_peak.py --straps $(TRUNK_STRAPS) --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) --period $(CHECK_PERIOD) \
	    --activity imaging=$(CHECKS)/bad/ir_peak/activity/imaging.vcd \
	    --activity mbist=$(CHECKS)/bad/ir_peak/activity/mbist.vcd --signoff-report $(SIGNOFF_REPORT) \
	    --pnr '$(CHECK_PNR)' --out $(CHECKS)/bad/ir_peak \
	    --edit $(BAD)/ir_one_tap.tcl,ir peak: FAIL in imaging and mbist)

# ------------------------------------------------------------------------------
# Drop split
# ------------------------------------------------------------------------------

# Drop of each rail of the drop check's solves split by layer and region,
# with the chain from the tap to each worst node. It reads the folder that
# check-ir-peak leaves and the layout that the check solved.
DROP_SPLIT = python3 scripts/drop_split.py --db $(FINAL_ODB) --pnr '$(CHECK_PNR)' --straps $(TRUNK_STRAPS)

check-drop-split:
	$(DROP_SPLIT) --checks $(CHECKS)/ir_peak --out $(CHECKS)/drop_split

# The check's solves with one current file cut short after a whole row. The
# other files are linked, so the check's own folder stays as it is.
DROP_CUT      = $(BAD)/drop_split_cut.txt
DROP_CUT_FILE = $(shell sed -n 's/^file //p' $(DROP_CUT))
DROP_CUT_ROWS = $(shell sed -n 's/^rows //p' $(DROP_CUT))

check-drop-split-bad:
	@rm -rf $(CHECKS)/bad/drop_split
	@for workload in imaging mbist; do mkdir -p $(CHECKS)/bad/drop_split/ir_peak/$$workload && \
	    ln -s $(abspath $(CHECKS)/ir_peak/$$workload)/* $(CHECKS)/bad/drop_split/ir_peak/$$workload/; done
	@rm $(CHECKS)/bad/drop_split/ir_peak/$(DROP_CUT_FILE)
	@head -n $$(($(DROP_CUT_ROWS) + 1)) $(CHECKS)/ir_peak/$(DROP_CUT_FILE) > $(CHECKS)/bad/drop_split/ir_peak/$(DROP_CUT_FILE)
	$(call expect_failure,$(DROP_SPLIT) --checks $(CHECKS)/bad/drop_split/ir_peak --out $(CHECKS)/bad/drop_split/out,which holds $(DROP_CUT_ROWS) pieces)

.PHONY: check-drop-split check-drop-split-bad

check-clocks:
	python3 scripts/clock_skew.py --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) \
	    --pnr '$(CHECK_PNR)' --out $(CHECKS)/clocks $(MACRO_BOUNDS)

check-clocks-bad:
	$(call expect_failure,python3 scripts/clock_skew.py --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) \
	    --pnr '$(CHECK_PNR)' --out $(CHECKS)/bad/clocks $(MACRO_BOUNDS) --edit $(BAD)/macro_clock_on_leaf.tcl,clock skew: FAIL)

# Power of the final netlist with its SPEF in five windows: imaging,
# acquisition, the MBIST all-write element, scan shift and idle. The MBIST
# window is a reference that must give the power that sign-off measured at
# the grade. OpenROAD's power engine runs them, because the place-and-route
# tool's engine books a flop's clock-pin energy at half.
MODE_POWER     = $(CHECKS)/mode_power
MODE_ACTIVITY  = $(MODE_POWER)/activity
MODE_SIGNOFF   = build/signoff/$(RELEASE_SIGNOFF)/report.json
MODE_OPEN_ROAD = openroad -no_init -no_splash -threads 4 -exit
MODE_CHECK     = python3 scripts/mode_power.py --def $(FINAL_DEF) --constraints constraints --grade $(CHECK_GRADE) \
                 --period $(CHECK_PERIOD) --spef $(FINAL_SPEF) --signoff-report $(MODE_SIGNOFF) \
                 --openroad '$(MODE_OPEN_ROAD)' --unit $(CORE_PREFIX)u_tof
mode_dumps     = $(foreach window,imaging acquisition mbist shift idle,--activity $(window)=$(1)/$(window).vcd)

.PHONY: check-mode-power check-mode-power-bad check-mode-power-idle-bad check-mode-power-acquisition-bad \
        check-mode-power-unit-bad

check-mode-power:
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(MODE_ACTIVITY) --period $(CHECK_PERIOD)
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(MODE_ACTIVITY) --period $(CHECK_PERIOD) --window acquisition
	python3 scripts/mode_activity.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(MODE_ACTIVITY) --period $(CHECK_PERIOD)
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(MODE_ACTIVITY) --vcd $(MODE_ACTIVITY)/mbist.vcd --period $(CHECK_PERIOD)
	$(MODE_CHECK) $(call mode_dumps,$(MODE_ACTIVITY)) --out $(MODE_POWER)

# The idle window's dump is missing, and then the acquisition window's, each
# from a folder that holds the other four, and then a unit without cells
check-mode-power-bad: check-mode-power-idle-bad check-mode-power-acquisition-bad check-mode-power-unit-bad

check-mode-power-unit-bad:
	@rm -rf $(CHECKS)/bad/mode_power_unit && mkdir -p $(CHECKS)/bad/mode_power_unit
	$(call expect_failure,$(MODE_CHECK) --unit $(CORE_PREFIX)u_absent $(call mode_dumps,$(MODE_ACTIVITY)) \
	    --out $(CHECKS)/bad/mode_power_unit,holds no cells of unit $(CORE_PREFIX)u_absent)

check-mode-power-idle-bad check-mode-power-acquisition-bad: check-mode-power-%-bad:
	@rm -rf $(CHECKS)/bad/mode_power_$* && mkdir -p $(CHECKS)/bad/mode_power_$*
	@for window in imaging acquisition mbist shift idle; do [ $$window = $* ] || \
	    ln -sf $(abspath $(MODE_ACTIVITY))/$$window.vcd $(CHECKS)/bad/mode_power_$*/$$window.vcd; done
	$(call expect_failure,$(MODE_CHECK) $(call mode_dumps,$(CHECKS)/bad/mode_power_$*) \
	    --out $(CHECKS)/bad/mode_power_$*,bad/mode_power_$*/$*.vcd is missing)

# A word and its complement written to an address and its complement and
# read back through each macro's functional port, two loads of three
# capture cycles. Every functional pin must be seen at 0 and 1.
check-macro-access:
	python3 scripts/macro_access.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) \
	    --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/macro_access

# A_MEN of macro 5 tied low, A_DIN[5] of macro 5 stuck at 0 and A_ADDR[3]
# of macro 11 stuck at 1, each in a netlist and a log of its own
check-macro-access-bad: check-macro-enable-bad check-macro-data-bad check-macro-address-bad

check-macro-enable-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/netlist_edit.py --netlist $(FINAL_NETLIST) --edits $(BAD)/dead_macro_enable.txt \
	    --out $(CHECKS)/bad/dead_macro_enable.v --prefix '$(CORE_PREFIX)'
	$(call expect_failure,python3 scripts/macro_access.py --netlist $(CHECKS)/bad/dead_macro_enable.v \
	    --chains $(CHAINS) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/bad/macro_access,macro  5  FAIL)

check-macro-data-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/netlist_edit.py --netlist $(FINAL_NETLIST) --edits $(BAD)/stuck_macro_data.txt \
	    --out $(CHECKS)/bad/stuck_macro_data.v --prefix '$(CORE_PREFIX)'
	$(call expect_failure,python3 scripts/macro_access.py --netlist $(CHECKS)/bad/stuck_macro_data.v \
	    --chains $(CHAINS) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/bad/macro_data,macro  5  FAIL.*A_DIN\[5\])

check-macro-address-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/netlist_edit.py --netlist $(FINAL_NETLIST) --edits $(BAD)/stuck_macro_address.txt \
	    --out $(CHECKS)/bad/stuck_macro_address.v --prefix '$(CORE_PREFIX)'
	$(call expect_failure,python3 scripts/macro_access.py --netlist $(CHECKS)/bad/stuck_macro_address.v \
	    --chains $(CHAINS) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) --out $(CHECKS)/bad/macro_address,macro 11  FAIL.*A_ADDR\[3\] at 1)

# The imaging window alone, solved at nine tenths of the power that the
# check states, so that only the rule that the taps carry P/V within 1% fails
check-ir-taps-bad:
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/ir_taps/activity --period $(CHECK_PERIOD)
	$(call expect_failure,python3 scripts/ir_peak.py --straps $(TRUNK_STRAPS) --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) --period $(CHECK_PERIOD) \
	    --activity imaging=$(CHECKS)/bad/ir_taps/activity/imaging.vcd --pnr '$(CHECK_PNR)' \
	    --out $(CHECKS)/bad/ir_taps --edit $(BAD)/ir_power_short.tcl,taps carry [0-9.]* mA. not P/V)

# Both windows simulated at the period of one grade while the check is
# given the other's (115 and 135 MHz at tfm, the reverse at tfm_deep), so
# that only the window period fails
IR_PERIOD_BAD_tfm      = $(BAD)/ir_window_period.txt
IR_PERIOD_BAD_tfm_deep = $(BAD)/ir_window_period_deep.txt
IR_PERIOD_BAD_tfm_square = $(BAD)/ir_window_period_deep.txt
IR_PERIOD_BAD          = $(IR_PERIOD_BAD_$(LEVEL))

check-ir-period-bad:
	python3 scripts/imaging_activity.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/ir_period/activity --period $(shell sed -n 's/^window //p' $(IR_PERIOD_BAD))
	python3 scripts/mbist_sim.py --netlist $(FINAL_NETLIST) --simulator '$(SIM_COMMAND)' $(NETLIST_LEVEL) \
	    --out $(CHECKS)/bad/ir_period/activity --vcd $(CHECKS)/bad/ir_period/activity/mbist.vcd \
	    --period $(shell sed -n 's/^window //p' $(IR_PERIOD_BAD))
	$(call expect_failure,python3 scripts/ir_peak.py --straps $(TRUNK_STRAPS) --db $(FINAL_ODB) --sdc $(FINAL_SDC) --spef $(FINAL_SPEF) \
	    --period $(shell sed -n 's/^check //p' $(IR_PERIOD_BAD)) \
	    --activity imaging=$(CHECKS)/bad/ir_period/activity/imaging.vcd \
	    --activity mbist=$(CHECKS)/bad/ir_period/activity/mbist.vcd \
	    --pnr '$(CHECK_PNR)' --out $(CHECKS)/bad/ir_period,ir peak: FAIL. window period of imaging and mbist)

.PHONY: check-ir-period-bad

# ------------------------------------------------------------------------------
# Sign-off comparison
# ------------------------------------------------------------------------------

# A report with the func figures and a slacks file that is not there, then
# a report without the func figures and a slacks file that is good
check-signoff-compare-slacks-bad:
	@test ! -e $(BAD)/signoff_slacks_absent.tsv || { echo "$(BAD)/signoff_slacks_absent.tsv must not exist"; exit 1; }
	$(call expect_failure,python3 scripts/signoff_compare.py --report $(BAD)/signoff_report_func.json --mode func \
	    --slacks slow=$(BAD)/signoff_slacks_absent.tsv,signoff_slacks_absent.tsv is missing)

check-signoff-compare-figures-bad:
	$(call expect_failure,python3 scripts/signoff_compare.py --report $(BAD)/signoff_report_no_func.json --mode func \
	    --slacks slow=$(BAD)/signoff_slacks_slow.tsv,has 0 figures for setup in func)

# A slacks file with a check that the comparison does not count, which must
# stop it rather than fall out of the worst figure
check-signoff-compare-role-bad:
	$(call expect_failure,python3 scripts/signoff_compare.py --report $(BAD)/signoff_report_func.json --mode func \
	    --slacks slow=$(BAD)/signoff_slacks_role.tsv,has a check that is not counted)

# ------------------------------------------------------------------------------
# Timing exceptions
# ------------------------------------------------------------------------------

# Endpoints, clocks and reason of every exception of the four modes, on the
# final layout. Endpoints that an exception takes away inside one clock need
# a cover from scripts/exception_covers.tsv, which may name the flow's
# constraints. The totals are compared with SIGNOFF_REPORT.
EXCEPTIONS       = $(CHECKS)/exceptions
EXCEPTION_LAYOUT ?= $(RELEASE_LAYOUT)
EXCEPTION_ARGS   = --db $(FINAL_ODB) --spef $(FINAL_SPEF) --pnr '$(CHECK_PNR)' --covers scripts/exception_covers.tsv \
                   --bench $(RELEASE_BENCH) --layout $(EXCEPTION_LAYOUT)

exception-table:
	@test -n "$(EXCEPTION_LAYOUT)" || { echo "exception-table: RELEASE_LAYOUT names no layout of level $(LEVEL)"; exit 1; }
	@mkdir -p $(EXCEPTIONS)
	python3 scripts/exception_table.py $(EXCEPTION_ARGS) $(foreach mode,func shift capture mbist,--mode $(mode)=$(call mode_sdc,$(mode))) \
	    --reference flow=$(FLOW_SDC) --signoff-report $(SIGNOFF_REPORT) --out $(EXCEPTIONS) \
	    | tee $(EXCEPTIONS)/report.txt

# func with a false path that matches nothing and a multicycle path without
# a reason, beside the other modes as they are
check-exception-table-bad:
	$(call expect_failure,python3 scripts/exception_table.py $(EXCEPTION_ARGS) --mode func=$(BAD)/exceptions_bad.sdc \
	    $(foreach mode,shift capture mbist,--mode $(mode)=$(call mode_sdc,$(mode))) --reference flow=$(FLOW_SDC) \
	    --out $(CHECKS)/bad/exceptions,1 matching nothing. 1 without a reason)

# ==============================================================================
# Continuous integration, hand-off and sign-off
# ==============================================================================

CI_RESULTS = $(CI_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base
CI_DEF     = $(CI_BUILD)/placed.def
HANDOFF    = build/handoff/$(RELEASE)/$(LEVEL)

# What CI runs, in this order
test: model-test bench-check bench-check-135 bench-wrap-bad bench-clamp-bad bench-random-clamp-bad bench-release-5.0-bad \
      bench-count-check bench-status-reset-bad bench-ring-bypass-bad bench-count-clear-bad bench-lockstep bench-lockstep-bad \
      bench-lockstep-deep bench-lockstep-square ci-flow equivalence ci-early ci-floorplan check-floorplan-bad check-outline-bad \
      check-reset-bad check-utilization-bad ci-derivatives

# The deep-capture part's bench, its flow through global placement with the
# same checks, the early sign-off of its placed DEF, the equivalence of its
# netlist and the floorplan and scan check, in builds of its own
ci-deep:
	$(MAKE) --no-print-directory LEVEL=tfm_deep bench-check-deep ci-flow equivalence ci-early ci-floorplan

# The same for the square-outline part
ci-square:
	$(MAKE) --no-print-directory LEVEL=tfm_square bench-check-square ci-flow equivalence ci-early ci-floorplan \
	    check-floorplan-columns-bad

# Both derivatives side by side at half the threads each, their output in
# logs under build/ that are printed when both have ended
ci-derivatives:
	@mkdir -p build
	status=0; \
	for level in deep square; do \
	    { $(MAKE) --no-print-directory ci-$$level THREADS=$$(( ($(THREADS) + 1) / 2 )) > build/ci_$$level.log 2>&1; \
	      echo $$? > build/ci_$$level.status; } & \
	done; \
	wait; \
	for level in deep square; do \
	    echo "==== ci-$$level"; cat build/ci_$$level.log; \
	    test "$$(cat build/ci_$$level.status)" = 0 || { echo "ci-derivatives: ci-$$level failed"; status=1; }; \
	done; \
	exit $$status

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_grades.py

bench-check:
	signoff run signoff/tfm.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The bench at the 135 MHz grade's clock, at the deep-capture part and at
# the square-outline part
bench-check-135:
	signoff run signoff/tfm135.toml -j $(THREADS) --only design,bench --out build/signoff_ci_135

bench-check-deep:
	signoff run signoff/tfm_deep.toml -j $(THREADS) --only design,bench --out build/signoff_ci_deep

bench-check-square:
	signoff run signoff/tfm_square.toml -j $(THREADS) --only design,bench --out build/signoff_ci_square

# Detailed placement after the CI flow, so that the DEF is legal, and the
# early check of each sign-off level of the layout on it, so that every
# grade's constraints and taps are judged before routing
ci-early:
	@test -s $(CI_RESULTS)/3_3_place_gp.odb || { echo "run make ci-flow first"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD)/$(LEVEL) FLOW_WORK=$(CI_BUILD)/flow $(CI_RESULTS)/3_place.odb
	RESULTS_DIR=$(CI_RESULTS) DEF_OUT=$(CI_DEF) $(PNR) flow/write_def.tcl
	for level in $(SIGNOFF_LEVELS_$(LEVEL)); do \
	    signoff run signoff/$$level.toml -j $(THREADS) --early $(CI_DEF) --out build/signoff_ci_early_$$level || exit 1; \
	done

ci-floorplan:
	python3 scripts/check_floorplan.py --def $(CI_DEF) --config flow/config.mk --level flow/level_$(LEVEL).mk \
	    --chains $(CI_RESULTS)/scan_chains.txt

# Views for chip integration from the final layout of the level, named
# after its top. One extraction by OpenROAD, whose extractor sign-off uses,
# gives the SPEF of both corners, and each corner's Liberty view is written
# from its own SPEF in a session of its own, with the clocks of the grade
# that the checks judge. Each mode's SDC of every grade of the level is
# written without sources or variables and must give every endpoint at both
# corners the slack that the project's SDC gives. The comparison must also
# fail on a copy whose port budgets lost their reference pins. func of each
# grade is then read back one corner a session against the figures of that
# grade's sign-off report, which must exist, and a difference over 10 ps is
# reported, not failed.
OPEN_ROAD              = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_MODES_tfm      = func shift capture mbist func135 mbist135
HANDOFF_MODES_tfm_deep = func shift capture mbist
HANDOFF_MODES_tfm_square = func shift capture mbist
HANDOFF_FUNC_tfm       = tfm:func tfm135:func135
HANDOFF_FUNC_tfm_deep  = tfm_deep:func
HANDOFF_FUNC_tfm_square  = tfm_square:func
HANDOFF_MODES          = $(HANDOFF_MODES_$(LEVEL))
HANDOFF_FUNC           = $(HANDOFF_FUNC_$(LEVEL))
HANDOFF_ENV            = HANDOFF_DIR=$(HANDOFF) HANDOFF_TOP=$(TOP)

handoff: HANDOFF_WORK = build/handoff_work/$(RELEASE)/$(LEVEL)
handoff: $(RELEASE_RESULTS)/6_final.gds
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	RESULTS_DIR=$(RELEASE_RESULTS) $(HANDOFF_ENV) WORK_DIR=$(HANDOFF_WORK) $(OPEN_ROAD) flow/handoff_extract.tcl
	for corner in slow fast; do \
	    RESULTS_DIR=$(RELEASE_RESULTS) $(HANDOFF_ENV) CORNER=$$corner GRADE=$(CHECK_GRADE) $(PNR) flow/handoff.tcl || exit 1; \
	done
	cp $(RELEASE_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	for mode in $(HANDOFF_MODES); do \
	    RESULTS_DIR=$(RELEASE_RESULTS) $(HANDOFF_ENV) MODE=$$mode $(PNR) flow/handoff_sdc.tcl || exit 1; \
	    for sdc in constraints/$$mode.sdc $(HANDOFF)/$(TOP)_$$mode.sdc; do \
	        $(HANDOFF_ENV) CORNERS="slow fast" SDC=$$sdc SLACKS=$(HANDOFF_WORK)/$$(basename $$sdc .sdc).tsv \
	            $(PNR) flow/handoff_timing.tcl || exit 1; \
	    done; \
	    python3 scripts/sdc_readback.py --mode $$mode --project $(HANDOFF_WORK)/$$mode.tsv \
	        --handoff $(HANDOFF_WORK)/$(TOP)_$$mode.tsv | tee $(HANDOFF_WORK)/readback_$$mode.txt || exit 1; \
	done
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF)/$(TOP)_func.sdc > $(HANDOFF_WORK)/unreferenced.sdc
	$(HANDOFF_ENV) CORNERS="slow fast" SDC=$(HANDOFF_WORK)/unreferenced.sdc \
	    SLACKS=$(HANDOFF_WORK)/unreferenced.tsv $(PNR) flow/handoff_timing.tcl
	@if python3 scripts/sdc_readback.py --mode func --project $(HANDOFF_WORK)/func.tsv \
	        --handoff $(HANDOFF_WORK)/unreferenced.tsv > $(HANDOFF_WORK)/unreferenced.txt 2>&1; then \
	    echo "handoff: the read-back passed an SDC without reference pins"; exit 1; fi
	@grep -q 'sdc read-back: FAIL in func' $(HANDOFF_WORK)/unreferenced.txt || { \
	    cat $(HANDOFF_WORK)/unreferenced.txt; echo "handoff: the read-back failed, but not on the slacks"; exit 1; }
	@echo "handoff: the read-back failed an SDC without reference pins, as it must"
	for pair in $(HANDOFF_FUNC); do \
	    level=$${pair%%:*}; mode=$${pair##*:}; \
	    for corner in slow fast; do \
	        $(HANDOFF_ENV) CORNERS=$$corner SDC=$(HANDOFF)/$(TOP)_$$mode.sdc \
	            SLACKS=$(HANDOFF_WORK)/signoff_$${level}_$$corner.tsv $(PNR) flow/handoff_timing.tcl || exit 1; \
	    done; \
	    python3 scripts/signoff_compare.py --report build/signoff/$$level/report.json --mode func \
	        --slacks slow=$(HANDOFF_WORK)/signoff_$${level}_slow.tsv --slacks fast=$(HANDOFF_WORK)/signoff_$${level}_fast.tsv \
	        | tee $(HANDOFF_WORK)/signoff_compare_$$level.txt || exit 1; \
	done

# Every result of a layout from a clean checkout: the sign-off of each of
# its levels, the own checks and bad inputs, the layout reports and the
# speed study, and the hand-off, which reads the sign-off's report and the
# checks' results. All run to the end, and the target fails if any failed.
# SIGNOFF_ARGS takes --release for the release bars.
SIGNOFF_ARGS            ?=
SIGNOFF_JOBS            ?= $(THREADS)
SIGNOFF_LEVELS_tfm      = tfm tfm135
SIGNOFF_LEVELS_tfm_deep = tfm_deep
SIGNOFF_LEVELS_tfm_square = tfm_square

signoff-layout: gds eco
	status=0; \
	for level in $(SIGNOFF_LEVELS_$(LEVEL)); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks checks-bad || status=1; \
	$(MAKE) --no-print-directory reports reports-bad speed-study speed-study-bad || status=1; \
	$(MAKE) --no-print-directory handoff handoff-results || status=1; \
	exit $$status

# The three layouts side by side, since the kit's DRC decks take most of a
# sign-off run on one core each, then the bad benches. Each layout's output
# goes to its log under build/, which is printed when all have ended. The
# sign-off runs share the threads, because each DRC deck holds about 2 GB:
# four runs at three jobs beside two at four ran out of memory, and the
# system stopped one of them
SIGNOFF_LAYOUTS = tfm tfm_deep tfm_square

signoff:
	@mkdir -p build
	status=0; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	    { $(MAKE) --no-print-directory signoff-layout LEVEL=$$layout \
	          SIGNOFF_JOBS=$$(( ($(THREADS) + $(words $(SIGNOFF_LAYOUTS)) - 1) / $(words $(SIGNOFF_LAYOUTS)) )) \
	          > build/signoff_$$layout.log 2>&1; \
	      echo $$? > build/signoff_$$layout.status; } & \
	done; \
	wait; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	    echo "==== layout $$layout"; cat build/signoff_$$layout.log; \
	    test "$$(cat build/signoff_$$layout.status)" = 0 || { echo "signoff: layout $$layout failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory bench-bad || status=1; \
	exit $$status

# ==============================================================================
# Results for the hand-off
# ==============================================================================

# Drop, current density and netlist simulations beside the views of `make
# handoff`, which empties build/handoff, so this runs after it. Every input
# must exist and pass, the checks must be newer than the final layout and
# the views must hold its GDS, or no results are left. IR_SUMMARY is the
# report of check-ir-peak, cut at its verdict, and its drops must be those
# of the solve in the check's folder.
IR_SUMMARY ?= $(CHECKS)/ir_peak/report.txt

handoff-results:
	python3 scripts/handoff_results.py --handoff $(HANDOFF) --layout $(CHECK_RESULTS) --eco $(RELEASE_RESULTS) \
	    --checks $(CHECKS) --summary $(IR_SUMMARY) --signoff-report $(SIGNOFF_REPORT) --top $(TOP) --release $(RELEASE) \
	    --part $(PART) --revision $(REVISION_$(LEVEL)) --ident $(IDENT_$(LEVEL)) --idcode $(IDCODE_$(LEVEL))

# A voltage file cut off in a row, as a solve leaves it when it is stopped
check-drop-map-bad:
	@mkdir -p $(CHECKS)/bad
	@if python3 scripts/drop_map.py --out $(CHECKS)/bad/drop_map.png $(BAD)/drop_map_truncated.voltage.csv \
	        > $(CHECKS)/bad/drop_map.log 2>&1; then \
	    cat $(CHECKS)/bad/drop_map.log; echo "$@: the drop map passed a bad input"; exit 1; fi
	@cat $(CHECKS)/bad/drop_map.log
	@grep -q 'line 10 .* has 4 fields' $(CHECKS)/bad/drop_map.log || { echo "$@: the drop map failed, but not on the cut row"; exit 1; }
	@test ! -e $(CHECKS)/bad/drop_map.png || { echo "$@: the drop map left a picture of its bad input"; exit 1; }
	@echo "$@: the drop map failed on its bad input, as it must"

.PHONY: handoff-results check-drop-map-bad

# ==============================================================================
# Released layouts
# ==============================================================================

# Each released layout is rebuilt from its own commit, checked out in a
# folder of its own, by that commit's `make signoff`: release 1.0 builds its layout,
# release 1.1 builds release 1.0 and then its metal-only ECO, releases
# 2.0, 2.1 and 2.2 build their own layouts, releases 3.0 and 4.0 build
# the layouts of both parts, and releases 5.0 and 5.1 those of all three
# parts.
RELEASE_COMMIT_1.0 = d2208ada003454c6f489972e378783a134d87dc1
RELEASE_COMMIT_1.1 = 086222d2bf84cec4ee2f4634d8221b92c322c7db
RELEASE_COMMIT_2.0 = 516abf171c8a884f92ab2917c13a0e2a201b6e79
RELEASE_COMMIT_2.1 = 63d092b9efc564da1cac904545642e766f18a6d0
RELEASE_COMMIT_2.2 = ab74ce03c4ab3af93e045b235a9f9f07e7ba5a0b
RELEASE_COMMIT_3.0 = c4738a2abfbc2268a395df62c9ece7fa9b04b03e
RELEASE_COMMIT_4.0 = 3f4eea2a0cc3901a4ec9764c23c1aff3a1f21c62
RELEASE_COMMIT_5.0 = 293e2be36fff38f186066d7e8bf2ba9a8ca1aafd
RELEASE_COMMIT_5.1 = 08285e40e1045c40576fad3620dfe4234dcc832d
RELEASES           = build/release

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-4.0 release-5.0 release-5.1

release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-4.0 release-5.0 release-5.1: release-%:
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} 2>/dev/null || \
	    { echo "$@: commit $(RELEASE_COMMIT_$*) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASES)/$* && mkdir -p $(RELEASES)/$*
	git clone -q --shared --no-checkout . $(RELEASES)/$*/src
	git -C $(RELEASES)/$*/src checkout -q --detach $(RELEASE_COMMIT_$*)
	$(MAKE) --no-print-directory -C $(RELEASES)/$*/src signoff THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	    2>&1 | tee $(RELEASES)/$*/signoff.log
