# ============================================================================
# tools.mk : command lines of the team's design tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# run_synth TOP,SDC,OUT_DIR,RTL_FILES writes OUT_DIR/1_synth.v.new
run_synth = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# check_synth_log LOG fails on a warning about the SDC, which is all that
# synthesis says of an object that matches nothing, and on a line of no
# known form
check_synth_log = awk '/^Warning: \[SDC-[0-9]+\]/ { print; bad = 1; next } \
    !/^(generated-by: |(Note|Warning): \[[A-Z]+-[0-9]+\] )/ { print "unparsed: " $$0; bad = 1 } \
    END { if (NR == 0) { print "empty log"; bad = 1 } exit bad }' $(1)

# run_spare_synth TOP,OUT_DIR,CELLS,PARAMETERS,RTL_FILES maps an ECO cone onto
# the library cells CELLS alone and writes OUT_DIR/TOP.v. PARAMETERS are
# NAME=VALUE settings of the top module.
run_spare_synth = $(SYNTH) tools/spare_synth.tcl $(1) $(2) "$(3)" "$(4)" $(5)

# run_ref TOP,OUT,REMOVED_PORTS,RTL_FILES writes the RTL as the reference of
# an equivalence check, with OUT.boxes and OUT.findings beside it
run_ref = $(SYNTH) ref --top $(1) $(addprefix --remove-port ,$(3)) --findings $(2).findings -o $(2) $(4)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The layout scripts call the hooks of PNR_HOOKS by name (run_hook), for
# settings that only this tool knows.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR       := PNR_HOOKS=$(PNR_HOOKS) laypnr -no_init -no_splash -exit -threads $(THREADS)

# run_pnr SCRIPT,LOG
run_pnr = $(PNR) $(1) > $(2) 2>&1 || { tail -n 40 $(2); false; }

# run_check SCRIPT,LOG runs a check script and prints its PASS and FAIL lines
# and any error. The list ends with the script's status.
run_check = $(PNR) $(1) > $(2) 2>&1; check_status=$$?; grep -E '^(PASS|FAIL|Error|\[ERROR)' $(2); \
    test $$check_status -eq 0 || { echo "status $$check_status, log in $(2)"; false; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM := poppy

# run_sim FILE_LIST,TOP,SEED,PLUSARGS,WORK_DIR,DEFINES runs a testbench on the
# kit's functional cell models and keeps the compiled design in WORK_DIR.
# DEFINES (NAME or NAME=VALUE) may be left out.
run_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(5) --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(6)) -f $(1) --top $(2) --seed $(3) $(4)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV := eqcheck

# run_equiv JOB_FILE, whose inputs must lie one folder below it and on no
# symbolic link. Threads and the time budget are keys of the job file. Only
# exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
run_equiv = $(EQUIV) --config $(1)

# equiv_job TOP,CLOCKS,CONSTANTS,LIBERTY,WALL_S prints a job for a folder
# whose in/ holds ref.v, ref.v.boxes, netlist.v and the synthesis stages
EQUIV_JOB := tools/equiv_job.yaml
equiv_job = sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(call yaml_list,$(2))|" -e "s|@CONSTANTS@|$(3)|" \
    -e "s|@LIBERTY@|$(call yaml_list,$(4))|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL_S@|$(5)|" $(EQUIV_JOB)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------
# Every session runs under a time limit, so that a hung tool fails its check.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_TIMER   := timeout $(CHECK_TIMEOUT) laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_SIM     := timeout $(CHECK_TIMEOUT) $(SIM) sim --timescale 1ns/1ps -nospecify

# run_timer SCRIPT,LOG runs a check script in the timer and prints its
# verdict lines and any error. The list ends with the script's status.
run_timer = $(CHECK_TIMER) $(1) > $(2) 2>&1; timer_status=$$?; grep -E '^(PASS|FAIL|INFO|Error|\[ERROR)' $(2); \
    test $$timer_status -eq 0 || { echo "status $$timer_status, log in $(2)"; false; }

# run_check_sim FILE_LIST,LIBRARY_FILES,TOP,SEED runs a bench in four
# states, with cell models as libraries and without their delays
run_check_sim = $(CHECK_SIM) --threads $(CHECK_THREADS) $(addprefix -v ,$(2)) -f $(1) --top $(3) --seed $(4)

# run_check_sim_random FILE_LIST,LIBRARY_FILES,TOP,SEED,MODULE,START runs
# MODULE in two states, from a start state drawn with the seed START
run_check_sim_random = $(CHECK_SIM) --threads 1 $(addprefix -v ,$(2)) -f $(1) --top $(3) --seed $(4) \
    --two-state=random:$(6) --two-state-module $(5)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
TOOL_VERSIONS := $(SYNTH) --version; laypnr --version; $(SIM) --version; $(EQUIV) --version
