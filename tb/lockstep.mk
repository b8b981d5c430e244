# ==============================================================================
# lockstep.mk                  RTL under test beside an earlier release
# ==============================================================================

.PHONY: bench-lockstep bench-lockstep-deep bench-lockstep-square bench-lockstep-bad \
        bench-lockstep-pixel-bad bench-lockstep-deep-bad bench-lockstep-square-bad bench-lockstep-param-bad \
        bench-lockstep-listed-bad lockstep-runs lockstep-deep-bad lockstep-square-bad lockstep-listed-bad

# ------------------------------------------------------------------------------
# Lockstep with release 2.1
# ------------------------------------------------------------------------------

# Every bench run of both grades, with tfm_top replaced by a wrapper that
# runs the RTL in LOCKSTEP_RTL beside release 2.1's and compares their pins.
# The file list of the RTL under test comes from LOCKSTEP_DESIGN. The runs
# that differ from each reference by design, and the pins on which they may,
# are listed in LOCKSTEP_DIFFERENCES.
LOCKSTEP_RTL       ?= rtl
LOCKSTEP_DESIGN    ?= design.json
LOCKSTEP_OUT       ?= build/lockstep
LOCKSTEP_COMMIT    ?= 63d092b9efc564da1cac904545642e766f18a6d0
LOCKSTEP_REFERENCE ?= 2.1
LOCKSTEP_RELEASE   ?= design.json
LOCKSTEP_GRADES    ?= design.json design135.json
LOCKSTEP_TB        ?= $(BENCH_TB)
LOCKSTEP_DIFFERENCES ?= tb/lockstep_differences.tsv
LOCKSTEP_THREADS    = 2
LOCKSTEP_SECONDS    = 600

# The reference's RTL, the renamed copies, the wrapper, the file list and
# the run table into the folder $(1), with the RTL under test from $(2) and
# the table of expected differences from $(3) or LOCKSTEP_DIFFERENCES
define lockstep_build
	@git cat-file -e '$(LOCKSTEP_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(LOCKSTEP_COMMIT) of release $(LOCKSTEP_REFERENCE) is not in this clone"; exit 1; }
	mkdir -p $(1)/release $(1)/runs
	git archive $(LOCKSTEP_COMMIT) $(LOCKSTEP_RELEASE) rtl | tar -x -C $(1)/release
	python3 tb/lockstep.py build --rtl $(2) --design $(LOCKSTEP_DESIGN) --release $(1)/release \
	    --release-design $(LOCKSTEP_RELEASE) --reference $(LOCKSTEP_REFERENCE) --grades $(LOCKSTEP_GRADES) \
	    --differences $(or $(3),$(LOCKSTEP_DIFFERENCES)) --out $(1)
	printf '%s\n' $(LOCKSTEP_TB) >> $(1)/files.f
endef

# Plusargs of the run $(2) in the table of the folder $(1)
lockstep_plusargs = $$(awk -F '\t' '$$1 == "$(2)" { print $$2 }' $(1)/runs.txt) +lockstep_run=$(2) \
                    +lockstep_record=$(1)/runs/$(2).record

# The run $(2) of the folder $(1) into its log, and its exit and times into
# the status file that the summary reads. A run cut off by the time limit
# exits 124.
define lockstep_run
	@begin=$$(date +%s%N); \
	timeout $(LOCKSTEP_SECONDS) $(call bench_sim,$(1)/files.f,$(call lockstep_plusargs,$(1),$(2))) > $(1)/runs/$(2).log 2>&1; \
	echo $$? $$begin $$(date +%s%N) > $(1)/runs/$(2).status
endef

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

# A run never stops the others, since the summary judges them all
$(LOCKSTEP_OUT)/runs/%.log:
	@echo "lockstep: $*"
	$(call lockstep_run,$(LOCKSTEP_OUT),$*)

# ------------------------------------------------------------------------------
# Lockstep of the derivative with release 3.0
# ------------------------------------------------------------------------------

# tfm_deep_top at depth 512 beside release 3.0's, the runs of level
# tfm_deep with its define and macro model, and no difference accepted
# beyond the table's
LOCKSTEP_DEEP_COMMIT = c4738a2abfbc2268a395df62c9ece7fa9b04b03e
LOCKSTEP_DEEP_TB     = $(subst tb/sram_model.sv,tb/sram_model_1024.sv,$(BENCH_TB))
LOCKSTEP_DEEP        = LOCKSTEP_DESIGN=design_deep.json LOCKSTEP_COMMIT=$(LOCKSTEP_DEEP_COMMIT) \
                       LOCKSTEP_REFERENCE=3.0 LOCKSTEP_RELEASE=design_deep.json LOCKSTEP_GRADES=design_deep.json \
                       LOCKSTEP_TB="$(LOCKSTEP_DEEP_TB)"

bench-lockstep-deep:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_DEEP) \
	    LOCKSTEP_OUT=build/lockstep_deep bench-lockstep

# ------------------------------------------------------------------------------
# Lockstep of the square-outline part with release 4.0
# ------------------------------------------------------------------------------

# tfm_square_top beside release 4.0's tfm_top, which the wrapper gives the
# part's depth and marks, in the runs of level tfm_square with its define.
# No difference is accepted beyond the table's.
LOCKSTEP_SQUARE_COMMIT = 3f4eea2a0cc3901a4ec9764c23c1aff3a1f21c62
LOCKSTEP_SQUARE        = LOCKSTEP_DESIGN=design_square.json LOCKSTEP_COMMIT=$(LOCKSTEP_SQUARE_COMMIT) \
                         LOCKSTEP_REFERENCE=4.0 LOCKSTEP_RELEASE=design.json LOCKSTEP_GRADES=design_square.json

bench-lockstep-square:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_SQUARE) \
	    LOCKSTEP_OUT=build/lockstep_square bench-lockstep

# ------------------------------------------------------------------------------
# Faulty copies of the RTL
# ------------------------------------------------------------------------------

# Faulty runs take the threads of a lockstep run
bench-lockstep-bad bench-lockstep-pixel-bad lockstep-deep-bad lockstep-square-bad lockstep-listed-bad: \
    SIM_THREADS = $(LOCKSTEP_THREADS)

# The last pixel of each frame leaves with p_valid one cycle late, so only
# p_valid differs, in two cycles a frame
LOCKSTEP_BAD       = build/lockstep_bad
LOCKSTEP_BAD_RUN   = workload
LOCKSTEP_LATE_DECL = s/^  logic leaving;$$/  logic leaving;\n  logic last_late = 0;/
LOCKSTEP_LATE_LOAD = s/^    p_valid <= leaving;$$/    p_valid   <= (leaving \&\& !pixel_last) || last_late;\n    last_late <= leaving \&\& pixel_last;/
LOCKSTEP_BAD_FAULT = LOCKSTEP FAIL $(LOCKSTEP_BAD_RUN): [0-9]* mismatches on p_valid, first on p_valid at

bench-lockstep-bad: bench-lockstep-param-bad bench-lockstep-pixel-bad bench-lockstep-deep-bad bench-lockstep-square-bad \
                    bench-lockstep-listed-bad
	rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD)
	cp -r rtl $(LOCKSTEP_BAD)/rtl
	sed -i -e '$(LOCKSTEP_LATE_DECL)' -e '$(LOCKSTEP_LATE_LOAD)' $(LOCKSTEP_BAD)/rtl/tfm_pixel_out.sv
	@grep -q 'last_late <= leaving' $(LOCKSTEP_BAD)/rtl/tfm_pixel_out.sv || { \
	    echo "$@: the p_valid register was not found in rtl/tfm_pixel_out.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD)/rtl)
	$(call lockstep_run,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD_RUN))
	@log=$(LOCKSTEP_BAD)/runs/$(LOCKSTEP_BAD_RUN).log; \
	grep -m 4 '^LOCKSTEP MISMATCH' $$log; \
	if ! grep -q '^LOCKSTEP FAIL' $$log; then \
	    tail -n 30 $$log; echo "$@: the compare did not fail on the faulty RTL"; exit 1; fi; \
	grep '^$(LOCKSTEP_BAD_FAULT)' $$log || { \
	    grep '^LOCKSTEP FAIL' $$log; echo "$@: the compare failed, but not on p_valid alone"; exit 1; }; \
	echo "$@: the late p_valid was found, as it must be"

# Bit 0 of the coherence is inverted in every pixel, so p_data alone
# differs. The edges run images pixels that the model lists as changed by
# the clamp and pixels that it does not, and the summary must refuse both:
# the first for its value, the second for its place.
LOCKSTEP_PIXEL_BAD       = build/lockstep_pixel_bad
LOCKSTEP_PIXEL_BAD_RUN   = edges
LOCKSTEP_PIXEL_FROM      = ^\(    p_data  <= leaving ? {magnitude, coherence\)} : '0;$$
LOCKSTEP_PIXEL_PLACE     = ^FAIL $(LOCKSTEP_PIXEL_BAD_RUN) frame [0-9]* pixel [0-9]*: p_data [0-9a-f]* ([^)]*), not a pixel that the model lists
LOCKSTEP_PIXEL_VALUE     = ^FAIL $(LOCKSTEP_PIXEL_BAD_RUN) frame [0-9]* pixel [0-9]*: p_data [0-9a-f]* ([^)]*), the model gives
LOCKSTEP_PIXEL_VERDICT   = ^LOCKSTEP FAIL $(LOCKSTEP_PIXEL_BAD_RUN): [0-9]* of [0-9]* pixel records not accepted, first at frame [0-9]* pixel [0-9]*$$

bench-lockstep-pixel-bad:
	rm -rf $(LOCKSTEP_PIXEL_BAD) && mkdir -p $(LOCKSTEP_PIXEL_BAD)
	cp -r rtl $(LOCKSTEP_PIXEL_BAD)/rtl
	sed -i "s/$(LOCKSTEP_PIXEL_FROM)/\1 ^ 8'h01} : '0;/" $(LOCKSTEP_PIXEL_BAD)/rtl/tfm_pixel_out.sv
	@grep -q "coherence ^ 8'h01}" $(LOCKSTEP_PIXEL_BAD)/rtl/tfm_pixel_out.sv || { \
	    echo "$@: the p_data register was not found in rtl/tfm_pixel_out.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_PIXEL_BAD),$(LOCKSTEP_PIXEL_BAD)/rtl)
	$(call lockstep_run,$(LOCKSTEP_PIXEL_BAD),$(LOCKSTEP_PIXEL_BAD_RUN))
	@log=$(LOCKSTEP_PIXEL_BAD)/summary.txt; refused=$(LOCKSTEP_PIXEL_BAD)/runs/$(LOCKSTEP_PIXEL_BAD_RUN).refused; \
	if python3 tb/lockstep.py summary --out $(LOCKSTEP_PIXEL_BAD) --run $(LOCKSTEP_PIXEL_BAD_RUN) > $$log 2>&1; then \
	    cat $$log; echo "$@: the summary passed the inverted coherence bit"; exit 1; fi; \
	cat $$log; \
	grep -q '$(LOCKSTEP_PIXEL_VERDICT)' $$log || { \
	    echo "$@: the summary failed, but not on the pixel records"; exit 1; }; \
	grep -m 1 '$(LOCKSTEP_PIXEL_PLACE)' $$refused || { \
	    echo "$@: no pixel was refused for lying outside the model's list"; exit 1; }; \
	grep -m 1 '$(LOCKSTEP_PIXEL_VALUE)' $$refused || { \
	    echo "$@: no pixel of the model's list was refused for its value"; exit 1; }; \
	echo "$@: pixels outside the model's list and off its values were refused, as they must be"

# The same inverted bit in the derivative, whose bench accepts no pixel
# difference, so p_data must be the only mismatching pin
LOCKSTEP_DEEP_BAD       = build/lockstep_deep_bad
LOCKSTEP_DEEP_BAD_RUN   = workload_deep
LOCKSTEP_DEEP_BAD_FAULT = LOCKSTEP FAIL $(LOCKSTEP_DEEP_BAD_RUN): [0-9]* mismatches on p_data, first on p_data at

bench-lockstep-deep-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_DEEP) lockstep-deep-bad

lockstep-deep-bad:
	rm -rf $(LOCKSTEP_DEEP_BAD) && mkdir -p $(LOCKSTEP_DEEP_BAD)
	cp -r rtl $(LOCKSTEP_DEEP_BAD)/rtl
	sed -i "s/$(LOCKSTEP_PIXEL_FROM)/\1 ^ 8'h01} : '0;/" $(LOCKSTEP_DEEP_BAD)/rtl/tfm_pixel_out.sv
	@grep -q "coherence ^ 8'h01}" $(LOCKSTEP_DEEP_BAD)/rtl/tfm_pixel_out.sv || { \
	    echo "bench-lockstep-deep-bad: the p_data register was not found in rtl/tfm_pixel_out.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_DEEP_BAD),$(LOCKSTEP_DEEP_BAD)/rtl)
	$(call lockstep_run,$(LOCKSTEP_DEEP_BAD),$(LOCKSTEP_DEEP_BAD_RUN))
	@log=$(LOCKSTEP_DEEP_BAD)/runs/$(LOCKSTEP_DEEP_BAD_RUN).log; \
	grep -m 2 '^LOCKSTEP MISMATCH' $$log; \
	if ! grep -q '^LOCKSTEP FAIL' $$log; then \
	    tail -n 30 $$log; echo "bench-lockstep-deep-bad: the compare did not fail on the faulty RTL"; exit 1; fi; \
	grep '^$(LOCKSTEP_DEEP_BAD_FAULT)' $$log || { \
	    grep '^LOCKSTEP FAIL' $$log; echo "bench-lockstep-deep-bad: the compare failed, but not on p_data alone"; exit 1; }; \
	echo "bench-lockstep-deep-bad: the inverted bit was found at the derivative's pins, as it must be"

# tfm_square_top with the base part's marks, as a derivative top that kept
# tfm_top's defaults would read them. Both runs differ by design on these
# pins as well (the table's rows), so each must fail first on its mark: the
# ring run on the IDENT response and the mbist run on tdo in the IDCODE read
# that comes before its first MBIST run.
LOCKSTEP_SQUARE_BAD        = build/lockstep_square_bad
LOCKSTEP_SQUARE_IDENT      = s/\(\.IDENT  *\)(16'h7F51)/\1(16'h7F34)/
LOCKSTEP_SQUARE_IDCODE     = s/\(\.IDCODE  *\)(32'h10F33001)/\1(32'h40F31001)/
LOCKSTEP_SQUARE_RING       = ring_seed_3_square
LOCKSTEP_SQUARE_TAP        = mbist_square
LOCKSTEP_SQUARE_RING_FAULT = LOCKSTEP FAIL $(LOCKSTEP_SQUARE_RING): [0-9]* mismatches on ring_out_data, first on ring_out_data at [^(]*(head 80007f34, release 80007f51)$$
LOCKSTEP_SQUARE_TAP_FAULT  = LOCKSTEP FAIL $(LOCKSTEP_SQUARE_TAP): [0-9]* mismatches on s_ready and tdo, first on tdo at

bench-lockstep-square-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_SQUARE) lockstep-square-bad

# The faulty mark's run $(1) must fail with the verdict $(2) alone
define lockstep_square_expect
	@log=$(LOCKSTEP_SQUARE_BAD)/runs/$(1).log; \
	grep -m 2 '^LOCKSTEP MISMATCH' $$log; \
	if ! grep -q '^LOCKSTEP FAIL' $$log; then \
	    tail -n 30 $$log; echo "bench-lockstep-square-bad: the $(1) run did not fail on the faulty marks"; exit 1; fi; \
	grep '^$(2)' $$log || { \
	    grep '^LOCKSTEP FAIL' $$log; echo "bench-lockstep-square-bad: the $(1) run failed, but not first on its mark"; exit 1; }
endef

lockstep-square-bad:
	rm -rf $(LOCKSTEP_SQUARE_BAD) && mkdir -p $(LOCKSTEP_SQUARE_BAD)
	cp -r rtl $(LOCKSTEP_SQUARE_BAD)/rtl
	sed -i -e "$(LOCKSTEP_SQUARE_IDENT)" -e "$(LOCKSTEP_SQUARE_IDCODE)" $(LOCKSTEP_SQUARE_BAD)/rtl/tfm_square_top.sv
	@grep -q "(16'h7F34)" $(LOCKSTEP_SQUARE_BAD)/rtl/tfm_square_top.sv && \
	    grep -q "(32'h40F31001)" $(LOCKSTEP_SQUARE_BAD)/rtl/tfm_square_top.sv || { \
	    echo "bench-lockstep-square-bad: the marks were not found in rtl/tfm_square_top.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_SQUARE_BAD),$(LOCKSTEP_SQUARE_BAD)/rtl)
	$(call lockstep_run,$(LOCKSTEP_SQUARE_BAD),$(LOCKSTEP_SQUARE_RING))
	$(call lockstep_run,$(LOCKSTEP_SQUARE_BAD),$(LOCKSTEP_SQUARE_TAP))
	$(call lockstep_square_expect,$(LOCKSTEP_SQUARE_RING),$(LOCKSTEP_SQUARE_RING_FAULT))
	$(call lockstep_square_expect,$(LOCKSTEP_SQUARE_TAP),$(LOCKSTEP_SQUARE_TAP_FAULT))
	@echo "bench-lockstep-square-bad: the base part's marks were found on ring_out_data and tdo, as they must be"

# ------------------------------------------------------------------------------
# Added parameter off its revision value
# ------------------------------------------------------------------------------

# tfm_top with DEPTH defaulting to 512, the derivative's depth, which the
# build of the wrapper must refuse before anything is simulated
LOCKSTEP_PARAM_BAD   = build/lockstep_param_bad
LOCKSTEP_PARAM_FROM  = ^\(  parameter int  *DEPTH  *= \)256,$$
LOCKSTEP_PARAM_FAULT = new parameter DEPTH of tfm_top defaults to int 512, not to revision 4.0's int 256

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
	        --release $(LOCKSTEP_PARAM_BAD)/release --grades $(LOCKSTEP_GRADES) --differences $(LOCKSTEP_DIFFERENCES) \
	        --out $(LOCKSTEP_PARAM_BAD) > $$log 2>&1; then \
	    cat $$log; echo "$@: the wrapper was built with DEPTH at 512"; exit 1; fi; \
	cat $$log; grep -q "$(LOCKSTEP_PARAM_FAULT)" $$log || { \
	    echo "$@: the build stopped, but not on the default of DEPTH"; exit 1; }; \
	echo "$@: the default of DEPTH at 512 was refused, as it must be"

# ------------------------------------------------------------------------------
# Listed run that differs on a pin outside its row
# ------------------------------------------------------------------------------

# The table with s_ready left out of the square-outline part's resets run,
# on the RTL of the checkout. The bench passes and the run differs on
# ring_out_data and s_ready, so the summary must fail it for s_ready alone.
LOCKSTEP_LISTED_BAD       = build/lockstep_listed_bad
LOCKSTEP_LISTED_BAD_RUN   = resets_seed_5_square
LOCKSTEP_LISTED_BAD_TABLE = $(LOCKSTEP_LISTED_BAD)/differences.tsv
LOCKSTEP_LISTED_BAD_ROW   = s/^\(4\.0\t$(LOCKSTEP_LISTED_BAD_RUN)\t\)ring_out_data s_ready\t/\1ring_out_data\t/
LOCKSTEP_LISTED_BAD_FAULT = ^lockstep: FAIL $(LOCKSTEP_LISTED_BAD_RUN): mismatches on s_ready, which the table does not list for the run$$

bench-lockstep-listed-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_SQUARE) lockstep-listed-bad

lockstep-listed-bad:
	rm -rf $(LOCKSTEP_LISTED_BAD) && mkdir -p $(LOCKSTEP_LISTED_BAD)
	sed -e '$(LOCKSTEP_LISTED_BAD_ROW)' $(LOCKSTEP_DIFFERENCES) > $(LOCKSTEP_LISTED_BAD_TABLE)
	@awk -F '\t' '$$1 == "4.0" && $$2 == "$(LOCKSTEP_LISTED_BAD_RUN)" && $$3 == "ring_out_data"' \
	    $(LOCKSTEP_LISTED_BAD_TABLE) | grep -q . || { \
	    echo "bench-lockstep-listed-bad: the row of $(LOCKSTEP_LISTED_BAD_RUN) was not found in $(LOCKSTEP_DIFFERENCES)"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_LISTED_BAD),$(LOCKSTEP_RTL),$(LOCKSTEP_LISTED_BAD_TABLE))
	$(call lockstep_run,$(LOCKSTEP_LISTED_BAD),$(LOCKSTEP_LISTED_BAD_RUN))
	@log=$(LOCKSTEP_LISTED_BAD)/summary.txt; \
	if python3 tb/lockstep.py summary --out $(LOCKSTEP_LISTED_BAD) --run $(LOCKSTEP_LISTED_BAD_RUN) > $$log 2>&1; then \
	    cat $$log; echo "bench-lockstep-listed-bad: the summary passed s_ready outside the run's row"; exit 1; fi; \
	cat $$log; \
	grep -q '$(LOCKSTEP_LISTED_BAD_FAULT)' $$log || { \
	    echo "bench-lockstep-listed-bad: the summary failed, but not on s_ready alone"; exit 1; }; \
	echo "bench-lockstep-listed-bad: s_ready outside the run's row failed the run, as it must"
