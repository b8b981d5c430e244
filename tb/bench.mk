# ==============================================================================
# bench.mk                     Testbench on altered RTL and mutant draws
# ==============================================================================

ifndef SIM_COMMAND
include tools/tools.mk
endif

.PHONY: bench-bad bench-wrap-bad bench-marks-bad bench-clamp-bad bench-random-clamp-bad bench-release-5.0-bad \
        bench-status-reset-bad bench-ring-bypass-bad bench-count-check bench-count-clear-bad mutants-seeds

BENCH_BAD   = build/bench_bad
BENCH_JOBS  = 4
BENCH_CELLS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_TB    = tb/sram_model.sv $(BENCH_CELLS)/sg13g2_stdcell.v $(BENCH_CELLS)/sg13g2_udp.v \
              tb/tfm_tb_pkg.sv tb/tfm_tb.sv

# File list of a copy: the RTL that $(1) names, under the folder $(2), then
# the bench of the checkout
define bench_files
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1) $(2) > $(2)/files.f
	printf '%s\n' $(BENCH_TB) >> $(2)/files.f
endef

bench_sim = $(subst {plusargs},$(2),$(subst {top},tfm_tb,$(subst {files},$(1),$(SIM_COMMAND))))

# A run on bad RTL passes here only when the bench fails and reports the
# expected fault: $(1) the file list, $(2) the plusargs, $(3) the log, $(4)
# the fault. A simulator that does not run leaves neither line.
define bench_expect_fault
	@$(call bench_sim,$(1),$(2)) > $(3) 2>&1; status=$$?; \
	if ! grep -q '^BENCH FAIL' $(3); then \
	    tail -n 30 $(3); echo "$@: $(2) did not fail on bad RTL (exit $$status)"; exit 1; fi; \
	grep -m 1 '^ERROR .*: $(4)' $(3) || { \
	    grep -m 5 '^ERROR' $(3); echo "$@: $(2) failed, but not on '$(4)'"; exit 1; }; \
	echo "$@: $(2) failed on its fault, as it must"
endef

# A run on good RTL: $(1) the file list, $(2) the plusargs, $(3) the log
define bench_expect_pass
	@$(call bench_sim,$(1),$(2)) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(3) || ! grep -q '^BENCH PASS' $(3); then \
	    grep -m 5 '^ERROR' $(3); tail -n 5 $(3); echo "$@: $(2) did not pass (exit $$status)"; exit 1; fi; \
	echo "$@: $(2) passed, log $(3)"
endef

bench-bad: bench-wrap-bad bench-marks-bad bench-clamp-bad bench-random-clamp-bad bench-release-5.0-bad \
           bench-status-reset-bad bench-ring-bypass-bad bench-count-check bench-count-clear-bad

# ------------------------------------------------------------------------------
# Wrapped grid coordinate
# ------------------------------------------------------------------------------

# The x step of the grid walk held to 16 bits, so that pixel 2 of the
# extreme case (x = -32769) is imaged at x = 32767 and reads pixel 0's pair
BENCH_WRAP       = $(BENCH_BAD)/wrap
BENCH_WRAP_FROM  = <= pixel_x + 24'(adopted_config\.dx);
BENCH_WRAP_TO    = <= 24'(\$$signed(16'(pixel_x + 24'(adopted_config.dx))));
BENCH_WRAP_FAULT = frame [0-9]* (case extreme) pixel 2 at edge [0-9]*: p_data 000001, expected 000101

bench-wrap-bad:
	rm -rf $(BENCH_WRAP) && mkdir -p $(BENCH_WRAP)
	cp -r rtl $(BENCH_WRAP)/rtl
	sed -i "s/$(BENCH_WRAP_FROM)/$(BENCH_WRAP_TO)/" $(BENCH_WRAP)/rtl/tfm_sequencer.sv
	@grep -q "16'(pixel_x + " $(BENCH_WRAP)/rtl/tfm_sequencer.sv || { \
	    echo "$@: the x step of the grid walk was not found in rtl/tfm_sequencer.sv"; exit 1; }
	$(call bench_files,design.json,$(BENCH_WRAP))
	$(call bench_expect_fault,$(BENCH_WRAP)/files.f,+test=edges,$(BENCH_WRAP)/run.log,$(BENCH_WRAP_FAULT))

# ------------------------------------------------------------------------------
# Revision marks
# ------------------------------------------------------------------------------

# Revision 1.1's RTL is that of commit 086222d with the change request's
# patch applied. It images as releases 2.0 to 3.0 do, and these four runs
# hold no pair that the 17-bit clamp changes, so only the marks may fail.
BENCH_MARKS        = $(BENCH_BAD)/marks
BENCH_R11          = 086222d
BENCH_IDENT_FAULT  = IDENT 7f32, expected 7f34
BENCH_IDCODE_FAULT = IDCODE 20f31001 after trst_n, expected 40f31001

bench-marks-bad:
	rm -rf $(BENCH_MARKS) && mkdir -p $(BENCH_MARKS)/src
	@git cat-file -e '$(BENCH_R11)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(BENCH_R11) of revision 1.1 is not in this clone, so its RTL cannot be built"; exit 1; }
	git archive $(BENCH_R11) design.json rtl eco/eco1/rtl.patch | tar -x -C $(BENCH_MARKS)/src
	patch -s -p1 -d $(BENCH_MARKS)/src < $(BENCH_MARKS)/src/eco/eco1/rtl.patch
	@grep -q "IDENT_VALUE = 16'h7F32" $(BENCH_MARKS)/src/rtl/tfm_pkg.sv || { \
	    echo "$@: the patched RTL does not carry revision 1.1's IDENT"; exit 1; }
	$(call bench_files,$(BENCH_MARKS)/src/design.json,$(BENCH_MARKS)/src)
	$(call bench_expect_fault,$(BENCH_MARKS)/src/files.f,+test=ring +seed=3,$(BENCH_MARKS)/ring.log,$(BENCH_IDENT_FAULT))
	$(call bench_expect_fault,$(BENCH_MARKS)/src/files.f,+test=mbist,$(BENCH_MARKS)/mbist.log,$(BENCH_IDCODE_FAULT))
	$(call bench_expect_fault,$(BENCH_MARKS)/src/files.f,+test=resets +seed=5,$(BENCH_MARKS)/resets.log,$(BENCH_IDCODE_FAULT))
	$(call bench_expect_fault,$(BENCH_MARKS)/src/files.f,+test=powerup +seed=2,$(BENCH_MARKS)/powerup.log,$(BENCH_IDCODE_FAULT))

# ------------------------------------------------------------------------------
# STATUS counts without the zero flag
# ------------------------------------------------------------------------------

# The ring node's decode of one count with the zero flag dropped, so that
# STATUS shows the old count through a long core reset. Each count gets a
# copy of its own, and the resets run must fail on each.
BENCH_STATUS_RESET = $(BENCH_BAD)/status_reset
BENCH_STATUS_FAULT = STATUS [0-9a-f]* read [0-9.]* ns after rst_n fell, expected generation 0 and frames 0

bench-status-reset-bad:
	rm -rf $(BENCH_STATUS_RESET) && mkdir -p $(BENCH_STATUS_RESET)
	@for count in generation frames; do \
	    mkdir -p $(BENCH_STATUS_RESET)/$$count && cp -r rtl $(BENCH_STATUS_RESET)/$$count/rtl; \
	    sed -i "s/~counts_zero & ^($${count}_gray >> b)/^($${count}_gray >> b)/" $(BENCH_STATUS_RESET)/$$count/rtl/tfm_ring_node.sv; \
	    grep -q "^ *$${count}\[b\] = ^($${count}_gray >> b);" $(BENCH_STATUS_RESET)/$$count/rtl/tfm_ring_node.sv || { \
	        echo "$@: the $$count decode with the zero flag was not found in rtl/tfm_ring_node.sv"; exit 1; }; \
	done
	$(call bench_files,design.json,$(BENCH_STATUS_RESET)/generation)
	$(call bench_files,design.json,$(BENCH_STATUS_RESET)/frames)
	$(call bench_expect_fault,$(BENCH_STATUS_RESET)/generation/files.f,+test=resets +seed=5,$(BENCH_STATUS_RESET)/generation/run.log,$(BENCH_STATUS_FAULT))
	$(call bench_expect_fault,$(BENCH_STATUS_RESET)/frames/files.f,+test=resets +seed=5,$(BENCH_STATUS_RESET)/frames/run.log,$(BENCH_STATUS_FAULT))

# ------------------------------------------------------------------------------
# Ring reset without its test-mode bypass
# ------------------------------------------------------------------------------

# The ring's synchronizer with the domain reset's bypass select tied low,
# so that in test mode the ring node still takes the synchronized reset.
# The module is shared by three synchronizers, so the ring's instance gets
# a renamed copy and the port reset keeps its bypass.
BENCH_RING_BYPASS       = $(BENCH_BAD)/ring_bypass
BENCH_RING_BYPASS_FAULT = SCAN with test_mode: PITCH read at the release edge of ring_rst_n not answered, expected 0258

bench-ring-bypass-bad:
	rm -rf $(BENCH_RING_BYPASS) && mkdir -p $(BENCH_RING_BYPASS)
	cp -r rtl $(BENCH_RING_BYPASS)/rtl
	sed -e 's/^module tfm_reset_sync /module tfm_reset_sync_ring /' \
	    -e "/g_bypass/,/endmodule/ s/\.S  (test_mode)/.S  (1'b0)/" \
	    rtl/tfm_reset_sync.sv >> $(BENCH_RING_BYPASS)/rtl/tfm_reset_sync.sv
	sed -i 's/^  tfm_reset_sync u_ring_reset (/  tfm_reset_sync_ring u_ring_reset (/' $(BENCH_RING_BYPASS)/rtl/tfm_top.sv
	@test "$$(grep -c '^module tfm_reset_sync_ring ' $(BENCH_RING_BYPASS)/rtl/tfm_reset_sync.sv)" = 1 || { \
	    echo "$@: the renamed copy of tfm_reset_sync was not made"; exit 1; }
	@test "$$(grep -c "\.S  (1'b0)" $(BENCH_RING_BYPASS)/rtl/tfm_reset_sync.sv)" = 1 && \
	 test "$$(grep -c '\.S  (test_mode)' $(BENCH_RING_BYPASS)/rtl/tfm_reset_sync.sv)" = 3 || { \
	    echo "$@: the domain bypass select was not found once in rtl/tfm_reset_sync.sv"; exit 1; }
	@grep -q '^  tfm_reset_sync_ring u_ring_reset ($$' $(BENCH_RING_BYPASS)/rtl/tfm_top.sv || { \
	    echo "$@: the ring's synchronizer u_ring_reset was not found in rtl/tfm_top.sv"; exit 1; }
	$(call bench_files,design.json,$(BENCH_RING_BYPASS))
	$(call bench_expect_fault,$(BENCH_RING_BYPASS)/files.f,+test=resets +seed=5,$(BENCH_RING_BYPASS)/run.log,$(BENCH_RING_BYPASS_FAULT))

# ------------------------------------------------------------------------------
# Mutant draws
# ------------------------------------------------------------------------------

# The default draw and two more, each into a folder of its own under
# MUTANT_OUT. Every draw is run, and the target fails if any misses a bar.
MUTANT_LEVEL ?= tfm
MUTANT_OUT   ?= build/bench_mutants$(if $(filter-out tfm,$(MUTANT_LEVEL)),_$(MUTANT_LEVEL))
MUTANT_SEEDS  = 1 2

mutants-seeds:
	@status=0; \
	for draw in default $(addprefix seed,$(MUTANT_SEEDS)); do \
	    seed=$${draw#seed}; option=$$([ $$draw = default ] || echo "--seed $$seed"); \
	    rm -rf $(MUTANT_OUT)/$$draw; \
	    signoff run signoff/$(MUTANT_LEVEL).toml -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants $$option \
	        --out $(MUTANT_OUT)/$$draw; \
	    python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["mutants"]; \
	        [print(sys.argv[2] + ": " + item["name"] + " " + item["status"] + ", " + item["text"]) for item in check["items"]]; \
	        sys.exit(check["status"] != "pass")' $(MUTANT_OUT)/$$draw/report.json $$draw || { \
	        echo "mutants-seeds: draw $$draw misses the mutants bar"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Axis clamp of releases 1.0 to 3.0
# ------------------------------------------------------------------------------

# Release 3.0's RTL keeps the 16-bit clamp at depth 256, so the edges run
# must fail on the first case that revision 4.0 images otherwise
BENCH_CLAMP       = $(BENCH_BAD)/clamp
BENCH_R30         = c4738a2
BENCH_CLAMP_FAULT = frame [0-9]* (case erratum_25) pixel 0 at edge [0-9]*: p_data 000b1a, expected 000d1d

bench-clamp-bad:
	rm -rf $(BENCH_CLAMP) && mkdir -p $(BENCH_CLAMP)/src
	@git cat-file -e '$(BENCH_R30)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(BENCH_R30) of release 3.0 is not in this clone, so its RTL cannot be built"; exit 1; }
	git archive $(BENCH_R30) design.json rtl | tar -x -C $(BENCH_CLAMP)/src
	@grep -q "AXIS_W   = (DEPTH == 512) ? 17 : 16;" $(BENCH_CLAMP)/src/rtl/tfm_tof.sv || { \
	    echo "$@: release 3.0's generator does not carry the 16-bit clamp at depth 256"; exit 1; }
	$(call bench_files,$(BENCH_CLAMP)/src/design.json,$(BENCH_CLAMP)/src)
	$(call bench_expect_fault,$(BENCH_CLAMP)/src/files.f,+test=edges,$(BENCH_CLAMP)/edges.log,$(BENCH_CLAMP_FAULT))

# The random run on the same RTL must fail at the first far set, whose
# pairs past 32.767 mm the 16-bit clamp reads early. A copy of the bench
# without far sets must fail for want of such a set, so that the property
# cannot leave the run unnoticed.
BENCH_RANDOM_CLAMP = $(BENCH_BAD)/random_clamp
BENCH_RANDOM_FAULT = frame [0-9]* (far set 0) pixel 14 at edge [0-9]*: p_data 000702, expected 000301
BENCH_NO_FAR_FAULT = bench: no set of the random run has a pair inside the window with an axis above 65535

bench-random-clamp-bad:
	rm -rf $(BENCH_RANDOM_CLAMP) && mkdir -p $(BENCH_RANDOM_CLAMP)/src $(BENCH_RANDOM_CLAMP)/no_far
	@git cat-file -e '$(BENCH_R30)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(BENCH_R30) of release 3.0 is not in this clone, so its RTL cannot be built"; exit 1; }
	git archive $(BENCH_R30) design.json rtl | tar -x -C $(BENCH_RANDOM_CLAMP)/src
	@grep -q "AXIS_W   = (DEPTH == 512) ? 17 : 16;" $(BENCH_RANDOM_CLAMP)/src/rtl/tfm_tof.sv || { \
	    echo "$@: release 3.0's generator does not carry the 16-bit clamp at depth 256"; exit 1; }
	$(call bench_files,$(BENCH_RANDOM_CLAMP)/src/design.json,$(BENCH_RANDOM_CLAMP)/src)
	$(call bench_expect_fault,$(BENCH_RANDOM_CLAMP)/src/files.f,+test=random +seed=7,$(BENCH_RANDOM_CLAMP)/random.log,$(BENCH_RANDOM_FAULT))
	sed 's/^\(  localparam int  FAR_SETS *= *\)[0-9]*;/\10;/' tb/tfm_tb.sv > $(BENCH_RANDOM_CLAMP)/no_far/tfm_tb.sv
	@grep -q "FAR_SETS       = 0;" $(BENCH_RANDOM_CLAMP)/no_far/tfm_tb.sv || { \
	    echo "$@: the count of far sets was not found in tb/tfm_tb.sv"; exit 1; }
	cp -r rtl $(BENCH_RANDOM_CLAMP)/no_far/rtl
	$(call bench_files,design.json,$(BENCH_RANDOM_CLAMP)/no_far)
	sed -i 's#^tb/tfm_tb.sv$$#$(BENCH_RANDOM_CLAMP)/no_far/tfm_tb.sv#' $(BENCH_RANDOM_CLAMP)/no_far/files.f
	$(call bench_expect_fault,$(BENCH_RANDOM_CLAMP)/no_far/files.f,+test=random +seed=7,$(BENCH_RANDOM_CLAMP)/no_far.log,$(BENCH_NO_FAR_FAULT))

# ------------------------------------------------------------------------------
# Status count check
# ------------------------------------------------------------------------------

# The check is bound into the core, which sign-off's bench may not do, so
# it runs here on the checkout's RTL with +count_check, at both depths
BENCH_COUNT     = $(BENCH_BAD)/count_check
BENCH_COUNT_BAD = status counts torn: generation 2 to 0 (.*), the mixture .* reads 3

# File list of the checkout's RTL for the design description $(1), with its
# defines, SRAM model, the bench and the check, into the file $(2)
define count_files
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); defines = design["bench"].get("defines", []); \
	    bench = [f.replace("sram_model.sv", "sram_model_1024.sv") if "TFM_DEEP" in defines else f for f in sys.argv[2:]]; \
	    print("\n".join(["+define+" + name for name in defines] + design["files"] + bench))' \
	    $(1) $(BENCH_TB) tb/tfm_count_check.sv > $(2)
endef

bench-count-check:
	rm -rf $(BENCH_COUNT) && mkdir -p $(BENCH_COUNT)
	$(call count_files,design.json,$(BENCH_COUNT)/files.f)
	$(call count_files,design_deep.json,$(BENCH_COUNT)/files_deep.f)
	@grep -q '^+define+TFM_DEEP$$' $(BENCH_COUNT)/files_deep.f && grep -q '^tb/sram_model_1024.sv$$' $(BENCH_COUNT)/files_deep.f || { \
	    echo "$@: the deep part's file list lacks its define or SRAM model"; exit 1; }
	$(call bench_expect_pass,$(BENCH_COUNT)/files.f,+test=commit +count_check,$(BENCH_COUNT)/commit.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files.f,+test=resets +seed=5 +count_check,$(BENCH_COUNT)/resets.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files.f,+test=powerup +seed=2 +count_check,$(BENCH_COUNT)/powerup.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files.f,+test=mbist +count_check,$(BENCH_COUNT)/mbist.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files_deep.f,+test=commit +count_check,$(BENCH_COUNT)/deep_commit.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files_deep.f,+test=resets +seed=5 +count_check,$(BENCH_COUNT)/deep_resets.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files_deep.f,+test=powerup +seed=2 +count_check,$(BENCH_COUNT)/deep_powerup.log)
	$(call bench_expect_pass,$(BENCH_COUNT)/files_deep.f,+test=mbist +count_check,$(BENCH_COUNT)/deep_mbist.log)

# The core's clear decoded from the reset state of its step count, so that
# the counts clear at the first clk edge in a core reset and at the first
# after the release. STATUS reads zero behind the flag all the while.
BENCH_COUNT_CLEAR       = $(BENCH_BAD)/count_clear
BENCH_COUNT_CLEAR_FAULT = status counts changed in a core reset

bench-count-clear-bad:
	rm -rf $(BENCH_COUNT_CLEAR) && mkdir -p $(BENCH_COUNT_CLEAR)
	cp -r rtl $(BENCH_COUNT_CLEAR)/rtl
	sed -i "s/(clear_count == 2'd1)/(clear_count == 2'd0)/" $(BENCH_COUNT_CLEAR)/rtl/tfm_config_core.sv
	@test "$$(grep -c "clear_count == 2'd0" $(BENCH_COUNT_CLEAR)/rtl/tfm_config_core.sv)" = 1 && \
	 ! grep -q "clear_count == 2'd1" $(BENCH_COUNT_CLEAR)/rtl/tfm_config_core.sv || { \
	    echo "$@: the clear decode of the counts was not found once in rtl/tfm_config_core.sv"; exit 1; }
	$(call count_files,design.json,$(BENCH_COUNT_CLEAR)/files.f)
	sed -i 's#^rtl/#$(BENCH_COUNT_CLEAR)/rtl/#' $(BENCH_COUNT_CLEAR)/files.f
	@grep -qx '$(BENCH_COUNT_CLEAR)/rtl/tfm_config_core.sv' $(BENCH_COUNT_CLEAR)/files.f && \
	 ! grep -q '^rtl/' $(BENCH_COUNT_CLEAR)/files.f || { \
	    echo "$@: the file list does not name the altered copy of the RTL alone"; exit 1; }
	$(call bench_expect_fault,$(BENCH_COUNT_CLEAR)/files.f,+test=resets +seed=5 +count_check,$(BENCH_COUNT_CLEAR)/run.log,$(BENCH_COUNT_CLEAR_FAULT))

# ------------------------------------------------------------------------------
# Release 5.0
# ------------------------------------------------------------------------------

# Release 5.0's RTL must fail each test that was added for its four
# defects. Its core has no zero flag and clears the counts in reset, so the
# count check is bound with the flag tied low and the reset tied high, which
# leaves it the mixtures alone.
BENCH_R50          = $(BENCH_BAD)/release_5.0
BENCH_R50_COMMIT   = 293e2be
BENCH_R50_RING     = STATUS 0000 read at release edge + [0-9]* of a ring reset alone, expected 0302
BENCH_R50_STATUS   = MBIST_STATUS 000003 captured [0-9.]* ns after rst_n fell, expected 240801 or 000000
BENCH_R50_UPDATE   = s_ready still high at clk edge 5 after the Update-IR falling edge of MBIST_RUN
BENCH_R50_IDCODE   = tck stopped in Test-Logic-Reset with test_mode high: s_ready low [0-9]* edges after rst_n, expected 3

bench-release-5.0-bad:
	rm -rf $(BENCH_R50) && mkdir -p $(BENCH_R50)/src
	@git cat-file -e '$(BENCH_R50_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "$@: commit $(BENCH_R50_COMMIT) of release 5.0 is not in this clone, so its RTL cannot be built"; exit 1; }
	git archive $(BENCH_R50_COMMIT) design.json rtl | tar -x -C $(BENCH_R50)/src
	@! grep -q counts_zero $(BENCH_R50)/src/rtl/tfm_config_core.sv || { \
	    echo "$@: release 5.0's core carries a zero flag beside the counts"; exit 1; }
	$(call bench_files,$(BENCH_R50)/src/design.json,$(BENCH_R50)/src)
	$(call bench_expect_fault,$(BENCH_R50)/src/files.f,+test=ring +seed=3,$(BENCH_R50)/ring.log,$(BENCH_R50_RING))
	$(call bench_expect_fault,$(BENCH_R50)/src/files.f,+test=mbist_fail +sram_fail=0200,$(BENCH_R50)/mbist_fail.log,$(BENCH_R50_STATUS))
	$(call bench_expect_fault,$(BENCH_R50)/src/files.f,+test=mbist,$(BENCH_R50)/mbist.log,$(BENCH_R50_UPDATE))
	$(call bench_expect_fault,$(BENCH_R50)/src/files.f,+test=resets +seed=5,$(BENCH_R50)/resets.log,$(BENCH_R50_IDCODE))
	sed -e "s/^\(  \.counts_zero *\)(counts_zero)/\1(1'b0)/" -e "s/^\(  \.rst_n *\)(rst_n)/\1(1'b1)/" \
	    tb/tfm_count_check.sv > $(BENCH_R50)/tfm_count_check.sv
	@grep -q "^  \.counts_zero *(1'b0)" $(BENCH_R50)/tfm_count_check.sv && grep -q "^  \.rst_n *(1'b1)" $(BENCH_R50)/tfm_count_check.sv || { \
	    echo "$@: the zero flag or the reset of the count check's binding was not found in tb/tfm_count_check.sv"; exit 1; }
	cp $(BENCH_R50)/src/files.f $(BENCH_R50)/count.f && echo $(BENCH_R50)/tfm_count_check.sv >> $(BENCH_R50)/count.f
	$(call bench_expect_fault,$(BENCH_R50)/count.f,+test=resets +seed=5 +count_check,$(BENCH_R50)/count.log,$(BENCH_COUNT_BAD))
