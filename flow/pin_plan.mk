# ============================================================================
# pin_plan.mk : pin plans of both levels and their check
# ============================================================================

# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------
# Each level's pins stand where the routed layouts of release 1.1 put them.
# make pin-plan writes the plans again from the DEFs that PLAN_TILE_DEF and
# PLAN_TOP_DEF name, the closed layouts of a checkout of release 1.1 built
# with make (runs/ gives their checksums).
TILE_PIN_PLAN := flow/$(TILE)/pin_plan.txt
TOP_PIN_PLAN  := flow/$(TOP)/pin_plan.txt
PLAN_TILE_DEF ?=
PLAN_TOP_DEF  ?=

.PHONY: pin-plan pin-plan-check pin-plan-selftest
pin-plan:
	test -n "$(PLAN_TILE_DEF)" -a -n "$(PLAN_TOP_DEF)"
	python3 scripts/pin_plan.py write --def $(PLAN_TILE_DEF) --level $(TILE) --out $(TILE_PIN_PLAN) \
	    --source "the closed tile of release 1.1, $$(md5sum < $(PLAN_TILE_DEF) | cut -c1-32)"
	python3 scripts/pin_plan.py write --def $(PLAN_TOP_DEF) --level $(TOP) --out $(TOP_PIN_PLAN) \
	    --source "the closed top of release 1.1, $$(md5sum < $(PLAN_TOP_DEF) | cut -c1-32)"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every layout of the grade against its level's plan: the closed tile and
# top, and the recovered tile and top with their abstracts. The recovered
# configurations hold pins and outline against the closed layouts too.
PIN_DIR = $(OWN_DIR)/pin_plan

# pin_case NAME,PLAN,DEF,LEF
pin_case = echo "---- $(1)"; \
    python3 scripts/pin_plan.py check --plan $(2) --def $(3) $(if $(4),--lef $(4)) > $(PIN_DIR)/$(1).log 2>&1; \
    status=$$?; cat $(PIN_DIR)/$(1).log; test $$status -eq 0 || failed=$$((failed + 1))

pin-plan-check:
	@rm -rf $(PIN_DIR) && mkdir -p $(PIN_DIR)
	@failed=0; \
	$(call pin_case,closed_tile,$(TILE_PIN_PLAN),$(TILE_DIR)/6_final.def,$(TILE_VIEW_DIR)/$(TILE).lef); \
	$(call pin_case,recovered_tile,$(TILE_PIN_PLAN),$(ECO_TILE_DIR)/6_final.def,$(ECO_TILE_VIEWS)/$(TILE).lef); \
	$(call pin_case,closed_top,$(TOP_PIN_PLAN),$(TOP_DIR)/6_final.def,); \
	$(call pin_case,recovered_top,$(TOP_PIN_PLAN),$(ECO_TOP_DIR)/6_final.def,$(ECO_TOP_VIEWS)/$(TOP).lef); \
	echo "pin plan: $$failed of 4 layouts differ from their plan"; \
	test $$failed -eq 0

# A copy of the closed tile with one pin moved by a track must fail, so
# must its abstract with that pin moved, and so must a DEF that is missing.
# CI has no abstract and gives PIN_SELFTEST_LEF empty, which leaves the
# abstract's case out and says so.
PIN_SELFTEST      = $(OWN_DIR)/pin_plan_selftest
PIN_SELFTEST_DEF ?= $(TILE_DIR)/6_final.def
PIN_SELFTEST_LEF ?= $(TILE_VIEW_DIR)/$(TILE).lef

pin-plan-selftest:
	rm -rf $(PIN_SELFTEST)
	mkdir -p $(PIN_SELFTEST)
	awk '$$1 == "-" && $$2 == "clk" { moving = 1 } \
	    moving && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 = $$5 + 48; moving = 0 } { print }' \
	    $(PIN_SELFTEST_DEF) > $(PIN_SELFTEST)/moved.def
	! cmp -s $(PIN_SELFTEST_DEF) $(PIN_SELFTEST)/moved.def
	if python3 scripts/pin_plan.py check --plan $(TILE_PIN_PLAN) --def $(PIN_SELFTEST)/moved.def \
	        > $(PIN_SELFTEST)/moved.log; then echo "a moved pin passed"; false; fi
	grep '^FAIL  DEF pins moved *1: clk' $(PIN_SELFTEST)/moved.log
ifneq ($(PIN_SELFTEST_LEF),)
	awk '$$1 == "PIN" && $$2 == "clk" { moving = 1 } \
	    moving && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moving = 0 } \
	    { print }' $(PIN_SELFTEST_LEF) > $(PIN_SELFTEST)/moved.lef
	! cmp -s $(PIN_SELFTEST_LEF) $(PIN_SELFTEST)/moved.lef
	if python3 scripts/pin_plan.py check --plan $(TILE_PIN_PLAN) --def $(PIN_SELFTEST_DEF) \
	        --lef $(PIN_SELFTEST)/moved.lef > $(PIN_SELFTEST)/moved_lef.log; then echo "a moved LEF pin passed"; false; fi
	grep '^FAIL  LEF pins moved *1: clk' $(PIN_SELFTEST)/moved_lef.log
else
	@echo "no abstract given: the case of a moved abstract pin is left out"
endif
	if python3 scripts/pin_plan.py check --plan $(TILE_PIN_PLAN) --def $(PIN_SELFTEST)/missing.def \
	        > $(PIN_SELFTEST)/missing.log; then echo "a missing DEF passed"; false; fi
	grep '^FAIL  DEF *cannot read' $(PIN_SELFTEST)/missing.log
	@echo "the pin plan check failed on every bad input given, as it must"
