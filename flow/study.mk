# ==============================================================================
# study.mk                     Speed study of the routed layout
# ==============================================================================

STUDY_RESULTS ?= $(ECO)

# The slow-corner SPEF of this sign-off run is read when the run exported
# the layout's own DEF, else the DEF is extracted as sign-off extracts it
STUDY_SIGNOFF       ?= build/signoff/$(RELEASE_SIGNOFF)

# Results of the derivative go to folders named after its level and release
STUDY_NAME_tfm       = speed
STUDY_NAME_tfm_deep  = $(LEVEL)-$(RELEASE)/speed
STUDY_NAME_tfm_square = $(LEVEL)-$(RELEASE)/speed
STUDY_OUT            = build/study/$(STUDY_NAME_$(LEVEL))
STUDY_WORK           = build/study_work/$(STUDY_NAME_$(LEVEL))
STUDY_BAD            = build/study_work/$(if $(filter tfm,$(LEVEL)),bad,$(LEVEL)-$(RELEASE)/bad)
STUDY_ARGS           = --results $(STUDY_RESULTS) --pnr '$(CHECK_PNR)' --openroad '$(MODE_OPEN_ROAD)'

.PHONY: speed-study speed-study-bad

speed-study:
	python3 scripts/speed_study.py $(STUDY_ARGS) --signoff $(STUDY_SIGNOFF) \
	    --mode func=$(call mode_sdc,func) --mode mbist=$(call mode_sdc,mbist) \
	    --work $(STUDY_WORK) --out $(STUDY_OUT)

# A bad case passes when the study fails with the message it was given
define study_failure
	@mkdir -p $(STUDY_BAD)
	@if $(1) > $(STUDY_BAD)/$(2).log 2>&1; then \
	    cat $(STUDY_BAD)/$(2).log; echo "$@: the study passed a bad input"; exit 1; fi
	@cat $(STUDY_BAD)/$(2).log
	@grep -q -- "$(3)" $(STUDY_BAD)/$(2).log || { echo "$@: the study failed, but not on '$(3)'"; exit 1; }
	@echo "$@: the study failed on $(2), as it must"
endef

# A SPEF that is not there, then a period grid that stays above the
# shortest period
speed-study-bad:
	@rm -f $(STUDY_BAD)/absent.spef
	$(call study_failure,python3 scripts/speed_study.py $(STUDY_ARGS) --spef $(STUDY_BAD)/absent.spef \
	    --mode func=$(call mode_sdc,func) --work $(STUDY_BAD)/work --out $(STUDY_BAD)/out,absent_spef,absent.spef is missing)
	$(call study_failure,python3 scripts/speed_study.py $(STUDY_ARGS) --signoff $(STUDY_SIGNOFF) --periods 9.0:9.5:0.25 \
	    --mode func=$(call mode_sdc,func) --work $(STUDY_BAD)/work --out $(STUDY_BAD)/out,no_bracket,do not bracket zero)
