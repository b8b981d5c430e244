# ==============================================================================
# reports.mk                   Spare, scan enable, hold and repair cell reports
# ==============================================================================

# Each report reads one final layout, by default the level's ECO variant,
# and writes to build/reports/NAME/TAG. At tfm, TAG names the release and
# variant of a released layout (1.0-eco) and head-VARIANT otherwise. At
# tfm_deep it names the level and release (tfm_deep-3.0-eco). For a
# released layout, the margin comes from that release's own flow settings.
LAYOUT              ?= $(ECO)
REPORT_TAG_tfm       = $(if $(filter build/release/%,$(LAYOUT)),$(word 3,$(subst /, ,$(LAYOUT))),head)-$(notdir $(LAYOUT))
REPORT_TAG_tfm_deep  = $(LEVEL)-$(RELEASE)-$(notdir $(LAYOUT))
REPORT_TAG_tfm_square = $(LEVEL)-$(RELEASE)-$(notdir $(LAYOUT))
REPORT_TAG          ?= $(REPORT_TAG_$(LEVEL))
REPORT_CONFIG        = $(if $(filter build/release/%,$(LAYOUT)),$(RELEASES)/$(word 3,$(subst /, ,$(LAYOUT)))/src/flow/config.mk,flow/config.mk)
REPORTS              = build/reports
REPORT_WORK          = build/reports_work/$(REPORT_TAG)
REPORT_BAD_tfm       = build/reports_work/bad
REPORT_BAD_tfm_deep  = build/reports_work/$(LEVEL)-bad
REPORT_BAD_tfm_square = build/reports_work/$(LEVEL)-bad
REPORT_BAD           = $(REPORT_BAD_$(LEVEL))
REPORT_MODES         = func mbist shift capture

# Release 1.0's layout stands beside the head's where make release-1.0 has
# built it. The derivative has no earlier layout to compare with.
SPARE_COMPARE_tfm    = $(wildcard $(RELEASES)/1.0/src/$(ECO)/6_final.def)
SPARE_COMPARE       ?= $(SPARE_COMPARE_$(LEVEL))
SPARE_COMPARE_LABEL ?= 1.0-eco
HOLD_MARGIN          = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(REPORT_CONFIG))
REPORT_SPEFS         = --spef slow=$(REPORT_WORK)/$(TOP)_slow.spef --spef fast=$(REPORT_WORK)/$(TOP)_fast.spef

.PHONY: reports reports-bad report-parasitics report-spares report-scan-enable report-hold-buffers \
        report-repair-buffers report-spares-bad report-scan-enable-bad report-hold-buffers-bad \
        report-repair-buffers-bad report-repair-silent-bad report-path-groups report-path-groups-bad

reports: report-spares report-scan-enable report-hold-buffers report-repair-buffers report-path-groups

reports-bad: report-spares-bad report-scan-enable-bad report-hold-buffers-bad report-repair-buffers-bad \
             report-repair-silent-bad report-path-groups-bad

# A bad case passes when its report fails and names the fault it was given
define report_failure
	@mkdir -p $(REPORT_BAD)
	@if $(1) > $(REPORT_BAD)/$@.log 2>&1; then \
	    cat $(REPORT_BAD)/$@.log; echo "$@: the report passed a bad input"; exit 1; fi
	@cat $(REPORT_BAD)/$@.log
	@grep -q -- "$(2)" $(REPORT_BAD)/$@.log || { echo "$@: the report failed, but not on '$(2)'"; exit 1; }
	@echo "$@: the report failed on its bad input, as it must"
endef

# ------------------------------------------------------------------------------
# Corner parasitics
# ------------------------------------------------------------------------------

# The layout's DEF is extracted with sign-off's extractor, as for the
# hand-off views, each time a report needs it
report-parasitics:
	@test -s $(LAYOUT)/6_final.def || { echo "$(LAYOUT)/6_final.def is missing"; exit 1; }
	@mkdir -p $(REPORT_WORK)
	REPORT_LAYOUT=$(LAYOUT) REPORT_WORK=$(REPORT_WORK) REPORT_TOP=$(TOP) $(MODE_OPEN_ROAD) scripts/corner_parasitics.tcl \
	    > $(REPORT_WORK)/parasitics.log 2>&1 || { tail -20 $(REPORT_WORK)/parasitics.log; exit 1; }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

report-spares:
	python3 scripts/spare_distance.py --def $(LAYOUT)/6_final.def --label $(REPORT_TAG) --prefix '$(CORE_PREFIX)' \
	    $(if $(SPARE_COMPARE),--compare $(SPARE_COMPARE) --compare-label $(SPARE_COMPARE_LABEL)) \
	    --out $(REPORTS)/spares/$(REPORT_TAG)

# The DEF cut off before the end of its components
report-spares-bad:
	@mkdir -p $(REPORT_BAD)
	sed '/^END COMPONENTS/,$$d' $(LAYOUT)/6_final.def > $(REPORT_BAD)/unclosed.def
	$(call report_failure,python3 scripts/spare_distance.py --def $(REPORT_BAD)/unclosed.def --prefix '$(CORE_PREFIX)' \
	    --out $(REPORT_BAD)/spares,has no complete COMPONENTS section)

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

report-scan-enable: report-parasitics
	python3 scripts/scan_enable.py --db $(LAYOUT)/6_final.odb $(REPORT_SPEFS) \
	    --sdc shift=constraints/shift.sdc --sdc capture=constraints/capture.sdc \
	    --pnr '$(CHECK_PNR)' --out $(REPORTS)/scan_enable/$(REPORT_TAG)

# Capture without its port budgets, which leaves scan_en untimed
report-scan-enable-bad: report-parasitics
	@mkdir -p $(REPORT_BAD)
	sed '/ports_test.tcl/d' constraints/capture.sdc > $(REPORT_BAD)/capture_unbudgeted.sdc
	$(call report_failure,python3 scripts/scan_enable.py --db $(LAYOUT)/6_final.odb $(REPORT_SPEFS) \
	    --sdc capture=$(REPORT_BAD)/capture_unbudgeted.sdc --pnr '$(CHECK_PNR)' \
	    --out $(REPORT_BAD)/scan_enable,scan_en starts no timed setup path in capture)

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

report-hold-buffers: report-parasitics
	@test -n "$(HOLD_MARGIN)" || { echo "$(REPORT_CONFIG) gives no HOLD_SLACK_MARGIN"; exit 1; }
	python3 scripts/hold_buffers.py --db $(LAYOUT)/6_final.odb $(REPORT_SPEFS) \
	    $(foreach mode,$(REPORT_MODES),--sdc $(mode)=$(call mode_sdc,$(mode))) --margin $(HOLD_MARGIN) \
	    --pnr '$(CHECK_PNR)' --out $(REPORTS)/hold_buffers/$(REPORT_TAG)

# The fast corner's parasitics cut off halfway
report-hold-buffers-bad: report-parasitics
	@mkdir -p $(REPORT_BAD)
	head -c $$(($$(stat -c %s $(REPORT_WORK)/$(TOP)_fast.spef) / 2)) $(REPORT_WORK)/$(TOP)_fast.spef \
	    > $(REPORT_BAD)/cut_fast.spef
	$(call report_failure,python3 scripts/hold_buffers.py --db $(LAYOUT)/6_final.odb \
	    --spef slow=$(REPORT_WORK)/$(TOP)_slow.spef --spef fast=$(REPORT_BAD)/cut_fast.spef \
	    --sdc func=$(call mode_sdc,func) --margin $(HOLD_MARGIN) --pnr '$(CHECK_PNR)' \
	    --out $(REPORT_BAD)/hold_buffers,the func session at the fast corner stopped)

# ------------------------------------------------------------------------------
# Repair buffers
# ------------------------------------------------------------------------------

# Every placed cell by class and cause, from the names that the flow's steps
# give, beside the counts that the steps log. The base variant holds the
# synthesized netlist and the logs up to the final stage
LAYOUT_BASE  = $(dir $(LAYOUT))base
REPAIR_LOGS  = --logs $(subst /results/,/logs/,$(LAYOUT_BASE)) --logs $(subst /results/,/logs/,$(LAYOUT))

report-repair-buffers:
	python3 scripts/repair_buffers.py --def $(LAYOUT)/6_final.def --netlist $(LAYOUT_BASE)/1_2_yosys.v \
	    $(REPAIR_LOGS) --label $(REPORT_TAG) --out $(REPORTS)/repair_buffers/$(REPORT_TAG)

# One setup buffer renamed to a name that no step gives
report-repair-buffers-bad:
	@mkdir -p $(REPORT_BAD)
	sed '0,/^ *- rebuffer\([0-9]*\) /s//    - stray_buffer\1 /' $(LAYOUT)/6_final.def > $(REPORT_BAD)/stray_buffer.def
	$(call report_failure,python3 scripts/repair_buffers.py --def $(REPORT_BAD)/stray_buffer.def \
	    --netlist $(LAYOUT_BASE)/1_2_yosys.v $(REPAIR_LOGS) --out $(REPORT_BAD)/repair_buffers,cells are unclassified)

# The ECO round's log without the setup repair's command and findings, as
# a round that never repaired would leave it
report-repair-silent-bad:
	@rm -rf $(REPORT_BAD)/silent/eco && mkdir -p $(REPORT_BAD)/silent/eco
	cp $(subst /results/,/logs/,$(LAYOUT))/*.log $(REPORT_BAD)/silent/eco/
	sed -i -E '/repair_timing|RSZ-009[4-9]\]|RSZ-004[56]\]/d' $(REPORT_BAD)/silent/eco/6_0_eco.log
	$(call report_failure,python3 scripts/repair_buffers.py --def $(LAYOUT)/6_final.def \
	    --netlist $(LAYOUT_BASE)/1_2_yosys.v --logs $(subst /results/,/logs/,$(LAYOUT_BASE)) --logs $(REPORT_BAD)/silent/eco \
	    --out $(REPORT_BAD)/repair_silent,6_0_eco.log shows no repair_timing)

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# The write path from the beat register to every pair's write registers,
# the adopted configuration to its readers and the whole shift mode, each
# with its worst setup and hold at both corners. scan_en has a report of
# its own, since shift holds it constant
PATH_GROUPS = --group 'write:func,mbist:*u_write.beat_*:*g_pair*write_*_q*' \
              --group 'configuration:func,mbist:*u_config.adopted_config*:' --group 'shift:shift::'

report-path-groups: report-parasitics
	python3 scripts/path_groups.py --db $(LAYOUT)/6_final.odb $(REPORT_SPEFS) \
	    $(foreach mode,$(REPORT_MODES),--sdc $(mode)=$(call mode_sdc,$(mode))) $(PATH_GROUPS) \
	    --pnr '$(CHECK_PNR)' --out $(REPORTS)/path_groups/$(REPORT_TAG)

# A group whose end points match no cell
report-path-groups-bad: report-parasitics
	$(call report_failure,python3 scripts/path_groups.py --db $(LAYOUT)/6_final.odb $(REPORT_SPEFS) \
	    --sdc func=$(call mode_sdc,func) --group 'absent:func:*u_write.beat_*:*no_such_register*' \
	    --pnr '$(CHECK_PNR)' --out $(REPORT_BAD)/path_groups,group absent has no to point in func)
