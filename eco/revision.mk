# ============================================================================
# revision.mk : REVISION register as a patch on a copy of the sources
# ============================================================================
# The frozen RTL, model, bench and cases are left as they are. The patch is
# applied to a copy of them in build/eco/revision/tree (in the grade's own
# build folder), and the patched model writes the copy's cases for the grade,
# since the cases hold REVISION's grade field.

REVISION_DIR   := $(BUILD_ROOT)/eco/revision
REVISION_TREE  := $(REVISION_DIR)/tree
REVISION_PATCH := eco/revision/revision.patch
REVISION_DONE  := $(REVISION_DIR)/tree.done

REVISION_RTL     := $(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv))
REVISION_SOURCES := $(REVISION_RTL) $(wildcard model/*.py tb/*.sv tests/README.rst tests/cases/*/*.hex)

# The grade reaches RTL and bench as a define, absent for 1.1 GHz.
ifeq ($(GRADE),1200)
REVISION_DEFINES       := CORR_GRADE_1200
REVISION_OTHER_DEFINES :=
REVISION_WORD          := 01030c01
REVISION_OTHER_WORD    := 01030b01
else
REVISION_DEFINES       :=
REVISION_OTHER_DEFINES := CORR_GRADE_1200
REVISION_WORD          := 01030b01
REVISION_OTHER_WORD    := 01030c01
endif

.PHONY: revision revision-tree revision-sim revision-sim-selftest revision-count revision-count-selftest \
    revision-eco-sim

revision: revision-sim revision-sim-selftest revision-count revision-count-selftest revision-eco-sim

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# patch fails on any hunk that does not apply exactly (no fuzz). The copy's
# model tests then run against its own cases.
$(REVISION_DONE): $(REVISION_PATCH) eco/revision.mk $(REVISION_SOURCES)
	rm -rf $(REVISION_TREE) $@
	mkdir -p $(REVISION_TREE)/tests
	cp -r rtl model tb $(REVISION_TREE)/
	cp -r tests/README.rst tests/cases $(REVISION_TREE)/tests/
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(REVISION_TREE) \
	    < $(REVISION_PATCH) > $(REVISION_DIR)/patch.log 2>&1 \
	    || { cat $(REVISION_DIR)/patch.log; false; }
	cat $(REVISION_DIR)/patch.log

	PYTHONDONTWRITEBYTECODE=1 python3 $(REVISION_TREE)/model/gen_cases.py --grade $(GRADE) \
	    --out $(REVISION_TREE)/tests/cases
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(REVISION_TREE)/model
	@echo "cases that differ from the frozen ones:"
	@diff -rq tests/cases $(REVISION_TREE)/tests/cases | sed -n 's|^Files tests/cases/\([^ ]*\) and .*|    \1|p'
	touch $@

revision-tree: $(REVISION_DONE)

# ----------------------------------------------------------------------------
# Bench on the patched RTL
# ----------------------------------------------------------------------------
REVISION_CASES ?= workload reset_traffic reset_stream strobes config servo servo_codes extremes
REVISION_FILES := $(addprefix $(REVISION_TREE)/,$(REVISION_RTL)) $(wildcard models/*.v) \
    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(REVISION_TREE)/tb/corr_tb.sv

# revision_bench DIR,DEFINES,CASE writes DIR/CASE.log from one run of the
# patched bench on the copy's cases
revision_bench = $(call run_sim,$(1)/files.f,corr_tb,1,+case=$(3) +case_dir=$(REVISION_TREE)/tests/cases \
    +period_ns=$(CLK_PERIOD_NS),$(1)/work,$(2)) > $(1)/$(3).log 2>&1

# revision_passed LOG is true for a run with BENCH PASS and no failure
revision_passed = grep -a -q -x 'BENCH PASS' $(1) && ! grep -a -q -E '^(BENCH FAIL|ERROR)' $(1)

revision-sim: $(REVISION_DONE)
	rm -rf $(REVISION_DIR)/sim
	mkdir -p $(REVISION_DIR)/sim
	printf '%s\n' $(REVISION_FILES) > $(REVISION_DIR)/sim/files.f
	@failed=0; \
	for name in $(REVISION_CASES); do \
	    $(call revision_bench,$(REVISION_DIR)/sim,$(REVISION_DEFINES),$$name); \
	    grep -a -E '^(MISMATCH|case |BENCH )' $(REVISION_DIR)/sim/$$name.log; \
	    $(call revision_passed,$(REVISION_DIR)/sim/$$name.log) || failed=1; \
	done; \
	test $$failed -eq 0

# Two bad builds, each of which must give BENCH FAIL with REVISION replies as
# its only mismatches: the other grade's RTL and bench against this grade's
# cases, which the case files catch, and this grade's RTL under the other
# grade's bench, which the bench's own reply rule catches. A header between
# the RTL and the bench sets the bench's grade in the second build.
REVISION_SELFTEST_CASES ?= config workload
REVISION_BENCH_GRADE    := $(if $(REVISION_DEFINES),`undef CORR_GRADE_1200,`define CORR_GRADE_1200)

# revision_caught LOG,CAUGHT,EXPECTED,WHAT prints the verdict of one bad run
# from the count of lines that match CAUGHT and of mismatches that match
# neither CAUGHT nor EXPECTED
revision_caught = caught=$$(grep -a -c -e '$(2)' $(1)); \
    other=$$(grep -a '^MISMATCH' $(1) | grep -a -v -c -e '$(2)' -e '$(3)' -e 'further mismatches are counted only'); \
    if grep -a -q -x 'BENCH FAIL' $(1) && ! grep -a -q -x 'BENCH PASS' $(1) \
        && test $$caught -gt 0 && test $$other -eq 0; then \
        echo "PASS $(4): caught on $$caught REVISION replies"; \
    else \
        echo "FAIL $(4): not caught as expected ($$caught REVISION replies, $$other other mismatches)"; \
        failed=1; \
    fi

revision-sim-selftest: $(REVISION_DONE)
	rm -rf $(REVISION_DIR)/selftest
	mkdir -p $(REVISION_DIR)/selftest/rtl $(REVISION_DIR)/selftest/bench
	printf '%s\n' $(REVISION_FILES) > $(REVISION_DIR)/selftest/rtl/files.f
	printf '%s\n' '$(REVISION_BENCH_GRADE)' > $(REVISION_DIR)/selftest/bench/grade.svh
	printf '%s\n' $(filter-out %/corr_tb.sv,$(REVISION_FILES)) $(REVISION_DIR)/selftest/bench/grade.svh \
	    $(REVISION_TREE)/tb/corr_tb.sv > $(REVISION_DIR)/selftest/bench/files.f
	@failed=0; \
	for name in $(REVISION_SELFTEST_CASES); do \
	    $(call revision_bench,$(REVISION_DIR)/selftest/rtl,$(REVISION_OTHER_DEFINES),$$name); \
	    grep -a -E '^(MISMATCH|BENCH )' $(REVISION_DIR)/selftest/rtl/$$name.log; \
	    $(call revision_caught,$(REVISION_DIR)/selftest/rtl/$$name.log,expected valid 1 kind 3 data 00000003$(REVISION_WORD)$(comma) saw valid 1 kind 3 data 00000003$(REVISION_OTHER_WORD)$$,data 00000003$(REVISION_WORD)$(comma) saw,$$name$(comma) other grade's RTL); \
	done; \
	$(call revision_bench,$(REVISION_DIR)/selftest/bench,$(REVISION_DEFINES),config); \
	grep -a -E '^(MISMATCH|BENCH )' $(REVISION_DIR)/selftest/bench/config.log; \
	$(call revision_caught,$(REVISION_DIR)/selftest/bench/config.log,reply 00000003$(REVISION_WORD) is not a reply of a register that exists,east stream,config$(comma) other grade's bench); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Spare cells of the patch
# ----------------------------------------------------------------------------
# The cone between nets of the grade's synthesized top (revision_cone.sv,
# with the taps that taps.py finds) is mapped onto the masters of the
# layout's spare cells alone, which count_cells.py lists, and counted by
# kind. Each grade has a netlist of its own, and so taps and a count.
REVISION_TAPS  := $(REVISION_DIR)/taps.json
REVISION_COUNT := $(REVISION_DIR)/count

$(REVISION_TAPS) $(REVISION_DIR)/taps.txt &: $(TOP_DIR)/1_synth.v eco/revision/taps.py eco/revision/netlist.py
	mkdir -p $(REVISION_DIR)
	python3 eco/revision/taps.py $(TOP_DIR)/1_synth.v --out $(REVISION_TAPS) > $(REVISION_DIR)/taps.txt \
	    || { rm -f $(REVISION_TAPS) $(REVISION_DIR)/taps.txt; false; }

revision-count: $(REVISION_TAPS) $(REVISION_DIR)/taps.txt
	rm -rf $(REVISION_COUNT)
	mkdir -p $(REVISION_COUNT)
	masters=$$(python3 eco/revision/count_cells.py --masters) && \
	parameters=$$(python3 eco/revision/taps.py --parameters $(REVISION_TAPS)) && \
	$(call run_spare_synth,revision_cone,$(REVISION_COUNT),$$masters,$$parameters,eco/revision/revision_cone.sv) \
	    > $(REVISION_COUNT)/synth.log 2>&1 || { tail -n 20 $(REVISION_COUNT)/synth.log; false; }
	$(call check_synth_log,$(REVISION_COUNT)/synth.log)
	python3 eco/revision/count_cells.py $(REVISION_COUNT)/revision_cone.v > $(REVISION_COUNT)/patch_count.txt
	cat $(REVISION_DIR)/taps.txt $(REVISION_COUNT)/patch_count.txt

# The count must fail on a netlist with a cell that no spare gives, and on
# an empty one, and the taps on a netlist that is not the top.
revision-count-selftest: revision-count
	sed '0,/OAI21x1_ASAP7_75t_R/s//AO21x1_ASAP7_75t_R/' $(REVISION_COUNT)/revision_cone.v > $(REVISION_COUNT)/bad_master.v
	: > $(REVISION_COUNT)/empty.v
	@failed=0; \
	for netlist in bad_master empty; do \
	    if python3 eco/revision/count_cells.py $(REVISION_COUNT)/$$netlist.v > /dev/null; then \
	        echo "FAIL $$netlist.v: counted"; failed=1; \
	    else \
	        echo "PASS $$netlist.v: refused"; \
	    fi; \
	done; \
	if python3 eco/revision/taps.py $(REVISION_COUNT)/revision_cone.v --out $(REVISION_COUNT)/bad_taps.json; then \
	    echo "FAIL taps of the cone: found"; failed=1; \
	else \
	    echo "PASS taps of the cone: refused"; \
	fi; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Patched bench on the synthesized top with the mapped cone
# ----------------------------------------------------------------------------
# The mapped cone goes onto its taps in the grade's synthesized top, with the
# revision cells as constants, and the patched bench runs on that netlist
# with the tiles' RTL. The frozen netlist must fail the patched config case.
REVISION_ECO := $(REVISION_DIR)/eco_sim

# revision_gates DIR,NETLIST writes DIR/files.f for a bench on NETLIST
revision_gates = mkdir -p $(1) && \
    python3 scripts/cell_flavours.py --kit $(CELL_MODELS) --netlist $(2) --out $(1)/flavours.v > $(1)/flavours.log && \
    printf '%s\n' $(2) $(1)/flavours.v $(addprefix -v ,$(CELL_MODELS)) \
        $(addprefix $(REVISION_TREE)/,$(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv))) $(wildcard models/*.v) \
        $(REVISION_TREE)/tb/corr_tb.sv > $(1)/files.f

revision-eco-sim: $(REVISION_DONE) revision-count
	rm -rf $(REVISION_ECO)
	mkdir -p $(REVISION_ECO)
	python3 eco/revision/splice.py --top $(TOP_DIR)/1_synth.v --cone $(REVISION_COUNT)/revision_cone.v \
	    --taps $(REVISION_TAPS) --word $(REVISION_WORD) --out $(REVISION_ECO)/corr_top.v
	$(call revision_gates,$(REVISION_ECO)/patched,$(REVISION_ECO)/corr_top.v)
	$(call revision_gates,$(REVISION_ECO)/frozen,$(TOP_DIR)/1_synth.v)
	@failed=0; \
	for name in $(REVISION_CASES); do \
	    $(call revision_bench,$(REVISION_ECO)/patched,$(REVISION_DEFINES),$$name); \
	    grep -a -E '^(MISMATCH|case |BENCH )' $(REVISION_ECO)/patched/$$name.log; \
	    $(call revision_passed,$(REVISION_ECO)/patched/$$name.log) || failed=1; \
	done; \
	$(call revision_bench,$(REVISION_ECO)/frozen,$(REVISION_DEFINES),config); \
	if grep -a -q -x 'BENCH FAIL' $(REVISION_ECO)/frozen/config.log; then \
	    echo "PASS config on the frozen netlist: $$(grep -a -c '^MISMATCH' $(REVISION_ECO)/frozen/config.log) mismatch lines"; \
	else \
	    echo "FAIL config on the frozen netlist: not caught"; failed=1; \
	fi; \
	test $$failed -eq 0
