# ==============================================================================
# bench.mk                     Testbench on altered RTL and mutant draws
# ==============================================================================

ifndef SIM_COMMAND
include tools/tools.mk
endif

.PHONY: bench-bad bench-wrap-bad bench-marks-bad mutants-seeds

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

# A run on bad RTL passes here only when the bench ends on the expected
# fault: $(1) the file list, $(2) the plusargs, $(3) the log, $(4) the fault.
# A simulator that does not run, or a bench that stops on another fault,
# leaves no such line.
define bench_expect_fault
	@$(call bench_sim,$(1),$(2)) > $(3) 2>&1; status=$$?; \
	if grep -q '^BENCH PASS' $(3); then \
	    cat $(3); echo "$@: $(2) passed on bad RTL"; exit 1; fi; \
	grep '^BENCH FAIL .*$(4)' $(3) || { \
	    tail -n 30 $(3); echo "$@: $(2) did not end on the fault '$(4)' (exit $$status)"; exit 1; }; \
	echo "$@: $(2) failed on its fault, as it must"
endef

bench-bad: bench-wrap-bad bench-marks-bad

# ------------------------------------------------------------------------------
# Wrapped grid coordinate
# ------------------------------------------------------------------------------

# The x step of the grid walk held to 16 bits, so that pixel 2 of the
# extreme case (x = -32769) is imaged at x = 32767 and reads pixel 0's pair
BENCH_WRAP       = $(BENCH_BAD)/wrap
BENCH_WRAP_FROM  = <= pixel_x + 24'(adopted_config\.dx);
BENCH_WRAP_TO    = <= 24'(\$$signed(16'(pixel_x + 24'(adopted_config.dx))));
BENCH_WRAP_FAULT = (case extreme) pixel 2 at edge [0-9]*: p_data 000001, expected 000101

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

# Revision 1.1 is the RTL of its release commit with the change request's
# patch. Its imaging equals revision 2.0's, so only the marks may fail.
BENCH_MARKS        = $(BENCH_BAD)/marks
BENCH_R11          = 086222d
BENCH_IDENT_FAULT  = IDENT 7f32, expected 7f33
BENCH_IDCODE_FAULT = IDCODE 20f31001 after trst_n, expected 30f31001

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
# Mutant draws
# ------------------------------------------------------------------------------

# The default draw and two more, each into a folder of its own under
# MUTANT_OUT. Every draw is run, and the target fails if any misses a bar.
MUTANT_OUT   ?= build/bench_mutants
MUTANT_SEEDS  = 1 2

mutants-seeds:
	@status=0; \
	for draw in default $(addprefix seed,$(MUTANT_SEEDS)); do \
	    seed=$${draw#seed}; option=$$([ $$draw = default ] || echo "--seed $$seed"); \
	    signoff run signoff/tfm.toml -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants $$option \
	        --out $(MUTANT_OUT)/$$draw; \
	    python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["mutants"]; \
	        [print(sys.argv[2] + ": " + item["name"] + " " + item["status"] + ", " + item["text"]) for item in check["items"]]; \
	        sys.exit(check["status"] != "pass")' $(MUTANT_OUT)/$$draw/report.json $$draw || { \
	        echo "mutants-seeds: draw $$draw misses the mutants bar"; status=1; }; \
	done; \
	exit $$status
