# REGISTER-FILE CLOCK GATES
# Release 1.3 gates the macro clocks as an ECO on the frozen sources. The
# patches are applied to copies in CG_SRC_DIR, and rtl/ and model/ stay as they
# are. A patch that needs fuzz, an offset or a reversal fails the target.
CG_SRC_DIR = build/cg_src
CG_RTL_PATCH = eco/clock_gating_rtl.patch
CG_MODEL_PATCH = eco/clock_gating_model.patch
CG_RTL_SOURCES = $(sort $(wildcard rtl/*.v))
CG_RTL_FILES = $(patsubst rtl/%,$(CG_SRC_DIR)/rtl/%,$(CG_RTL_SOURCES))
CG_MODEL = $(CG_SRC_DIR)/model/fakeregfile_64x64.v

# Both grades use the one copy, so its stamps are kept beside it and not in
# a grade's own stamps: a grade's first make would otherwise find no stamps
# of its own and copy the sources again while the other grade reads them.
CG_STAMP_DIR = $(CG_SRC_DIR)/stamps
cg_stamp = $(patsubst %,$(CG_STAMP_DIR)/%.sha256,$(1))
$(CG_STAMP_DIR)/%.sha256: %
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Applies patch $(2) from the root of copy $(1), and keeps the log beside it.
apply_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2) > $(1).log 2>&1 \
	  || { cat $(1).log; echo "FAIL cg_sources: $(2) does not apply"; exit 1; }; \
	if grep -q -i -e offset -e fuzz -e reject $(1).log; then \
	  cat $(1).log; echo "FAIL cg_sources: $(2) applies only with an offset or fuzz"; exit 1; \
	fi

.PHONY: cg_sources
cg_sources: $(CG_SRC_DIR)/rtl/applied $(CG_SRC_DIR)/model/applied

# The list of RTL files is kept, so that a file added to or taken out of
# rtl/ redoes the copy.
$(CG_SRC_DIR)/rtl_files: FORCE
	@mkdir -p $(@D)
	@echo $(CG_RTL_SOURCES) | cmp -s - $@ || echo $(CG_RTL_SOURCES) > $@

$(CG_SRC_DIR)/rtl/applied: $(call cg_stamp,$(CG_RTL_SOURCES) $(CG_RTL_PATCH) $(CG_SRC_DIR)/rtl_files)
	rm -rf $(CG_SRC_DIR)/rtl $(CG_SRC_DIR)/rtl_work
	mkdir -p $(CG_SRC_DIR)/rtl_work/rtl
	cp $(CG_RTL_SOURCES) $(CG_SRC_DIR)/rtl_work/rtl/
	$(call apply_patch,$(CG_SRC_DIR)/rtl_work,$(CG_RTL_PATCH))
	mv $(CG_SRC_DIR)/rtl_work/rtl $(CG_SRC_DIR)/rtl
	rm -rf $(CG_SRC_DIR)/rtl_work
	touch $@

$(CG_SRC_DIR)/model/applied: $(call cg_stamp,model/fakeregfile_64x64.v $(CG_MODEL_PATCH))
	rm -rf $(CG_SRC_DIR)/model $(CG_SRC_DIR)/model_work
	mkdir -p $(CG_SRC_DIR)/model_work/model
	cp model/fakeregfile_64x64.v $(CG_SRC_DIR)/model_work/model/
	$(call apply_patch,$(CG_SRC_DIR)/model_work,$(CG_MODEL_PATCH))
	mv $(CG_SRC_DIR)/model_work/model $(CG_SRC_DIR)/model
	rm -rf $(CG_SRC_DIR)/model_work
	touch $@

$(CG_RTL_FILES): $(CG_SRC_DIR)/rtl/applied ;
$(CG_MODEL): $(CG_SRC_DIR)/model/applied ;

# GATED-CLOCK CHECK ON BAD INPUTS
# The extra bench of the gated configurations must pass on the patched
# sources and fail on a copy of the bank with one gate's enable tied high,
# which the queue's own bench passes because only the macro sees the edges.
CG_CASE_DIR = $(CG_SRC_DIR)/cases
gate_bench = $(CHECK_SIM) $(CELL_MODELS) $(filter-out %/uoq_bank.v,$(CG_RTL_FILES)) $(1) $(CG_MODEL) \
	tests/macro_clock_gate_tb.sv +sram_gated_from_ns=20 +sram_gated_to_ns=2500 > $(2) 2>&1

.PHONY: cg_gate_cases
cg_gate_cases: cg_sources $(CELL_MODELS)
	@mkdir -p $(CG_CASE_DIR)
	@clean=$(CG_CASE_DIR)/clean.log; \
	if ! $(call gate_bench,$(CG_SRC_DIR)/rtl/uoq_bank.v,$$clean) || ! tail -1 $$clean | grep -qx 'BENCH PASS' \
	    || grep -q -e ERROR -e FAIL $$clean; then \
	  tail -5 $$clean; echo "FAIL cg_gate_cases: the bench did not pass on the patched sources"; exit 1; \
	fi
	@for port in write read; do \
	  tied=$(CG_CASE_DIR)/uoq_bank_$${port}_tied.v; \
	  log=$(CG_CASE_DIR)/$${port}_tied.log; \
	  sed "s/\.enable      (ram_$${port}_enable)/.enable      (1'b1)/" $(CG_SRC_DIR)/rtl/uoq_bank.v > $$tied; \
	  if [ "$$(diff $(CG_SRC_DIR)/rtl/uoq_bank.v $$tied | grep -c '^>')" != 1 ]; then \
	    echo "FAIL cg_gate_cases: tying the $$port gate's enable did not change exactly one line"; exit 1; \
	  fi; \
	  expected="$${port:0:1}clk edge with $$port enable 0"; \
	  if $(call gate_bench,$$tied,$$log) || ! grep -q "$$expected" $$log; then \
	    tail -5 $$log; echo "FAIL cg_gate_cases: the $$port gate tied high did not fail with '$$expected'"; exit 1; \
	  fi; \
	  grep -m 1 "$$expected" $$log; \
	done
	@echo "PASS cg_gate_cases: the bench passed on the patched sources and failed with either gate's enable tied high"
