# ============================================================================
# spares.mk : spare and revision cell checks
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every own cell of the level must lie within reach of a spare of each kind,
# 40 um at the top and 25 um in the tile. Spare inputs sit on their cluster's
# tie nets and spare outputs stay open. At the top, the clusters within reach
# of the configuration decoder and the reply queue must hold twice the gates
# of the planned patch (SPARE_NEED, lines "kind count") and four flops, and
# the 32 revision pairs must be placed with open outputs. SPARE_SAME_AS names
# another stage's DEF, whose spare and revision cells must have the same
# masters and places. The target reads a finished layout and builds nothing,
# so a missing DEF fails.
SPARE_LEVEL    ?= top
SPARE_DEF      ?= $(if $(filter tile,$(SPARE_LEVEL)),$(TILE_DIR),$(TOP_DIR))/6_final.def
SPARE_NEED     ?=
SPARE_SAME_AS  ?=
SPARE_REACH    ?=
SPARE_TILE_LEF ?= $(TILE_VIEW_DIR)/$(TILE).lef
SPARE_DIR      ?= $(OWN_DIR)/spares
SPARE_UNITS    := u_control.u_config u_control.u_replies

# spare_inputs LEVEL gives the LEFs and the near units of a level
spare_inputs = $(if $(filter top,$(1)),--lef $(KIT_LEFS) $(TOP_RAM_LEFS) $(SPARE_TILE_LEF) \
    --near-units $(SPARE_UNITS),--lef $(KIT_LEFS))

.PHONY: spare-report spare-report-selftest
spare-report:
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_report.py --level $(SPARE_LEVEL) --def $(SPARE_DEF) $(call spare_inputs,$(SPARE_LEVEL)) \
	    $(if $(SPARE_NEED),--need $(SPARE_NEED)) $(if $(SPARE_SAME_AS),--same-as $(SPARE_SAME_AS)) \
	    $(if $(SPARE_REACH),--reach $(SPARE_REACH)) --out $(SPARE_DIR)/spares_$(SPARE_LEVEL).txt

# The check must pass on a small top written at test time, with two clusters
# and the revision cells, and fail on each fault made from it: a cluster or
# one spare left out, a spare output on a net, a spare flop whose master
# differs from the other stage's, a cell master without a LEF, no spares, a
# patch that needs more than the near clusters hold, a DEF cut short or not
# there, and an unparsed placement. The scan report must list the spare flops
# of a small tile apart and fail on any other flop off the chains.
SPARE_TEST_DIR  := $(BUILD_ROOT)/spare_selftest
SPARE_TEST_LEFS := $(KIT_LEFS) $(TOP_RAM_LEFS)

# spare_case NAME,DEF,OPTIONS checks SPARE_TEST_DIR/DEF at the top and sets status
spare_case = status=0; \
    python3 scripts/spare_report.py --level top --def $(SPARE_TEST_DIR)/$(2) --lef $(SPARE_TEST_LEFS) \
        --near-units $(SPARE_UNITS) $(3) > $(SPARE_TEST_DIR)/$(1).log 2>&1 || status=$$?; \
    echo "$(1): $(2)$(if $(3), $(3)), exit $$status"

# spare_fault NAME,DEF,OPTIONS,LINE must fail with LINE in its log
spare_fault = $(call spare_case,$(1),$(2),$(3)); test $$status -eq 1 && grep '$(4)' $(SPARE_TEST_DIR)/$(1).log

spare-report-selftest:
	rm -rf $(SPARE_TEST_DIR)
	mkdir -p $(SPARE_TEST_DIR)
	python3 scripts/spare_fixture.py > $(SPARE_TEST_DIR)/fixture.def
	python3 scripts/spare_fixture.py --leave-out 'spare_1_' > $(SPARE_TEST_DIR)/no_cluster.def
	python3 scripts/spare_fixture.py --leave-out 'spare_1_xor2_0' > $(SPARE_TEST_DIR)/no_xor2.def
	python3 scripts/spare_fixture.py --connect-output spare_0_inv_1 > $(SPARE_TEST_DIR)/output.def
	python3 scripts/spare_fixture.py --master spare_1_dff_0=DFFHQNx2_ASAP7_75t_R > $(SPARE_TEST_DIR)/flop.def
	python3 scripts/spare_fixture.py --master _104_=NOR2x7_ASAP7_75t_R > $(SPARE_TEST_DIR)/no_lef.def
	python3 scripts/spare_fixture.py --leave-out 'spare_' > $(SPARE_TEST_DIR)/no_spares.def
	head -n 40 $(SPARE_TEST_DIR)/fixture.def > $(SPARE_TEST_DIR)/truncated.def
	sed '0,/+ PLACED ( /s//+ PLACED ( x/' $(SPARE_TEST_DIR)/fixture.def > $(SPARE_TEST_DIR)/unparsed.def
	printf 'nand2 2\naoi22 1\n' > $(SPARE_TEST_DIR)/need.txt
	printf 'aoi22 32\n' > $(SPARE_TEST_DIR)/over_need.txt

	@$(call spare_case,fixture,fixture.def,--need $(SPARE_TEST_DIR)/need.txt --same-as $(SPARE_TEST_DIR)/fixture.def \
	    --out $(SPARE_TEST_DIR)/fixture.txt); test $$status -eq 0
	grep -q '^PASS  holes  *0 of 9 own cells' $(SPARE_TEST_DIR)/fixture.log
	grep -q '^PASS  near-unit supply  *nand2 4 of 4, aoi22 2 of 2, dff 4 of 4 in cluster 0 ' $(SPARE_TEST_DIR)/fixture.log
	grep -q '^PASS  revision cells  *32 pairs' $(SPARE_TEST_DIR)/fixture.log
	grep -q '^INFO  macros without a LEF .* corr_tile 1' $(SPARE_TEST_DIR)/fixture.log
	grep -q '^ *1  *88\.19  *40\.29  *2  *2  *2  *1  *1  *1  *1  *2  *1  *1  *-' $(SPARE_TEST_DIR)/fixture.txt

	@$(call spare_fault,no_cluster,no_cluster.def,,^FAIL  holes  *3 of 9 own cells)
	@$(call spare_fault,no_xor2,no_xor2.def,,^FAIL  reach xor2 .*3 cells beyond)
	@$(call spare_fault,output,output.def,,^FAIL  spare outputs open .*spare_0_inv_1/Y on eco_probe)
	@$(call spare_fault,flop_master,fixture.def,--same-as $(SPARE_TEST_DIR)/flop.def,^FAIL  same as .*spare_1_dff_0 DFFHQNx1_ASAP7_75t_R against DFFHQNx2_ASAP7_75t_R)
	@$(call spare_fault,no_lef,no_lef.def,,^FAIL  masters .*NOR2x7_ASAP7_75t_R)
	@$(call spare_fault,no_spares,no_spares.def,,^FAIL  spares present  *no spares in spare_fixture)
	@$(call spare_fault,over_need,fixture.def,--need $(SPARE_TEST_DIR)/over_need.txt,^FAIL  near-unit supply .*short of aoi22)
	@$(call spare_fault,truncated,truncated.def,,^FAIL  layout .*ends before END DESIGN)
	@$(call spare_fault,unparsed,unparsed.def,,^FAIL  layout .*unparsed placement)
	@$(call spare_fault,missing,missing.def,,^FAIL  layout .*cannot read)

	python3 scripts/spare_fixture.py --netlist > $(SPARE_TEST_DIR)/tile.v
	python3 scripts/spare_fixture.py --netlist --stray-flop stray_q_reg > $(SPARE_TEST_DIR)/stray.v
	python3 scripts/spare_fixture.py --scan-log > $(SPARE_TEST_DIR)/scan.log
	python3 scripts/scan_report.py --tile-log $(SPARE_TEST_DIR)/scan.log --tile-status 0 \
	    --tile-netlist $(SPARE_TEST_DIR)/tile.v > $(SPARE_TEST_DIR)/scan_spares.log
	grep '^INFO  tile spare flops  *2 outside the chains' $(SPARE_TEST_DIR)/scan_spares.log
	if python3 scripts/scan_report.py --tile-log $(SPARE_TEST_DIR)/scan.log --tile-status 0 \
	        --tile-netlist $(SPARE_TEST_DIR)/stray.v > $(SPARE_TEST_DIR)/scan_stray.log; then \
	    echo "a non-scan flop off the chains passed"; false; fi
	grep '^FAIL  tile flops off the chains .*stray_q_reg' $(SPARE_TEST_DIR)/scan_stray.log
	@echo "the spare cell check failed on every bad input, as it must"

# ----------------------------------------------------------------------------
# Leakage of the spares
# ----------------------------------------------------------------------------
# Each level's leakage at SS and TT from the netlist and parasitics of the
# sign-off runs that TILE_RUN and TOP_RUN name (make signoff: the recovered
# levels'), with the spare and revision cells' share given apart.
SPARE_LEAK_DIR = $(OWN_DIR)/spare_leakage

.PHONY: spare-leakage
spare-leakage:
	@rm -rf $(SPARE_LEAK_DIR)
	@failed=0; \
	for corner in SS TT; do \
	    mkdir -p $(SPARE_LEAK_DIR)/$(TILE)_$$corner $(SPARE_LEAK_DIR)/$(TOP)_$$corner; \
	    echo "---- $(TILE) $$corner"; \
	    LEAK_CORNER=$$corner $(call leakage_session,$(TILE),$(TILE_NETLIST),$(TILE_RUN)/parasitics/$$corner.spef,constraints/$(TILE).func.sdc,,$(SPARE_LEAK_DIR)/$(TILE)_$$corner) \
	        || failed=1; \
	    echo "---- $(TOP) $$corner"; \
	    LEAK_CORNER=$$corner $(call leakage_session,$(TOP),$(TOP_RUN)/layout/final.v,$(TOP_RUN)/parasitics/$$corner.spef,constraints/$(TOP).func.sdc,$(OWN_TILE_VIEWS)/$(TILE)_$$corner.lib,$(SPARE_LEAK_DIR)/$(TOP)_$$corner) \
	        || failed=1; \
	done; \
	grep -h '^leakage_\(w\|spares\)' $(SPARE_LEAK_DIR)/*/leakage.log; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Spares of both levels as built
# ----------------------------------------------------------------------------
# The finished layouts of both levels, each spare and revision cell with the
# master and place that it had when placed. make signoff reads the recovered
# layouts.
SPARE_TOP_DEF  ?= $(TOP_DIR)/6_final.def
SPARE_TILE_DEF ?= $(TILE_DIR)/6_final.def
PATCH_COUNT    ?= eco/revision/patch_count.txt

.PHONY: spare-check
spare-check:
	@failed=0; \
	echo "---- $(TILE)"; \
	$(MAKE) --no-print-directory -s spare-report SPARE_LEVEL=tile SPARE_DEF=$(SPARE_TILE_DEF) \
	    SPARE_SAME_AS=$(TILE_DIR)/3_place.def || failed=1; \
	echo "---- $(TOP)"; \
	$(MAKE) --no-print-directory -s spare-report SPARE_LEVEL=top SPARE_DEF=$(SPARE_TOP_DEF) \
	    SPARE_SAME_AS=$(TOP_DIR)/3_place.def SPARE_NEED=$(PATCH_COUNT) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Picture of the spares
# ----------------------------------------------------------------------------
# The recovered top with its spare clusters (green, the larger ones beside
# the decoder and reply queue orange) and revision cells (blue) marked.
doc/images/$(TOP)$(GRADE_SUFFIX)_spares.png: $(ECO_TOP_DIR)/6_final.def $(ECO_TILE_VIEWS)/$(TILE).lef scripts/spare_map.py
	mkdir -p $(dir $@)
	python3 scripts/spare_map.py --def $< --lef $(KIT_LEFS) $(TOP_RAM_LEFS) $(ECO_TILE_VIEWS)/$(TILE).lef \
	    --out $(ECO_TOP_DIR)/spare_map.ppm > $(ECO_TOP_DIR)/spare_map.log
	convert $(ECO_TOP_DIR)/spare_map.ppm -colors 16 $@

.PHONY: spare-picture
spare-picture: doc/images/$(TOP)$(GRADE_SUFFIX)_spares.png
