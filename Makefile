# ============================================================================
# Makefile : Combahee-CORR implementation flow
# ============================================================================

THREADS ?= 8
# A whole sign-off run of the top peaks near 25 GB with three checks at once.
TOP_SIGNOFF_JOBS ?= 3
# Extra options of the sign-off runs; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE selects the clock of mode func, the sign-off configurations and the
# build folder: 1100 (1.1 GHz, the mission's grade) or 1200 (1.2 GHz). Both
# grades share the RTL, the bench and every script; the constraints read the
# mission period from CLK_PERIOD_PS.
GRADE ?= 1100
ifeq ($(GRADE),1100)
BUILD_ROOT    := build
GRADE_SUFFIX  :=
CLK_PERIOD_PS := 909
CLK_PERIOD_NS := 0.909
else ifeq ($(GRADE),1200)
BUILD_ROOT    := build/grade_1200
GRADE_SUFFIX  := _1200
CLK_PERIOD_PS := 833
CLK_PERIOD_NS := 0.833
else
$(error GRADE is 1100 or 1200, not $(GRADE))
endif
export GRADE BUILD_ROOT CLK_PERIOD_PS

TILE_CONFIG    := signoff/corr_tile$(GRADE_SUFFIX).toml
TILE_VT_CONFIG := signoff/corr_tile$(GRADE_SUFFIX)_vt.toml
TOP_CONFIG     := signoff/corr_top$(GRADE_SUFFIX).toml
TOP_VT_CONFIG  := signoff/corr_top$(GRADE_SUFFIX)_vt.toml

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish views pictures signoff-early signoff-tile \
    clean-tile versions

all: place

versions:
	@$(TOOL_VERSIONS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILE,INPUTS,WORDS) runs as the Makefile is read. FILE holds the
# md5 sums of INPUTS and the WORDS, and is rewritten only when they change, so
# a stage reruns for changed content and not for a newer date.
stamp = $(shell mkdir -p $(dir $(1)) && \
    { md5sum $(2) < /dev/null; echo '$(3)'; } > $(1).new 2>&1 && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi)

# $(call keep_if_same,FILE,STAMP,MARKER) moves FILE.new over FILE only if
# they differ. An unchanged FILE keeps its date, and STAMP and MARKER take
# that date too, so that neither make nor make -n redoes the later stages.
keep_if_same = if cmp -s $(1).new $(1); then rm $(1).new; touch -r $(1) $(2) $(3); \
    else mv $(1).new $(1); touch -r $(1) $(3); fi

# CI builds in a copy of the tree, so its own steps leave build/ untouched.
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
stamp :=
endif

# ----------------------------------------------------------------------------
# corr_tile
# ----------------------------------------------------------------------------
TILE      := corr_tile
TILE_DIR  := $(BUILD_ROOT)/$(TILE)
TILE_RTL  := $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC  := constraints/$(TILE).func.sdc
# Pictures and checks only read a stage, so they are no input of one.
FLOW_READERS := flow/lib/picture.tcl flow/lib/check_%.tcl flow/lib/equiv_netlist.tcl
# The clock trunk is sourced by the top's clock stage alone.
TOP_CLOCK_LIBS := flow/lib/clock_trunk.tcl
TILE_FLOW := flow/$(TILE)/setup.tcl $(filter-out $(FLOW_READERS) $(TOP_CLOCK_LIBS),$(wildcard flow/lib/*.tcl)) $(PNR_HOOKS)

$(call stamp,$(TILE_DIR)/1_synth.md5,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,)
$(call stamp,$(TILE_DIR)/2_floorplan.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/floorplan.tcl flow/$(TILE)/pin_plan.txt,)
$(call stamp,$(TILE_DIR)/3_place.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/place.tcl,)
$(call stamp,$(TILE_DIR)/4_cts.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/clock.tcl,)
$(call stamp,$(TILE_DIR)/5_1_grt.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/route.tcl,)
$(call stamp,$(TILE_DIR)/5_2_route.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/route.tcl,)
$(call stamp,$(TILE_DIR)/6_final.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/finish.tcl,)

$(TILE_DIR)/1_synth.done: $(TILE_DIR)/1_synth.md5
	mkdir -p $(TILE_DIR)/logs
	$(call run_synth,$(TILE),$(TILE_SDC),$(TILE_DIR),$(TILE_RTL)) > $(TILE_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(TILE_DIR)/logs/1_synth.log; false; }
	$(call keep_if_same,$(TILE_DIR)/1_synth.v,$<,$@)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.md5 $(TILE_DIR)/1_synth.v
	$(call run_pnr,flow/$(TILE)/floorplan.tcl,$(TILE_DIR)/logs/2_floorplan.log)

$(TILE_DIR)/3_place.def: $(TILE_DIR)/3_place.md5 $(TILE_DIR)/2_floorplan.odb
	$(call run_pnr,flow/$(TILE)/place.tcl,$(TILE_DIR)/logs/3_place.log)

$(TILE_DIR)/4_cts.def: $(TILE_DIR)/4_cts.md5 $(TILE_DIR)/3_place.def
	$(call run_pnr,flow/$(TILE)/clock.tcl,$(TILE_DIR)/logs/4_cts.log)

$(TILE_DIR)/5_1_grt.def: $(TILE_DIR)/5_1_grt.md5 $(TILE_DIR)/4_cts.def
	ROUTE_STAGE=5_1_grt $(call run_pnr,flow/$(TILE)/route.tcl,$(TILE_DIR)/logs/5_1_grt.log)

$(TILE_DIR)/5_2_route.def: $(TILE_DIR)/5_2_route.md5 $(TILE_DIR)/5_1_grt.def
	ROUTE_STAGE=5_2_route $(call run_pnr,flow/$(TILE)/route.tcl,$(TILE_DIR)/logs/5_2_route.log)

$(TILE_DIR)/6_final.def: $(TILE_DIR)/6_final.md5 $(TILE_DIR)/5_2_route.def
	$(call run_pnr,flow/$(TILE)/finish.tcl,$(TILE_DIR)/logs/6_final.log)

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.done ;
$(TILE_DIR)/6_final.v: $(TILE_DIR)/6_final.def ;

synth:     $(TILE_DIR)/1_synth.done
floorplan: $(TILE_DIR)/2_floorplan.odb
place:     $(TILE_DIR)/3_place.def
cts:       $(TILE_DIR)/4_cts.def
route:     $(TILE_DIR)/5_2_route.def
finish:    $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# corr_tile GDS
# ----------------------------------------------------------------------------
# KLayout finds the LEF files of its technology file relative to the DEF's
# folder, so the copy of the kit's .lyt is written there.
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(TILE_DIR)

# The merge writes pins on datatype 251 over drawn metal on datatype 0, so
# the tile's GDS needs no copy of its pin shapes for the top or for DRC.
# The merged file is written again without timestamps, because sign-off of
# the top asks for the very GDS on which the tile's own sign-off passed.
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -n 20 $(TILE_DIR)/logs/6_gds.log; false; }
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	    $(@:.gds=.merged.gds) $@
	rm $(@:.gds=.merged.gds)

# ----------------------------------------------------------------------------
# corr_tile views for the top
# ----------------------------------------------------------------------------
# Each corner's view is written from the routed tile in a session with that
# corner alone.
TILE_VIEW_DIR := $(TILE_DIR)/views

$(call stamp,$(TILE_VIEW_DIR)/views.md5,$(TILE_SDC) $(TILE_FLOW) flow/$(TILE)/abstract.tcl,)

$(TILE_VIEW_DIR)/$(TILE)_%.lib: $(TILE_VIEW_DIR)/views.md5 $(TILE_DIR)/6_final.def
	VIEW_STAGE=6_final VIEW_TREE=1 VIEW_CORNER=$* VIEW_DIR=$(TILE_VIEW_DIR) \
	    $(call run_pnr,flow/$(TILE)/abstract.tcl,$(TILE_DIR)/logs/views_$*.log)

$(TILE_VIEW_DIR)/$(TILE).lef: $(TILE_VIEW_DIR)/$(TILE)_SS.lib ;

views: $(TILE_VIEW_DIR)/$(TILE).lef $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)

clean-tile:
	rm -rf $(TILE_DIR)

# ----------------------------------------------------------------------------
# Pictures and early sign-off
# ----------------------------------------------------------------------------
# The picture is drawn by OpenROAD and cut to 16 colours to stay small.
doc/images/$(TILE)$(GRADE_SUFFIX)_placed.png: $(TILE_DIR)/3_place.def flow/lib/picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TILE_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -exit flow/lib/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1
	convert $(TILE_DIR)/3_place.png -colors 16 $@

doc/images/$(TILE)$(GRADE_SUFFIX)_routed.png: $(TILE_DIR)/6_final.def flow/lib/picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TILE_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -exit flow/lib/picture.tcl > $(TILE_DIR)/logs/picture_routed.log 2>&1
	convert $(TILE_DIR)/6_final.png -colors 16 $@

pictures: doc/images/$(TILE)$(GRADE_SUFFIX)_placed.png doc/images/$(TILE)$(GRADE_SUFFIX)_routed.png

signoff-early: $(TILE_DIR)/3_place.def
	signoff run $(TILE_CONFIG) -j $(THREADS) --early $< --out $(BUILD_ROOT)/signoff_early_tile

signoff-tile: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds
	signoff run $(TILE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/$(TILE)

include flow/corr_top.mk
include eco/eco.mk
include flow/pin_plan.mk
include eco/revision.mk

# ============================================================================
# Checks
# ============================================================================
# These read what a stage left and build nothing, so a missing input fails.

# ----------------------------------------------------------------------------
# Constraints, macros and supplies of the placed tile
# ----------------------------------------------------------------------------
TILE_MODES := $(foreach mode,func shift,constraints/$(TILE).$(mode).sdc)

check-place:
	$(call check_synth_log,$(TILE_DIR)/logs/1_synth.log)
	failed=0; \
	for sdc in $(TILE_MODES); do \
	    CHECK_DESIGN=$(TILE) CHECK_STAGE=3_place CHECK_SDC=$$sdc \
	        $(call run_check,flow/lib/check_stage.tcl,$(TILE_DIR)/logs/check_3_place_$$(basename $$sdc .sdc).log) \
	        || failed=1; \
	done; \
	test $$failed -eq 0

# The spare flops are the only registers that may be unclocked. A copy of
# the placed tile with one scan flop's clock tied low must fail.
PLACE_SELFTEST := $(TILE_DIR)/check_place_selftest

check-place-selftest:
	rm -rf $(PLACE_SELFTEST)
	mkdir -p $(PLACE_SELFTEST)
	CHECK_DESIGN=$(TILE) CHECK_STAGE=3_place FAULT_DB=$(PLACE_SELFTEST)/3_place.odb \
	    $(call run_pnr,flow/lib/check_unclocked_fault.tcl,$(PLACE_SELFTEST)/fault.log)
	if CHECK_DESIGN=$(TILE) CHECK_STAGE=3_place CHECK_SDC=$(TILE_SDC) CHECK_DB=$(PLACE_SELFTEST)/3_place.odb \
	        $(call run_check,flow/lib/check_stage.tcl,$(PLACE_SELFTEST)/check.log); then \
	    echo "a scan flop with its clock tied low passed"; false; fi
	grep -q '^FAIL  unclocked func *1 registers other than the spares' $(PLACE_SELFTEST)/check.log
	@echo "the stage check failed on an unclocked flop that is not a spare, as it must"

# ----------------------------------------------------------------------------
# Placed tile against the RTL
# ----------------------------------------------------------------------------
# The netlist is written from the placed database, with scan flops. scan_en
# is held at 0, and scan_out is taken off both sides because the RTL ties it
# to 0.
EQUIV_DIR    := $(TILE_DIR)/equiv
EQUIV_WALL_S := 600
EQUIV_LIBS   := $(foreach vt,R L SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DESIGN=$(TILE) EQUIV_STAGE=3_place EQUIV_DIR=$(EQUIV_DIR) \
	    $(call run_pnr,flow/lib/equiv_netlist.tcl,$(TILE_DIR)/logs/equiv_netlist.log)
	$(call run_ref,$(TILE),$(EQUIV_DIR)/in/ref.v,scan_out,$(TILE_RTL)) > $(TILE_DIR)/logs/equiv_ref.log 2>&1 \
	    || { tail -n 20 $(TILE_DIR)/logs/equiv_ref.log; false; }
	cp -r $(TILE_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(TILE),clk,scan_en: 0,$(EQUIV_LIBS),$(EQUIV_WALL_S)) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(call run_equiv,job.yaml) > run.log 2>&1 \
	    || { tail -n 20 run.log; false; }
	tail -n 1 $(EQUIV_DIR)/run.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan:
	mkdir -p $(TILE_DIR)/logs
	FLOORPLAN_DESIGN=$(TILE) FLOORPLAN_DEF=$(TILE_DIR)/3_place.def \
	    $(call run_check,flow/lib/check_floorplan.tcl,$(TILE_DIR)/logs/check_floorplan.log)

check-floorplan-top:
	mkdir -p $(TOP_DIR)/logs
	FLOORPLAN_DESIGN=$(TOP) FLOORPLAN_DEF=$(TOP_DIR)/3_place.def \
	    $(call run_check,flow/lib/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log)

# The check must fail on a copy of the placed tile with clk moved to the east
# edge, and on a DEF that is not there.
SELFTEST_DIR := $(TILE_DIR)/selftest

check-floorplan-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	awk '/^DIEAREA/ { right = $$7 } \
	    $$1 == "-" && $$2 == "clk" { moving = 1 } \
	    moving && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = right - $$4; moving = 0 } \
	    { print }' $(TILE_DIR)/3_place.def > $(SELFTEST_DIR)/clk_east.def
	if FLOORPLAN_DESIGN=$(TILE) FLOORPLAN_DEF=$(SELFTEST_DIR)/clk_east.def \
	        $(call run_check,flow/lib/check_floorplan.tcl,$(SELFTEST_DIR)/clk_east.log); then \
	    echo "clk on the east edge passed"; false; fi
	grep -q '^FAIL  pins on their sides *clk on east' $(SELFTEST_DIR)/clk_east.log
	if FLOORPLAN_DESIGN=$(TILE) FLOORPLAN_DEF=$(SELFTEST_DIR)/missing.def \
	        $(call run_check,flow/lib/check_floorplan.tcl,$(SELFTEST_DIR)/missing.log); then \
	    echo "a missing DEF passed"; false; fi
	grep -q '^FAIL  input' $(SELFTEST_DIR)/missing.log
	@echo "the floorplan check failed on both bad inputs, as it must"

.PHONY: check-place check-place-selftest equiv check-floorplan check-floorplan-top check-floorplan-selftest

# ============================================================================
# Long test
# ============================================================================
# The servo's limit needs a window of more than 4,095 frames, about a million
# cycles, which is too long for the sign-off bench. The case runs here on its
# own and passes only when the bench's last line is BENCH PASS.
LONG_DIR    := $(BUILD_ROOT)/test_long
BENCH_FILES := $(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)) $(wildcard models/*.v) \
    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/corr_tb.sv

test-long:
	rm -rf $(LONG_DIR)
	mkdir -p $(LONG_DIR)
	printf '%s\n' $(BENCH_FILES) > $(LONG_DIR)/files.f
	$(call run_sim,$(LONG_DIR)/files.f,corr_tb,1,+case=servo_limit +period_ns=$(CLK_PERIOD_NS),$(LONG_DIR)/work) \
	    > $(LONG_DIR)/servo_limit.log 2>&1; \
	    grep -a -E '^(MISMATCH|case |BENCH )' $(LONG_DIR)/servo_limit.log; \
	    test "$$(tail -n 1 $(LONG_DIR)/servo_limit.log)" = "BENCH PASS"

.PHONY: test-long

# ============================================================================
# Own sign-off checks
# ============================================================================
# Flat timing, scan shift, reset from an unknown state, Vt mix and clock
# measures. They read the finished levels and write under build/own only.
# Each has a -selftest target, which passes only when the check fails on a
# bad input.
OWN_DIR      := $(BUILD_ROOT)/own
TILE_RUN     ?= $(BUILD_ROOT)/signoff/$(TILE)
TILE_NETLIST := $(TILE_RUN)/layout/final.v
tile_spef     = $(TILE_RUN)/parasitics/$(1).spef

# Until the top is routed, TOP_RUN stays empty and the top is read from its
# placed database, with wires estimated from the placement. Set it to the
# top's sign-off folder once that holds a routed run.
TOP_RUN   ?=
TOP_STAGE ?= 4_cts
ifneq ($(TOP_RUN),)
TOP_NETLIST := $(TOP_RUN)/layout/final.v
top_spef     = $(TOP_RUN)/parasitics/$(1).spef
TOP_SOURCE  := routed, from $(TOP_RUN)
else
TOP_NETLIST := $(OWN_DIR)/top_placed/$(TOP).v
top_spef     = $(OWN_DIR)/top_placed/$(TOP).spef
TOP_SOURCE  := placed at $(TOP_STAGE), wires estimated from the placement
endif

CHECK_LIB := scripts/check_lib.tcl

# The tile's views that the top's checks read: the closed tile's, or the
# recovered tile's for the recovered top (make signoff sets them).
OWN_TILE_VIEWS ?= $(TILE_VIEW_DIR)

$(OWN_DIR)/top_placed/$(TOP).v: $(TOP_DIR)/$(TOP_STAGE).odb scripts/export_level.tcl $(CHECK_LIB)
	mkdir -p $(dir $@)
	EXPORT_DB=$< EXPORT_DIR=$(@D) EXPORT_DESIGN=$(TOP) EXPORT_MACRO_LIBS=$(TILE_VIEW_DIR)/$(TILE)_SS.lib \
	    $(call run_timer,scripts/export_level.tcl,$(@D)/export.log)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, every tile instance with the tile's
# own netlist and parasitics. OpenSTA, the sign-off command's timer, gives
# the verdict. The router's timer adds a delay term for inputs that switch
# together, which OpenSTA lacks, and its sessions (make flat-timing-pnr) give
# a second figure that must pass too.
FLAT_DIR          := $(OWN_DIR)/flat_timing
FLAT_PNR_DIR      := $(OWN_DIR)/flat_timing_pnr
FLAT_SELFTEST     := $(OWN_DIR)/flat_timing_selftest
FLAT_STA          := timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
FLAT_SESSIONS     := func_SS func_FF shift_SS shift_FF

# flat_inputs CORNER,SDC,TILE_SPEF,DIR
flat_inputs = FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(call top_spef,$(1)) \
    FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TILE_SPEF=$(3) FLAT_REPORT_DIR=$(4)

# flat_sta CORNER,SDC,TILE_SPEF,DIR leaves the session's status in DIR/status
flat_sta = $(call flat_inputs,$(1),$(2),$(3),$(4)) $(FLAT_STA) scripts/flat_timing.tcl > $(4)/flat.log 2>&1; \
    echo $$? > $(4)/status

# flat_verdict DIR prints a session's verdict lines and fails unless it
# ended with status 0
flat_verdict = grep -E '^(PASS|FAIL|INFO|Error|\[ERROR)' $(1)/flat.log; \
    test "$$(cat $(1)/status 2>/dev/null)" = 0 || { echo "status $$(cat $(1)/status 2>/dev/null), log in $(1)/flat.log"; false; }

# flat_pnr CORNER,SDC,TILE_SPEF,DIR
flat_pnr = $(call flat_inputs,$(1),$(2),$(3),$(4)) $(call run_timer,scripts/flat_timing.tcl,$(4)/flat.log)

# A session of 370,000 cells peaks near 6 GB, so the two corners of a mode
# run side by side and no more.
flat-timing: $(TOP_NETLIST)
	@rm -rf $(FLAT_DIR)
	@echo "top $(TOP_SOURCE), timed in OpenSTA"
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        mkdir -p $(FLAT_DIR)/$${mode}_$$corner; \
	        { $(call flat_sta,$$corner,constraints/$(TOP).$$mode.sdc,$(call tile_spef,$$corner),$(FLAT_DIR)/$${mode}_$$corner); } & \
	    done; \
	    wait; \
	done
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    echo "---- $${session%_*} $${session#*_}"; \
	    $(call flat_verdict,$(FLAT_DIR)/$$session) || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

flat-timing-pnr: $(TOP_NETLIST)
	@rm -rf $(FLAT_PNR_DIR)
	@echo "top $(TOP_SOURCE), timed in the router's timer"
	@failed=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        echo "---- $$mode $$corner"; \
	        mkdir -p $(FLAT_PNR_DIR)/$${mode}_$$corner; \
	        $(call flat_pnr,$$corner,constraints/$(TOP).$$mode.sdc,$(call tile_spef,$$corner),$(FLAT_PNR_DIR)/$${mode}_$$corner) \
	            || failed=$$((failed + 1)); \
	    done; \
	done; \
	echo "flat timing in the router's timer: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

# A period cut by 109 ps (800 ps in the 1.1 GHz grade) must fail setup at
# SS, and a missing tile SPEF the inputs, in both timers.
FLAT_TIGHT_PS := $(shell expr $(CLK_PERIOD_PS) - 109)

flat-timing-selftest: $(TOP_NETLIST)
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(addprefix $(FLAT_SELFTEST)/,tight missing pnr_tight pnr_missing pnr_no_delays)
	CLK_PERIOD_PS=$(FLAT_TIGHT_PS) $(call flat_sta,SS,constraints/$(TOP).func.sdc,$(call tile_spef,SS),$(FLAT_SELFTEST)/tight)
	if $(call flat_verdict,$(FLAT_SELFTEST)/tight); then echo "a period of $(FLAT_TIGHT_PS) ps passed"; false; fi
	grep -q '^FAIL  setup func SS' $(FLAT_SELFTEST)/tight/flat.log
	$(call flat_sta,SS,constraints/$(TOP).func.sdc,$(FLAT_SELFTEST)/missing.spef,$(FLAT_SELFTEST)/missing)
	if $(call flat_verdict,$(FLAT_SELFTEST)/missing); then echo "a missing tile SPEF passed"; false; fi
	grep -q '^FAIL  inputs' $(FLAT_SELFTEST)/missing/flat.log
	if CLK_PERIOD_PS=$(FLAT_TIGHT_PS) $(call flat_pnr,SS,constraints/$(TOP).func.sdc,$(call tile_spef,SS),$(FLAT_SELFTEST)/pnr_tight); then \
	    echo "a period of $(FLAT_TIGHT_PS) ps passed in the router's timer"; false; fi
	grep -q '^FAIL  setup func SS' $(FLAT_SELFTEST)/pnr_tight/flat.log
	if $(call flat_pnr,SS,constraints/$(TOP).func.sdc,$(FLAT_SELFTEST)/missing.spef,$(FLAT_SELFTEST)/pnr_missing); then \
	    echo "a missing tile SPEF passed in the router's timer"; false; fi
	grep -q '^FAIL  inputs' $(FLAT_SELFTEST)/pnr_missing/flat.log
	if FLAT_TILE_SDC=$(FLAT_SELFTEST)/missing.sdc $(call flat_pnr,FF,constraints/$(TOP).func.sdc,$(call tile_spef,FF),$(FLAT_SELFTEST)/pnr_no_delays); then \
	    echo "a tile SDC without minimum input delays passed in the router's timer"; false; fi
	grep -q '^FAIL  tile input delays' $(FLAT_SELFTEST)/pnr_no_delays/flat.log
	@echo "flat timing failed on every bad input, as it must"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The kit models RVT cells only. The other flavours get modules of their own
# over the RVT models, written beside each run.
SCAN_DIR      := $(OWN_DIR)/scan_shift
SCAN_SELFTEST := $(OWN_DIR)/scan_shift_selftest
CELL_MODELS   := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
RAM_MODELS    := models/fakeram7_128x64.v models/fakeregfile_128x64.v

# scan_sim DIR,NETLISTS,BENCH leaves the simulator's status in DIR/status
scan_sim = mkdir -p $(1) && \
    python3 scripts/cell_flavours.py --kit $(CELL_MODELS) --netlist $(2) --out $(1)/flavours.v && \
    printf '%s\n' $(2) tb/scan_chain_check.sv tb/$(3).sv > $(1)/files.f && \
    { $(call run_check_sim,$(1)/files.f,$(CELL_MODELS) $(1)/flavours.v $(RAM_MODELS),$(3),1) > $(1)/sim.log 2>&1; \
      echo $$? > $(1)/status; }

# status_of DIR,NAME
status_of = $$(cat $(1)/$(2) 2>/dev/null || echo 255)

scan-shift: $(TOP_NETLIST)
	@rm -rf $(SCAN_DIR)
	@echo "top $(TOP_SOURCE)"
	@$(call scan_sim,$(SCAN_DIR)/tile,$(TILE_NETLIST),scan_tile_tb); \
	$(call scan_sim,$(SCAN_DIR)/top,$(TILE_NETLIST) $(TOP_NETLIST),scan_top_tb); \
	python3 scripts/scan_report.py \
	    --tile-log $(SCAN_DIR)/tile/sim.log --tile-status $(call status_of,$(SCAN_DIR)/tile,status) \
	    --tile-netlist $(TILE_NETLIST) \
	    --top-log $(SCAN_DIR)/top/sim.log --top-status $(call status_of,$(SCAN_DIR)/top,status) \
	    --top-netlist $(TOP_NETLIST)

# A copy of the tile with the first SI pin tied low must fail, and so must
# a netlist that is not there.
scan-shift-selftest:
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	sed "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $(TILE_NETLIST) > $(SCAN_SELFTEST)/cut.v
	! cmp -s $(TILE_NETLIST) $(SCAN_SELFTEST)/cut.v
	$(call scan_sim,$(SCAN_SELFTEST)/cut,$(SCAN_SELFTEST)/cut.v,scan_tile_tb)
	if python3 scripts/scan_report.py --tile-log $(SCAN_SELFTEST)/cut/sim.log \
	        --tile-status $(call status_of,$(SCAN_SELFTEST)/cut,status) --tile-netlist $(SCAN_SELFTEST)/cut.v \
	        > $(SCAN_SELFTEST)/cut.log; then \
	    echo "a cut chain passed"; false; fi
	grep '^FAIL  tile chain' $(SCAN_SELFTEST)/cut.log
	-$(call scan_sim,$(SCAN_SELFTEST)/missing,$(SCAN_SELFTEST)/missing.v,scan_tile_tb)
	if python3 scripts/scan_report.py --tile-log $(SCAN_SELFTEST)/missing/sim.log \
	        --tile-status $(call status_of,$(SCAN_SELFTEST)/missing,status) --tile-netlist $(SCAN_SELFTEST)/missing.v \
	        > $(SCAN_SELFTEST)/missing.log; then \
	    echo "a missing netlist passed"; false; fi
	grep -q '^FAIL  tile simulation' $(SCAN_SELFTEST)/missing.log
	@echo "scan shift failed on both bad inputs, as it must"

# ----------------------------------------------------------------------------
# Reset from an unknown state
# ----------------------------------------------------------------------------
# The RTL runs once in four states and twice from random two-state starts,
# with the same traffic each time.
RESET_DIR      := $(OWN_DIR)/reset_x
RESET_SELFTEST := $(OWN_DIR)/reset_x_selftest
RESET_LIBS     := $(RAM_MODELS) $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# reset_four_state DIR,RTL_FILES leaves DIR/four_state.log and its status
reset_four_state = mkdir -p $(1) && printf '%s\n' $(2) tb/reset_x_tb.sv > $(1)/files.f && \
    { $(call run_check_sim,$(1)/files.f,$(RESET_LIBS),reset_x_tb,1) > $(1)/four_state.log 2>&1; \
      echo $$? > $(1)/four_state.status; }

reset-x:
	@rm -rf $(RESET_DIR)
	@$(call reset_four_state,$(RESET_DIR),$(TILE_RTL) $(TOP_RTL)); \
	for start in 1 2; do \
	    { $(call run_check_sim_random,$(RESET_DIR)/files.f,$(RESET_LIBS),reset_x_tb,1,$(TOP),$$start) \
	        > $(RESET_DIR)/random_$$start.log 2>&1; echo $$? > $(RESET_DIR)/random_$$start.status; } & \
	done; \
	wait; \
	python3 scripts/reset_x_report.py \
	    "four-state start:$(RESET_DIR)/four_state.log:$(call status_of,$(RESET_DIR),four_state.status)" \
	    "random start 1:$(RESET_DIR)/random_1.log:$(call status_of,$(RESET_DIR),random_1.status)" \
	    "random start 2:$(RESET_DIR)/random_2.log:$(call status_of,$(RESET_DIR),random_2.status)"

# reset_fault NAME,SED_SCRIPT runs a copy of the RTL with corr_east.sv
# changed by SED_SCRIPT, which must change it and must fail the run.
reset_fault = mkdir -p $(RESET_SELFTEST)/$(1) && cp -r rtl $(RESET_SELFTEST)/$(1)/rtl && \
    sed -i "$(2)" $(RESET_SELFTEST)/$(1)/rtl/top/corr_east.sv && \
    ! cmp -s rtl/top/corr_east.sv $(RESET_SELFTEST)/$(1)/rtl/top/corr_east.sv && \
    $(call reset_four_state,$(RESET_SELFTEST)/$(1),$(addprefix $(RESET_SELFTEST)/$(1)/,$(TILE_RTL) $(TOP_RTL))) && \
    if python3 scripts/reset_x_report.py \
            "four-state start:$(RESET_SELFTEST)/$(1)/four_state.log:$(call status_of,$(RESET_SELFTEST)/$(1),four_state.status)" \
            > $(RESET_SELFTEST)/$(1).log; then \
        echo "the fault $(1) passed"; false; fi && \
    grep '^FAIL  four-state start' $(RESET_SELFTEST)/$(1).log

# One copy drives an unknown bit on cnt_data while it is valid, the other
# leaves cnt_valid out of the reset.
reset-x-selftest:
	rm -rf $(RESET_SELFTEST)
	$(call reset_fault,unknown_data,s/cnt_data  <= north_data | south_data | stat_data;/cnt_data  <= north_data | south_data | stat_data | {63'd0$(comma) 1'bx};/)
	$(call reset_fault,lost_reset,/cnt_valid <= 1'b0;/d)
	@echo "reset X failed on both faults, as it must"

# ----------------------------------------------------------------------------
# Vt mix and leakage
# ----------------------------------------------------------------------------
VT_DIR        := $(OWN_DIR)/vt_mix
VT_SELFTEST   := $(OWN_DIR)/vt_mix_selftest
KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# leakage_session DESIGN,NETLIST,SPEF,SDC,MACRO_LIBS,DIR
leakage_session = LEAK_DESIGN=$(1) LEAK_NETLIST=$(2) LEAK_SPEF=$(3) LEAK_SDC=$(4) LEAK_MACRO_LIBS="$(5)" \
    LEAK_REPORT_DIR=$(6) $(call run_timer,scripts/leakage.tcl,$(6)/leakage.log)

# vt_level DESIGN,NETLIST,SPEF,MACRO_LIBS,DIR keeps the measure's output in
# DIR/vt_mix.txt for the records (scripts/vt_records.py)
vt_level = mkdir -p $(5) && \
    { { $(call leakage_session,$(1),$(2),$(3),constraints/$(1).func.sdc,$(4),$(5)); } > $(5)/session.txt \
        || { cat $(5)/session.txt; false; }; } ; \
    { python3 scripts/vt_mix.py --level $(1) --netlist $(2) --lef $(KIT_CELL_LEFS) --leakage $(5)/leakage.log \
        > $(5)/vt_mix.txt; vt_status=$$?; cat $(5)/vt_mix.txt; test $$vt_status -eq 0; }

vt-mix: $(TOP_NETLIST)
	@rm -rf $(VT_DIR)
	@echo "top $(TOP_SOURCE)"
	@failed=0; \
	echo "---- $(TILE)"; \
	$(call vt_level,$(TILE),$(TILE_NETLIST),$(call tile_spef,TT),,$(VT_DIR)/$(TILE)) || failed=1; \
	echo "---- $(TOP)"; \
	$(call vt_level,$(TOP),$(TOP_NETLIST),$(call top_spef,TT),$(OWN_TILE_VIEWS)/$(TILE)_TT.lib,$(VT_DIR)/$(TOP)) \
	    || failed=1; \
	test $$failed -eq 0

# A copy of the tile in SLVT alone must fail the SLVT share, and one in RVT
# alone must pass both shares. A missing leakage log must fail, and so must
# one without the leakage of a flavour.
vt-mix-selftest:
	rm -rf $(VT_SELFTEST)
	mkdir -p $(VT_SELFTEST)
	$(call leakage_session,$(TILE),$(TILE_NETLIST),$(call tile_spef,TT),constraints/$(TILE).func.sdc,,$(VT_SELFTEST))
	sed 's/_ASAP7_75t_\(R\|L\)\b/_ASAP7_75t_SL/g' $(TILE_NETLIST) > $(VT_SELFTEST)/slvt.v
	sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(TILE_NETLIST) > $(VT_SELFTEST)/rvt.v
	if python3 scripts/vt_mix.py --level $(TILE) --netlist $(VT_SELFTEST)/slvt.v --lef $(KIT_CELL_LEFS) \
	        --leakage $(VT_SELFTEST)/leakage.log > $(VT_SELFTEST)/slvt.log; then \
	    echo "a tile in SLVT alone passed"; false; fi
	grep '^FAIL  SLVT share' $(VT_SELFTEST)/slvt.log
	python3 scripts/vt_mix.py --level $(TILE) --netlist $(VT_SELFTEST)/rvt.v --lef $(KIT_CELL_LEFS) \
	    --leakage $(VT_SELFTEST)/leakage.log > $(VT_SELFTEST)/rvt.log
	grep '^PASS  SLVT share' $(VT_SELFTEST)/rvt.log
	grep '^PASS  RVT share' $(VT_SELFTEST)/rvt.log
	if python3 scripts/vt_mix.py --level $(TILE) --netlist $(TILE_NETLIST) --lef $(KIT_CELL_LEFS) \
	        --leakage $(VT_SELFTEST)/missing.log > $(VT_SELFTEST)/missing.log.txt; then \
	    echo "a missing leakage log passed"; false; fi
	grep '^FAIL  leakage TT' $(VT_SELFTEST)/missing.log.txt
	grep -v '^leakage_flavour $(TILE) SLVT ' $(VT_SELFTEST)/leakage.log > $(VT_SELFTEST)/no_slvt.log
	if python3 scripts/vt_mix.py --level $(TILE) --netlist $(TILE_NETLIST) --lef $(KIT_CELL_LEFS) \
	        --leakage $(VT_SELFTEST)/no_slvt.log > $(VT_SELFTEST)/no_slvt.log.txt; then \
	    echo "a leakage log without the SLVT sum passed"; false; fi
	grep '^FAIL  leakage by flavour' $(VT_SELFTEST)/no_slvt.log.txt
	@echo "the Vt mix check failed on all three bad inputs and passed an RVT tile, as it must"

# ----------------------------------------------------------------------------
# Clock measures
# ----------------------------------------------------------------------------
# The top's asynchronous rst_n is bounded apart by its SDC, so its first
# register is no port register here. Scan ports are timed in mode shift.
CLOCK_DIR      := $(OWN_DIR)/clock_report
CLOCK_SELFTEST := $(OWN_DIR)/clock_report_selftest

# clock_session DESIGN,CORNER,NETLIST,SPEF,MACRO_LIBS,EXCLUDED_PORTS,DIR
clock_session = CLOCK_DESIGN=$(1) CLOCK_CORNER=$(2) CLOCK_NETLIST=$(3) CLOCK_SPEF=$(4) \
    CLOCK_SDC=constraints/$(1).func.sdc CLOCK_MACRO_LIBS="$(5)" CLOCK_EXCLUDED_PORTS="$(6)" CLOCK_REPORT_DIR=$(7) \
    $(call run_timer,scripts/clock_report.tcl,$(7)/clock_$(2).log)

clock-report: $(TOP_NETLIST)
	@rm -rf $(CLOCK_DIR)
	@echo "top $(TOP_SOURCE)"
	@failed=0; \
	for corner in SS TT FF; do \
	    echo "---- $(TILE) $$corner"; \
	    mkdir -p $(CLOCK_DIR)/$(TILE); \
	    $(call clock_session,$(TILE),$$corner,$(TILE_NETLIST),$(call tile_spef,$$corner),,scan_*,$(CLOCK_DIR)/$(TILE)) \
	        || failed=$$((failed + 1)); \
	done; \
	for corner in SS TT FF; do \
	    echo "---- $(TOP) $$corner"; \
	    mkdir -p $(CLOCK_DIR)/$(TOP); \
	    $(call clock_session,$(TOP),$$corner,$(TOP_NETLIST),$(call top_spef,$$corner),$(OWN_TILE_VIEWS)/$(TILE)_$$corner.lib,scan_* rst_n,$(CLOCK_DIR)/$(TOP)) \
	        || failed=$$((failed + 1)); \
	done; \
	echo "clock report: $$failed of 6 sessions failed"; \
	test $$failed -eq 0

# A copy of the tile with its clock root tied low must fail, and so must a
# missing SPEF.
clock-report-selftest:
	rm -rf $(CLOCK_SELFTEST)
	mkdir -p $(CLOCK_SELFTEST)/cut $(CLOCK_SELFTEST)/missing
	sed "0,/\.A(clk)/s//.A(1'b0)/" $(TILE_NETLIST) > $(CLOCK_SELFTEST)/cut.v
	! cmp -s $(TILE_NETLIST) $(CLOCK_SELFTEST)/cut.v
	if $(call clock_session,$(TILE),SS,$(CLOCK_SELFTEST)/cut.v,$(call tile_spef,SS),,scan_*,$(CLOCK_SELFTEST)/cut); then \
	    echo "a tile without its clock root passed"; false; fi
	grep -q '^FAIL  registers clocked' $(CLOCK_SELFTEST)/cut/clock_SS.log
	if $(call clock_session,$(TILE),SS,$(TILE_NETLIST),$(CLOCK_SELFTEST)/missing.spef,,scan_*,$(CLOCK_SELFTEST)/missing); then \
	    echo "a missing SPEF passed"; false; fi
	grep -q '^FAIL  inputs' $(CLOCK_SELFTEST)/missing/clock_SS.log
	@echo "the clock report failed on both bad inputs, as it must"

.PHONY: flat-timing flat-timing-pnr flat-timing-selftest scan-shift scan-shift-selftest reset-x reset-x-selftest \
    vt-mix vt-mix-selftest clock-report clock-report-selftest

# ============================================================================
# Whole sign-off
# ============================================================================
# make signoff is the release flow. Both levels are built from their sources
# to GDS; the tile's views are made first, since the top's stages are
# stamped with their content. Each closed level then gets its Vt recovery
# (eco/eco.mk), and the sign-off command runs with the release bars on the
# recovered tile and then on the recovered top, whose levels check reads the
# recovered tile's run. The recovered tile's chain (extraction, recovery,
# views, sign-off) goes side by side with the top's synthesis and layout.
# The project's own checks then read the recovered levels' sign-off runs:
# flat timing in OpenSTA and in the router's timer, scan shift, reset from
# an unknown state, clock measures, the IR drop at shifted bump alignments,
# the hold-repair cells against each level's bound, every layout's pins
# against the level's pin plan, the spare cells' reach, ties and places
# and their share of leakage, and the Vt mix and
# leakage after the recovery and, from the extraction runs of the closed
# levels, before it.
# Every part runs, and the target fails if any part failed.
#
# make signoff-frozen signs off the closed levels, without the recovery, and
# runs the same own checks on them.
OWN_CHECKS      := flat-timing flat-timing-pnr scan-shift reset-x vt-mix clock-report ir-alignments
RELEASE_FLAGS   := --release
RELEASE_CHECKS  := flat-timing flat-timing-pnr scan-shift reset-x clock-report ir-alignments
RELEASE_CHECKS  += hold-buffers pin-plan-check spare-check spare-leakage
RELEASE_OWN     := TILE_RUN=$(BUILD_ROOT)/signoff/$(TILE)_vt TOP_RUN=$(BUILD_ROOT)/signoff/$(TOP)_vt \
    OWN_TILE_VIEWS=$(ECO_TILE_VIEWS) IR_CONFIG=$(TOP_VT_CONFIG) \
    IR_DEF=$(ECO_TOP_DIR)/6_final.def IR_NEEDS="$(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.gds" \
    HOLD_TOP_DEF=$(ECO_TOP_DIR)/6_final.def HOLD_TILE_DEF=$(ECO_TILE_DIR)/6_final.def \
    HOLD_TILE_LEF=$(ECO_TILE_VIEWS)/$(TILE).lef \
    SPARE_TOP_DEF=$(ECO_TOP_DIR)/6_final.def SPARE_TILE_DEF=$(ECO_TILE_DIR)/6_final.def \
    SPARE_TILE_LEF=$(ECO_TILE_VIEWS)/$(TILE).lef
CLOSED_RECORDS  := TILE_RUN=$(ECO_TILE_EXT) TOP_RUN=$(ECO_TOP_EXT)

# A release run compares each level's main figures with its rows in
# runs/signoff.csv and can't write them itself: after a change that moves
# them, make record-vt renews the recovered levels' rows, and make
# record-frozen the closed levels', and the file is committed. The tile's
# rows come from its whole run, which the top's power check then reads for
# the tiles' own power, and the top's from runs of the checks that give its
# figures.
RECORD_CHECKS   := bench,size,placement,routing,power,slack,exceptions,constrained

.PHONY: signoff signoff-frozen record-vt record-frozen
record-vt: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.gds
	$(MAKE) --no-print-directory SIGNOFF_FLAGS=--record signoff-tile-vt
	signoff run $(TOP_VT_CONFIG) -j $(TOP_SIGNOFF_JOBS) --only $(RECORD_CHECKS) --record \
	    --out $(BUILD_ROOT)/signoff/record_$(TOP)_vt

record-frozen: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TILE_VIEWS)
	$(MAKE) --no-print-directory SIGNOFF_FLAGS=--record signoff-tile
	signoff run $(TOP_CONFIG) -j $(TOP_SIGNOFF_JOBS) --only $(RECORD_CHECKS) --record \
	    --out $(BUILD_ROOT)/signoff/record_$(TOP)

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory views || failed=1; \
	$(MAKE) --no-print-directory -k -j 2 SIGNOFF_FLAGS="$(RELEASE_FLAGS)" signoff-tile-vt top-finish || failed=1; \
	$(MAKE) --no-print-directory SIGNOFF_FLAGS="$(RELEASE_FLAGS)" signoff-top-vt || failed=1; \
	$(MAKE) --no-print-directory $(ECO_TOP_VIEWS)/$(TOP).lef || failed=1; \
	for check in $(RELEASE_CHECKS); do \
	    $(MAKE) --no-print-directory $(RELEASE_OWN) $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory vt-mix-vt || failed=1; \
	$(MAKE) --no-print-directory $(CLOSED_RECORDS) vt-mix || failed=1; \
	test $$failed -eq 0

signoff-frozen:
	@failed=0; \
	$(MAKE) --no-print-directory views || failed=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile top-finish || failed=1; \
	$(MAKE) --no-print-directory top-signoff || failed=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory TOP_RUN=$(BUILD_ROOT)/signoff/$(TOP) $$check || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# IR drop against the bump array's alignment
# ----------------------------------------------------------------------------
# The top's configuration feeds the grid through an assumed bump array
# (doc/integration.rst, section Power). Each alignment below is the array
# shifted by half a pitch in x, in y or in both; scripts/bump_sources.py
# writes a copy of the configuration with its feed points, and the sign-off
# command's own ir check runs on it. The unshifted array must give the
# configuration's own points. The closed top is read by default; make
# signoff reads the recovered one, whose wires and straps are the same.
IR_DIR        := $(BUILD_ROOT)/ir
IR_PITCH      := 50
IR_ALIGNMENTS := x:25:0 y:0:25 xy:25:25

IR_DEF        ?= $(TOP_DIR)/6_final.def
IR_CONFIG     ?= $(TOP_CONFIG)
IR_NEEDS      ?= $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TILE_VIEWS)
.PHONY: ir-alignments
ir-alignments: $(IR_NEEDS)
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	python3 scripts/bump_sources.py --def $(IR_DEF) --config $(IR_CONFIG) \
	    --pitch $(IR_PITCH) --compare
	@for entry in $(IR_ALIGNMENTS); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; \
	    python3 scripts/bump_sources.py --def $(IR_DEF) --config $(IR_CONFIG) \
	        --pitch $(IR_PITCH) --shift-x $${rest%%:*} --shift-y $${rest#*:} \
	        --name $(TOP)_ir_$$name --out $(IR_DIR)/$(TOP)_ir_$$name.toml || exit 1; \
	done
	@for entry in $(IR_ALIGNMENTS); do \
	    name=$${entry%%:*}; \
	    { signoff run $(IR_DIR)/$(TOP)_ir_$$name.toml --only ir -v --out $(BUILD_ROOT)/signoff/ir_$$name \
	        > $(IR_DIR)/ir_$$name.log 2>&1; echo $$? > $(IR_DIR)/ir_$$name.status; } & \
	done; \
	wait; \
	failed=0; \
	for entry in $(IR_ALIGNMENTS); do \
	    name=$${entry%%:*}; echo "---- alignment $$name ($$entry)"; \
	    grep -E '^(PASS|FAIL|ERROR) |^ +(error|fail|pass|note)|^SIGNOFF ' $(IR_DIR)/ir_$$name.log \
	        || echo "no verdict in $(IR_DIR)/ir_$$name.log"; \
	    if [ "$$(cat $(IR_DIR)/ir_$$name.status 2>/dev/null)" = 0 ] \
	        && tail -n 1 $(IR_DIR)/ir_$$name.log | grep -q '^SIGNOFF PARTIAL '; then :; \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "ir alignments: $$failed of $(words $(IR_ALIGNMENTS)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Pictures of the recovered top
# ----------------------------------------------------------------------------
# The layout as doc/images/corr_top_routed.png draws the closed top, and a
# map of every standard cell by threshold voltage, the tiles' own cells
# drawn in each tile (scripts/vt_map.py: RVT grey, LVT blue, SLVT red).
doc/images/$(TOP)$(GRADE_SUFFIX)_recovered.png: $(ECO_TOP_DIR)/6_final.def $(ECO_TILE_VIEWS)/$(TILE).lef flow/lib/picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(ECO_TOP_DIR)/6_final.png LAYOUT_DENSITY=2 \
	    LAYOUT_LEFS="$(TOP_RAM_LEFS) $(ECO_TILE_VIEWS)/$(TILE).lef" \
	    LAYOUT_HIDDEN_LAYERS="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -exit flow/lib/picture.tcl > $(ECO_TOP_DIR)/picture.log 2>&1
	convert $(ECO_TOP_DIR)/6_final.png -colors 16 $@

doc/images/$(TOP)$(GRADE_SUFFIX)_vt_map.png: $(ECO_TOP_DIR)/6_final.def $(ECO_TILE_DIR)/6_final.def $(ECO_TILE_VIEWS)/$(TILE).lef \
        scripts/vt_map.py
	mkdir -p $(dir $@)
	python3 scripts/vt_map.py --def $< --lef $(KIT_CELL_LEFS) $(TOP_RAM_LEFS) $(ECO_TILE_VIEWS)/$(TILE).lef \
	    --block $(TILE)=$(ECO_TILE_DIR)/6_final.def --out $(ECO_TOP_DIR)/vt_map.ppm > $(ECO_TOP_DIR)/vt_map.log
	convert $(ECO_TOP_DIR)/vt_map.ppm -colors 16 $@

.PHONY: recovered-pictures
recovered-pictures: doc/images/$(TOP)$(GRADE_SUFFIX)_recovered.png doc/images/$(TOP)$(GRADE_SUFFIX)_vt_map.png

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
# Every cell named hold<N> is counted, buffers and delay cells alike, and each
# level fails over its bound. The target reads closed layouts and builds
# nothing, so a missing DEF fails.
HOLD_TOP_DEF  ?= $(TOP_DIR)/6_final.def
HOLD_TILE_DEF ?= $(TILE_DIR)/6_final.def
HOLD_TILE_LEF ?= $(TILE_VIEW_DIR)/$(TILE).lef
HOLD_DIR      ?= $(OWN_DIR)
HOLD_MAX_TOP  ?= 4500
# The tile's bound comes from a trial of the flow with the delay cells and
# the reordered chains, which left 291 (run 011).
HOLD_MAX_TILE ?= 300

.PHONY: hold-buffers hold-buffers-selftest
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	failed=0; \
	python3 scripts/hold_buffers.py --level top --def $(HOLD_TOP_DEF) --max $(HOLD_MAX_TOP) \
	    --lef $(KIT_LEFS) $(TOP_RAM_LEFS) $(HOLD_TILE_LEF) --out $(HOLD_DIR)/hold_buffers_$(TOP).txt || failed=1; \
	python3 scripts/hold_buffers.py --level tile --def $(HOLD_TILE_DEF) --max $(HOLD_MAX_TILE) \
	    --lef $(KIT_LEFS) --out $(HOLD_DIR)/hold_buffers_$(TILE).txt || failed=1; \
	test $$failed -eq 0

# The count must pass on a small fixture written at test time, and fail over
# its bound, on a layout without hold cells, and on a DEF that is cut short
# or not there.
HOLD_TEST_DIR := $(BUILD_ROOT)/hold_selftest

# hold_case NAME,LEVEL,MAX counts HOLD_TEST_DIR/NAME.def and sets status
hold_case = status=0; \
    python3 scripts/hold_buffers.py --def $(HOLD_TEST_DIR)/$(1).def --level $(2) --max $(3) --lef $(KIT_LEFS) \
        > $(HOLD_TEST_DIR)/$(1)_$(2)_$(3).log 2>&1 || status=$$?; \
    echo "$(1).def, $(2) level, bound $(3): exit $$status"

hold-buffers-selftest:
	rm -rf $(HOLD_TEST_DIR)
	mkdir -p $(HOLD_TEST_DIR)
	python3 scripts/hold_fixture.py > $(HOLD_TEST_DIR)/fixture.def
	sed 's/hold\([0-9]\)/spare\1/g' $(HOLD_TEST_DIR)/fixture.def > $(HOLD_TEST_DIR)/no_hold.def
	head -n 30 $(HOLD_TEST_DIR)/fixture.def > $(HOLD_TEST_DIR)/truncated.def

	@$(call hold_case,fixture,top,5); test $$status -eq 0
	grep -q '^sample capture registers  *1  *1  *0  *2 ' $(HOLD_TEST_DIR)/fixture_top_5.log
	grep -q '^total  *2  *2  *1  *5 ' $(HOLD_TEST_DIR)/fixture_top_5.log
	@$(call hold_case,fixture,tile,5); test $$status -eq 0
	grep -q '^west inputs  *1  *1  *0  *2 ' $(HOLD_TEST_DIR)/fixture_tile_5.log

	@$(call hold_case,fixture,top,4); test $$status -ne 0
	grep -q '^FAIL 5 hold cells in hold_fixture .*over the bound of 4$$' $(HOLD_TEST_DIR)/fixture_top_4.log
	@$(call hold_case,no_hold,top,5); test $$status -ne 0
	grep -q '^FAIL hold cells: .* has no cells named hold<N>' $(HOLD_TEST_DIR)/no_hold_top_5.log
	@$(call hold_case,truncated,top,5); test $$status -ne 0
	grep -q '^FAIL hold cells: .* ends before END DESIGN' $(HOLD_TEST_DIR)/truncated_top_5.log
	@$(call hold_case,missing,top,5); test $$status -ne 0
	grep -q '^FAIL hold cells: cannot read' $(HOLD_TEST_DIR)/missing_top_5.log
	@echo "the hold cell count failed on every bad input, as it must"

include flow/spares.mk

# ============================================================================
# Path classes
# ============================================================================
# The worst setup slack at SS and hold slack at FF of each class of path in
# the grade's run records (tile: inputs, pre-accumulators, row mux; top:
# capture, heads, dumps, memories, count output), at placement, after the
# tree and after routing. It reads the stages and builds nothing.
PATHS_DIR    := $(BUILD_ROOT)/paths
PATHS_STAGES := 3_place 4_cts 6_final

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATHS_DIR)
	@for level in $(TILE) $(TOP); do \
	    for stage in $(PATHS_STAGES); do \
	        PATHS_LEVEL=$$level PATHS_STAGE=$$stage PATHS_OUT=$(PATHS_DIR)/$${level}_$$stage.txt \
	            $(call run_pnr,scripts/path_classes.tcl,$(PATHS_DIR)/$${level}_$$stage.log) || exit 1; \
	        cat $(PATHS_DIR)/$${level}_$$stage.txt; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Clock window of the accumulator carry
# ----------------------------------------------------------------------------
# The carry path into one pre-accumulator, timed by the flow's timer in the
# recovered tile alone (no source latency, the flat layout's early and late
# arrival at tile 0's clock pin, then one value for both) and flat (as
# signed off, then with scan_en left free). The arrivals are those of run
# 014's flat session at SS.
WINDOW_DIR      := $(OWN_DIR)/clock_window
WINDOW_EARLY_PS ?= 413.8
WINDOW_LATE_PS  ?= 474.1
WINDOW_MID_PS   := $(shell awk "BEGIN { printf \"%.2f\", ($(WINDOW_EARLY_PS) + $(WINDOW_LATE_PS)) / 2 }")
WINDOW_START    ?= row_q[41]$$_DFF_P_/CLK
WINDOW_END      ?= g_row[5].g_column[5].u_cell.acc_re[10]$$_DFF_P_/D

# window_session NAME,LEVEL,EARLY,LATE,FREE_SCAN_EN
window_session = mkdir -p $(WINDOW_DIR)/$(1) && WINDOW_LEVEL=$(2) WINDOW_EARLY_PS=$(3) WINDOW_LATE_PS=$(4) \
    WINDOW_FREE_SCAN_EN=$(5) WINDOW_STARTPOINT='$(WINDOW_START)' WINDOW_ENDPOINT='$(WINDOW_END)' \
    WINDOW_TILE_NETLIST=$(TILE_NETLIST) WINDOW_TILE_SPEF=$(call tile_spef,SS) \
    WINDOW_TOP_NETLIST=$(TOP_NETLIST) WINDOW_TOP_SPEF=$(call top_spef,SS) WINDOW_REPORT_DIR=$(WINDOW_DIR)/$(1) \
    $(call run_timer,scripts/clock_window.tcl,$(WINDOW_DIR)/$(1)/window.log)

.PHONY: clock-window
clock-window: $(TOP_NETLIST)
	@rm -rf $(WINDOW_DIR)
	@failed=0; \
	for session in "alone tile" "window tile $(WINDOW_EARLY_PS) $(WINDOW_LATE_PS)" \
	        "single tile $(WINDOW_MID_PS) $(WINDOW_MID_PS)" "flat flat" "flat_free flat"; do \
	    set -- $$session; \
	    echo "---- $$1"; \
	    free=$$(test $$1 = flat_free && echo 1 || echo 0); \
	    $(call window_session,$$1,$$2,$${3:-},$${4:-},$$free) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Arrival windows at one carry adder
# ----------------------------------------------------------------------------
# The early and late arrivals and slews at A, B and CI of one full adder of
# the same path, with its CI to CON delay, the logic values that constant
# propagation leaves around it and how far scan_en reaches: flat as signed
# off, flat with scan_en left free, and the tile alone without source
# latency. WINDOW_ADDER names an instance inside the tile, otherwise the
# first full adder with its carry arc on the path is taken.
WINDOW_ADDER   ?=
CARRY_DIR      := $(OWN_DIR)/carry_window$(if $(WINDOW_ADDER),_$(WINDOW_ADDER))
CARRY_SELFTEST := $(OWN_DIR)/carry_window_selftest

# carry_session DIR,LEVEL,FREE_SCAN_EN,ADDER,TILE_NETLIST
carry_session = mkdir -p $(1) && WINDOW_LEVEL=$(2) WINDOW_FREE_SCAN_EN=$(3) WINDOW_ADDER='$(4)' \
    WINDOW_STARTPOINT='$(WINDOW_START)' WINDOW_ENDPOINT='$(WINDOW_END)' \
    WINDOW_TILE_NETLIST=$(5) WINDOW_TILE_SPEF=$(call tile_spef,SS) \
    WINDOW_TOP_NETLIST=$(TOP_NETLIST) WINDOW_TOP_SPEF=$(call top_spef,SS) WINDOW_REPORT_DIR=$(1) \
    $(call run_timer,scripts/carry_window.tcl,$(1)/window.log)

# The carry arc's term is its delay flat as signed off less that of each
# other session: on the path where the arc lies on it there, and as the
# arc's own largest delay for each edge of CON. The default adder is taken
# from each session's path, so all three must have taken the same one.
carry_term = awk 'NR > 1 { adder = $$2; sub(/^g_tile\[0\]\.u_tile\//, "", adder); adders[adder] = 1; \
        path[$$1] = $$3; rise[$$1] = $$5; fall[$$1] = $$6 } \
    END { if (length(adders) != 1) { print "FAIL  carry arc term               the sessions took different adders"; exit 1 } \
        if (!("flat" in rise) || rise["flat"] !~ /^[0-9.]+$$/ || fall["flat"] !~ /^[0-9.]+$$/) { \
            print "FAIL  carry arc term               no flat carry arc"; exit 1 } \
        for (session in rise) if (session != "flat") \
            printf "INFO  carry arc term               flat less %s: path %s, CON rise %.2f ps, CON fall %.2f ps\n", \
                session, path["flat"] ~ /^[0-9.]+$$/ && path[session] ~ /^[0-9.]+$$/ ? \
                    sprintf("%.2f ps", path["flat"] - path[session]) : "off the path", \
                rise["flat"] - rise[session], fall["flat"] - fall[session] }' $(1)

.PHONY: carry-window carry-window-selftest
carry-window: $(TOP_NETLIST)
	@rm -rf $(CARRY_DIR)
	@failed=0; \
	for session in "flat flat 0" "flat_free flat 1" "alone tile 0"; do \
	    set -- $$session; \
	    echo "---- $$1"; \
	    $(call carry_session,$(CARRY_DIR)/$$1,$$2,$$3,$(WINDOW_ADDER),$(TILE_NETLIST)) || failed=$$((failed + 1)); \
	done; \
	echo "---- table"; \
	for table in windows arc; do \
	    awk 'FNR > 1 || NR == 1' $(addsuffix /$$table.txt,$(addprefix $(CARRY_DIR)/,flat flat_free alone)) \
	        > $(CARRY_DIR)/$$table.txt || failed=$$((failed + 1)); \
	done; \
	cat $(CARRY_DIR)/windows.txt $(CARRY_DIR)/arc.txt; \
	$(call carry_term,$(CARRY_DIR)/arc.txt) || failed=$$((failed + 1)); \
	echo "carry window: $$failed failed"; \
	test $$failed -eq 0

# An adder that is not there and a tile netlist that is missing must each
# fail the tile's session, and sessions that took different adders the
# term.
carry-window-selftest:
	rm -rf $(CARRY_SELFTEST)
	mkdir -p $(CARRY_SELFTEST)
	printf '%s\n' 'session adder path_ps path_edges max_rise max_fall' \
	    'flat g_tile[0].u_tile/_30671_ 33.12 CI^->CONv 35.59 31.55' \
	    'alone _30640_ 38.65 CIv->CON^ 36.81 28.23' > $(CARRY_SELFTEST)/arc.txt
	if $(call carry_term,$(CARRY_SELFTEST)/arc.txt); then echo "two adders gave a term"; false; fi
	if $(call carry_session,$(CARRY_SELFTEST)/no_adder,tile,0,_no_such_adder_,$(TILE_NETLIST)); then \
	    echo "an adder that is not there passed"; false; fi
	grep -q '^FAIL  adder *no instance _no_such_adder_' $(CARRY_SELFTEST)/no_adder/window.log
	if $(call carry_session,$(CARRY_SELFTEST)/missing,tile,0,,$(CARRY_SELFTEST)/missing.v); then \
	    echo "a missing tile netlist passed"; false; fi
	grep -q '^FAIL  inputs *missing: $(CARRY_SELFTEST)/missing.v' $(CARRY_SELFTEST)/missing/window.log
	@echo "the carry window failed on every bad input, as it must"

# ============================================================================
# Hand-off views
# ============================================================================
# Each recovered level's views for chip integration, gathered from its
# layout, its views and its sign-off run: GDS, LEF abstract, Liberty at SS
# and FF, netlist, parasitics at SS and FF, the constraints of both modes,
# and the Vt mix and leakage records before and after the recovery, with a
# summary of both levels' Vt mix, leakage by flavour and slacks before and
# after, and the recovered top's flat timing (scripts/vt_records.py). It
# reads what make signoff left.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
TOP_VIEW_DIR := $(TOP_DIR)/views

$(call stamp,$(TOP_VIEW_DIR)/views.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TILE)/abstract.tcl,)

$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TOP_VIEW_DIR)/views.md5 $(TOP_DIR)/6_final.def
	VIEW_SETUP=flow/$(TOP)/setup.tcl VIEW_STAGE=6_final VIEW_TREE=1 VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEW_DIR) \
	    $(call run_pnr,flow/$(TILE)/abstract.tcl,$(TOP_DIR)/logs/views_$*.log)

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_VIEW_DIR)/$(TOP)_SS.lib ;

# handoff_level LEVEL,LAYOUT_DIR,VIEW_DIR,SIGNOFF_RUN
# The constraints read the grade's period from the environment, so their
# copies get it written in.
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
    cp $(2)/6_final.gds $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_FF.lib $(HANDOFF_DIR)/$(1)/ && \
    cp $(4)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v && \
    cp $(4)/parasitics/SS.spef $(HANDOFF_DIR)/$(1)/$(1)_SS.spef && \
    cp $(4)/parasitics/FF.spef $(HANDOFF_DIR)/$(1)/$(1)_FF.spef && \
    for mode in func shift; do \
        sed 's/$$::env(CLK_PERIOD_PS)/$(CLK_PERIOD_PS)/' constraints/$(1).$$mode.sdc \
            > $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc || exit 1; \
        if grep -n 'env(' $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc; then exit 1; fi; \
    done

.PHONY: handoff
handoff: $(ECO_TILE_ALL) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_VIEWS)/$(TOP).lef $(ECO_TOP_VIEWS)/$(TOP)_FF.lib
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,$(TILE),$(ECO_TILE_DIR),$(ECO_TILE_VIEWS),$(BUILD_ROOT)/signoff/$(TILE)_vt)
	$(call handoff_level,$(TOP),$(ECO_TOP_DIR),$(ECO_TOP_VIEWS),$(BUILD_ROOT)/signoff/$(TOP)_vt)
	mkdir -p $(HANDOFF_DIR)/vt_records
	cp -r $(VT_DIR) $(HANDOFF_DIR)/vt_records/closed
	cp -r $(VT_VT_DIR) $(HANDOFF_DIR)/vt_records/recovered
	python3 scripts/vt_records.py --flat $(FLAT_DIR) --out $(HANDOFF_DIR)/vt_records/summary.txt \
	    $(foreach level,$(TILE) $(TOP),--level $(level) --closed-timing $(ECO_DIR)/$(level)/ext/timing \
	        --recovered-timing $(BUILD_ROOT)/signoff/$(level)_vt/timing \
	        --closed-vt $(VT_DIR)/$(level) --recovered-vt $(VT_VT_DIR)/$(level))
	ls -l $(HANDOFF_DIR)/*

# ============================================================================
# Continuous integration
# ============================================================================
# make ci copies the tree without build/ into build/ci/tree and builds there
# from nothing. Every step runs, and the last line counts the verdicts.
CI_DIR    := build/ci
CI_TREE   := $(CI_DIR)/tree
CI_GROUPS := lock,design,bench,mutants,coverage
CI_STEPS  := model cases function-tile function-top tile-flow place-selftest equivalence early-tile \
    top-flow early-top floorplan-tile floorplan-selftest floorplan-top hold-selftest pin-plan-selftest \
    spare-selftest \
    tile-flow-1200 early-tile-1200

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_TREE) $(CI_DIR)/logs
	@rsync -a --exclude /build --exclude /.git ./ $(CI_TREE)/
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "---- $$step"; \
	    if $(MAKE) -s --no-print-directory ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    cat $(CI_DIR)/logs/$$step.log; \
	    echo "$$verdict $$step, $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Model and case files
# ----------------------------------------------------------------------------
ci-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

ci-cases:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --out $(CI_DIR)/cases
	diff -r tests/cases $(CI_DIR)/cases > $(CI_DIR)/cases.diff || { head -n 20 $(CI_DIR)/cases.diff; false; }
	@echo "tests/cases matches the model byte for byte"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
ci-function-tile:
	signoff run $(TILE_CONFIG) -j $(THREADS) --only $(CI_GROUPS) --out $(CI_DIR)/function_tile

ci-function-top:
	signoff run $(TOP_CONFIG) -j $(THREADS) --only $(CI_GROUPS) --out $(CI_DIR)/function_top

# ----------------------------------------------------------------------------
# Tile through placement, and its netlist against the RTL
# ----------------------------------------------------------------------------
ci-tile-flow:
	$(MAKE) -C $(CI_TREE) place check-place
	python3 scripts/pin_plan.py check --plan $(TILE_PIN_PLAN) --def $(CI_TREE)/$(TILE_DIR)/3_place.def
	cat $(CI_TREE)/$(TILE_DIR)/reports/3_place_summary.rpt

ci-place-selftest:
	$(MAKE) -C $(CI_TREE) check-place-selftest

ci-equivalence:
	$(MAKE) -C $(CI_TREE) equiv

# ----------------------------------------------------------------------------
# Top through placement
# ----------------------------------------------------------------------------
ci-top-flow:
	$(MAKE) -C $(CI_TREE) top
	$(call check_synth_log,$(CI_TREE)/$(TOP_DIR)/logs/1_synth.log)
	python3 scripts/pin_plan.py check --plan $(TOP_PIN_PLAN) --def $(CI_TREE)/$(TOP_DIR)/3_place.def
	cat $(CI_TREE)/$(TOP_DIR)/reports/3_place_summary.rpt

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Sign-off reads its configuration's build/ paths, such as the tile's views,
# from the copy, so it runs there. Only SIGNOFF PARTIAL passes.
early = cd $(CI_TREE) && signoff run signoff/$(1).toml -j $(THREADS) --early $(2) \
    --out $(CURDIR)/$(CI_DIR)/early_$(1) > $(CURDIR)/$(CI_DIR)/early_$(1).log 2>&1; \
    cat $(CURDIR)/$(CI_DIR)/early_$(1).log; \
    tail -n 1 $(CURDIR)/$(CI_DIR)/early_$(1).log | grep -q '^SIGNOFF PARTIAL '

ci-early-tile:
	$(call early,$(TILE),$(TILE_DIR)/3_place.def)

ci-early-top:
	$(call early,$(TOP),$(TOP_DIR)/3_place.def)

# ----------------------------------------------------------------------------
# Tile of the 1.2 GHz grade
# ----------------------------------------------------------------------------
# The grade's tile through placement and its early sign-off. The grade's top
# is left out, to keep CI near 20 minutes.
ci-tile-flow-1200:
	$(MAKE) -C $(CI_TREE) GRADE=1200 place check-place
	python3 scripts/pin_plan.py check --plan $(TILE_PIN_PLAN) --def $(CI_TREE)/build/grade_1200/$(TILE)/3_place.def
	cat $(CI_TREE)/build/grade_1200/$(TILE)/reports/3_place_summary.rpt

ci-early-tile-1200:
	$(call early,$(TILE)_1200,build/grade_1200/$(TILE)/3_place.def)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
ci-floorplan-tile:
	$(MAKE) -C $(CI_TREE) check-floorplan

ci-floorplan-selftest:
	$(MAKE) -C $(CI_TREE) check-floorplan-selftest

ci-floorplan-top:
	$(MAKE) -C $(CI_TREE) check-floorplan-top

# ----------------------------------------------------------------------------
# Hold cell count
# ----------------------------------------------------------------------------
ci-hold-selftest:
	$(MAKE) -C $(CI_TREE) hold-buffers-selftest

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
# The check must fail on a moved pin; the placed tile and top of the steps
# above are held to their plans there.
ci-pin-plan-selftest:
	$(MAKE) -C $(CI_TREE) PIN_SELFTEST_DEF=$(TILE_DIR)/3_place.def PIN_SELFTEST_LEF= pin-plan-selftest

# ----------------------------------------------------------------------------
# Spare cell check
# ----------------------------------------------------------------------------
ci-spare-selftest:
	$(MAKE) -C $(CI_TREE) spare-report-selftest

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
