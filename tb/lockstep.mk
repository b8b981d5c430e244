# ==============================================================================
# lockstep.mk                  RTL under test beside release 2.1's
# ==============================================================================

.PHONY: bench-lockstep bench-lockstep-bad bench-lockstep-param-bad lockstep-runs

# ------------------------------------------------------------------------------
# Lockstep with release 2.1
# ------------------------------------------------------------------------------

# Every bench run of both grades, with tfm_top replaced by a wrapper that
# runs the RTL in LOCKSTEP_RTL beside release 2.1's and compares their pins.
# The file list of the RTL under test comes from LOCKSTEP_DESIGN.
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_DESIGN  ?= design.json
LOCKSTEP_OUT     ?= build/lockstep
LOCKSTEP_COMMIT   = 63d092b9efc564da1cac904545642e766f18a6d0
LOCKSTEP_GRADES   = design.json design135.json
LOCKSTEP_THREADS  = 2
LOCKSTEP_SECONDS  = 600

# Release 2.1's RTL, the renamed copies, the wrapper, the file list and the
# run table into the folder $(1), with the RTL under test from $(2)
define lockstep_build
	@git cat-file -e '$(LOCKSTEP_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(LOCKSTEP_COMMIT) of release 2.1 is not in this clone"; exit 1; }
	mkdir -p $(1)/release $(1)/runs
	git archive $(LOCKSTEP_COMMIT) design.json rtl | tar -x -C $(1)/release
	python3 tb/lockstep.py build --rtl $(2) --design $(LOCKSTEP_DESIGN) --release $(1)/release \
	    --grades $(LOCKSTEP_GRADES) --out $(1)
	printf '%s\n' $(BENCH_TB) >> $(1)/files.f
endef

# Plusargs of the run $(2) in the table of the folder $(1)
lockstep_plusargs = $$(awk -F '\t' '$$1 == "$(2)" { print $$2 }' $(1)/runs.txt) +lockstep_run=$(2)

# Up to BENCH_JOBS runs at a time, at LOCKSTEP_THREADS threads each
bench-lockstep:
	rm -rf $(LOCKSTEP_OUT)
	$(call lockstep_build,$(LOCKSTEP_OUT),$(LOCKSTEP_RTL))
	date +%s%N > $(LOCKSTEP_OUT)/start
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) \
	    SIM_THREADS=$(LOCKSTEP_THREADS) LOCKSTEP_OUT=$(LOCKSTEP_OUT) \
	    LOCKSTEP_RUNS="$$(cut -f 1 $(LOCKSTEP_OUT)/runs.txt | tr '\n' ' ')" lockstep-runs
	python3 tb/lockstep.py summary --out $(LOCKSTEP_OUT)

lockstep-runs: $(patsubst %,$(LOCKSTEP_OUT)/runs/%.log,$(LOCKSTEP_RUNS))

# A run records its exit and times and never stops the others, since the
# summary judges them all. A run cut off by the time limit exits 124.
$(LOCKSTEP_OUT)/runs/%.log:
	@echo "lockstep: $*"
	@begin=$$(date +%s%N); \
	timeout $(LOCKSTEP_SECONDS) $(call bench_sim,$(LOCKSTEP_OUT)/files.f,$(call lockstep_plusargs,$(LOCKSTEP_OUT),$*)) > $@ 2>&1; \
	echo $$? $$begin $$(date +%s%N) > $(LOCKSTEP_OUT)/runs/$*.status

# The last pixel of each frame leaves with p_valid one cycle late, so only
# p_valid differs, in two cycles a frame
LOCKSTEP_BAD       = build/lockstep_bad
LOCKSTEP_BAD_RUN   = workload
LOCKSTEP_LATE_DECL = s/^  logic leaving;$$/  logic leaving;\n  logic last_late = 0;/
LOCKSTEP_LATE_LOAD = s/^    p_valid <= leaving;$$/    p_valid   <= (leaving \&\& !pixel_last) || last_late;\n    last_late <= leaving \&\& pixel_last;/
LOCKSTEP_BAD_FAULT = LOCKSTEP FAIL $(LOCKSTEP_BAD_RUN): [0-9]* mismatches on p_valid, first on p_valid at

bench-lockstep-bad: bench-lockstep-param-bad
	rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD)
	cp -r rtl $(LOCKSTEP_BAD)/rtl
	sed -i -e '$(LOCKSTEP_LATE_DECL)' -e '$(LOCKSTEP_LATE_LOAD)' $(LOCKSTEP_BAD)/rtl/tfm_pixel_out.sv
	@grep -q 'last_late <= leaving' $(LOCKSTEP_BAD)/rtl/tfm_pixel_out.sv || { \
	    echo "$@: the p_valid register was not found in rtl/tfm_pixel_out.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD)/rtl)
	@log=$(LOCKSTEP_BAD)/runs/$(LOCKSTEP_BAD_RUN).log; \
	timeout $(LOCKSTEP_SECONDS) $(call bench_sim,$(LOCKSTEP_BAD)/files.f,$(call lockstep_plusargs,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD_RUN))) > $$log 2>&1; \
	status=$$?; grep -m 4 '^LOCKSTEP MISMATCH' $$log; \
	if ! grep -q '^LOCKSTEP FAIL' $$log; then \
	    tail -n 30 $$log; echo "$@: the compare did not fail on the faulty RTL (exit $$status)"; exit 1; fi; \
	grep '^$(LOCKSTEP_BAD_FAULT)' $$log || { \
	    grep '^LOCKSTEP FAIL' $$log; echo "$@: the compare failed, but not on p_valid alone"; exit 1; }; \
	echo "$@: the late p_valid was found, as it must be"

# ------------------------------------------------------------------------------
# Added parameter off its release value
# ------------------------------------------------------------------------------

# tfm_top with DEPTH defaulting to 512, the derivative's depth, which the
# build of the wrapper must refuse before anything is simulated
LOCKSTEP_PARAM_BAD   = build/lockstep_param_bad
LOCKSTEP_PARAM_FROM  = ^\(  parameter int  *DEPTH  *= \)256,$$
LOCKSTEP_PARAM_FAULT = new parameter DEPTH of tfm_top defaults to int 512, not to release 2.2's int 256

bench-lockstep-param-bad:
	rm -rf $(LOCKSTEP_PARAM_BAD) && mkdir -p $(LOCKSTEP_PARAM_BAD)/release
	cp -r rtl $(LOCKSTEP_PARAM_BAD)/rtl
	sed -i 's/$(LOCKSTEP_PARAM_FROM)/\1512,/' $(LOCKSTEP_PARAM_BAD)/rtl/tfm_top.sv
	@grep -q 'DEPTH *= 512,' $(LOCKSTEP_PARAM_BAD)/rtl/tfm_top.sv || { \
	    echo "$@: the default of DEPTH was not found in rtl/tfm_top.sv"; exit 1; }
	@git cat-file -e '$(LOCKSTEP_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(LOCKSTEP_COMMIT) of release 2.1 is not in this clone"; exit 1; }
	git archive $(LOCKSTEP_COMMIT) design.json rtl | tar -x -C $(LOCKSTEP_PARAM_BAD)/release
	@log=$(LOCKSTEP_PARAM_BAD)/build.log; \
	if python3 tb/lockstep.py build --rtl $(LOCKSTEP_PARAM_BAD)/rtl --design $(LOCKSTEP_DESIGN) \
	        --release $(LOCKSTEP_PARAM_BAD)/release --grades $(LOCKSTEP_GRADES) --out $(LOCKSTEP_PARAM_BAD) > $$log 2>&1; then \
	    cat $$log; echo "$@: the wrapper was built with DEPTH at 512"; exit 1; fi; \
	cat $$log; grep -q "$(LOCKSTEP_PARAM_FAULT)" $$log || { \
	    echo "$@: the build stopped, but not on the default of DEPTH"; exit 1; }; \
	echo "$@: the default of DEPTH at 512 was refused, as it must be"
