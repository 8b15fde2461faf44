# ============================================================================
# eco.mk : threshold-voltage recovery on the closed tile and top
# ============================================================================
# The closed databases come from the frozen flow, unchanged. Each level's
# ECO reads its closed DEF and the parasitics of its own sign-off run, swaps
# cells to higher threshold voltages where the slack allows
# (eco/vt_recover.tcl) and writes its own build folder, build/eco/LEVEL,
# with the new DEF, the database for the views, the GDS and the swap list.
# The parasitics are the sign-off command's own extraction of the closed
# level (its parasitics check alone, in build/eco/LEVEL/ext), for each
# corner. Wires are not touched, so that extraction holds for the recovered
# level too, and the recovered level's timing views are written from it,
# one corner a session. (Timed on the level's own flow extraction, the
# recovered top kept 10 ps there and missed setup by 5.7 ps at sign-off;
# the closed tile's views, written from that extraction, are 5.5 ps more
# pessimistic than the sign-off's on the tile's worst path.)
#
# The tile's ECO runs first. The top's ECO times the top against the
# recovered tile's views, and its GDS takes the recovered tile's GDS.

ECO_DIR      := $(BUILD_ROOT)/eco
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)
ECO_TOP_DIR  := $(ECO_DIR)/$(TOP)

# Margins that every swap keeps (runs/ gives their derivation): setup slack
# at SS in mode func on every path through a swapped cell, and hold slack at
# SS and FF for the whole level (or its closed value, if lower). Cells with
# less setup slack than the floor are not tried.
# The tile keeps 10 ps more: timed flat inside the top, through the top's
# clock tree, the tile recovered with 10 ps kept only 2.5 ps on its worst
# path (run 008).
ECO_TILE_SETUP_MARGIN ?= 20
ECO_TOP_SETUP_MARGIN  ?= 10
ECO_HOLD_MARGIN  ?= 10
ECO_SLACK_FLOOR  ?= 10

# In the 1.2 GHz grade the tile's dump outputs keep their drivers' flavour:
# recovered, they reached the top's bank sums 20 to 50 ps later, and the
# top's dump paths missed setup by 21 ps before its own recovery (run 013).
ifeq ($(GRADE),1200)
ECO_TILE_KEEP_OUTPUTS ?= dump_re* dump_im*
endif
ECO_TILE_KEEP_OUTPUTS ?=
ECO_TILE_KEEP_PINS    ?=

ECO_TILE_EXT := $(ECO_TILE_DIR)/ext
ECO_TOP_EXT  := $(ECO_TOP_DIR)/ext

# eco_level LEVEL,DEF,SPEF_DIR,OUT,TILE_VIEWS,SETUP_MARGIN,KEEP_OUTPUTS,KEEP_PINS
eco_level = mkdir -p $(4) && \
    ECO_LEVEL=$(1) ECO_DEF=$(2) ECO_SPEF_DIR=$(3) ECO_OUT=$(4) ECO_TILE_VIEWS=$(5) ECO_KEEP_OUTPUTS="$(7)" \
    ECO_KEEP_PINS='$(8)' \
    ECO_SETUP_MARGIN=$(6) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_SLACK_FLOOR=$(ECO_SLACK_FLOOR) \
    $(call run_pnr,eco/vt_recover.tcl,$(4)/vt_recover.log)

$(call stamp,$(ECO_TILE_DIR)/eco.md5,eco/vt_recover.tcl eco/eco.mk,$(ECO_TILE_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLACK_FLOOR) $(ECO_TILE_KEEP_OUTPUTS) $(ECO_TILE_KEEP_PINS))
$(call stamp,$(ECO_TOP_DIR)/eco.md5,eco/vt_recover.tcl eco/eco.mk,$(ECO_TOP_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLACK_FLOOR))

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
$(ECO_TILE_EXT)/report.json: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds
	signoff run $(TILE_CONFIG) --only parasitics --out $(ECO_TILE_EXT) > $(ECO_TILE_DIR)/ext.log 2>&1 \
	    || { cat $(ECO_TILE_DIR)/ext.log; false; }

$(ECO_TILE_DIR)/6_final.def: $(ECO_TILE_DIR)/eco.md5 $(TILE_DIR)/6_final.def $(ECO_TILE_EXT)/report.json
	$(call eco_level,$(TILE),$(TILE_DIR)/6_final.def,$(ECO_TILE_EXT)/parasitics,$(ECO_TILE_DIR),,$(ECO_TILE_SETUP_MARGIN),$(ECO_TILE_KEEP_OUTPUTS),$(ECO_TILE_KEEP_PINS))

$(ECO_TILE_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(ECO_TILE_DIR)

$(ECO_TILE_DIR)/6_final.gds: $(ECO_TILE_DIR)/6_final.def $(ECO_TILE_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(ECO_TILE_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TILE_DIR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_TILE_DIR)/6_gds.log; false; }
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	    $(@:.gds=.merged.gds) $@
	rm $(@:.gds=.merged.gds)

# The recovered tile's views, each corner in a session of its own, from the
# same script as the closed tile's. Each session reads the database from a
# folder of its corner, build/eco/LEVEL/corner_CORNER, which holds a link to
# the recovered database and that corner's sign-off extraction.
ECO_TILE_VIEWS := $(ECO_TILE_DIR)/views

# corner_dir LEVEL_DIR,CORNER
corner_dir = mkdir -p $(1)/corner_$(2) && \
    ln -sfn ../6_final.odb $(1)/corner_$(2)/6_final.odb && \
    ln -sfn ../ext/parasitics/$(2).spef $(1)/corner_$(2)/6_final.spef

$(ECO_TILE_VIEWS)/$(TILE)_%.lib: $(ECO_TILE_DIR)/6_final.def flow/$(TILE)/abstract.tcl eco/$(TILE)_setup.tcl
	mkdir -p $(ECO_TILE_VIEWS)
	$(call corner_dir,$(ECO_TILE_DIR),$*)
	VIEW_SETUP=eco/$(TILE)_setup.tcl VIEW_STAGE=6_final VIEW_TREE=1 VIEW_CORNER=$* VIEW_DIR=$(ECO_TILE_VIEWS) \
	    $(call run_pnr,flow/$(TILE)/abstract.tcl,$(ECO_TILE_DIR)/views_$*.log)

$(ECO_TILE_VIEWS)/$(TILE).lef: $(ECO_TILE_VIEWS)/$(TILE)_SS.lib ;

ECO_TILE_ALL := $(ECO_TILE_DIR)/6_final.def $(ECO_TILE_DIR)/6_final.gds $(ECO_TILE_VIEWS)/$(TILE).lef \
    $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/$(TILE)_$(corner).lib)

.PHONY: eco-tile eco-top
eco-tile: $(ECO_TILE_ALL)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
$(ECO_TOP_EXT)/report.json: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TILE_VIEWS)
	signoff run $(TOP_CONFIG) --only parasitics --out $(ECO_TOP_EXT) > $(ECO_TOP_DIR)/ext.log 2>&1 \
	    || { cat $(ECO_TOP_DIR)/ext.log; false; }

$(ECO_TOP_DIR)/6_final.def: $(ECO_TOP_DIR)/eco.md5 $(TOP_DIR)/6_final.def $(ECO_TOP_EXT)/report.json \
        $(ECO_TILE_ALL)
	$(call eco_level,$(TOP),$(TOP_DIR)/6_final.def,$(ECO_TOP_EXT)/parasitics,$(ECO_TOP_DIR),$(ECO_TILE_VIEWS),$(ECO_TOP_SETUP_MARGIN))

$(ECO_TOP_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(ECO_TILE_VIEWS)/$(TILE).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) $(TOP_RAM_LEFS) $(ECO_TILE_VIEWS)/$(TILE).lef --reference-dir $(ECO_TOP_DIR)

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/klayout.lyt $(ECO_TILE_DIR)/6_final.gds
	GDS_ALLOW_EMPTY='fake(regfile|ram7)_128x64' \
	    klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS) $(ECO_TILE_DIR)/6_final.gds" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(ECO_TOP_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_DIR)/6_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_TOP_DIR)/6_gds.log; false; }
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	    $(@:.gds=.merged.gds) $@
	rm $(@:.gds=.merged.gds)

eco-top: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off of the recovered levels
# ----------------------------------------------------------------------------
.PHONY: signoff-tile-vt signoff-top-vt
signoff-tile-vt: $(ECO_TILE_ALL)
	signoff run $(TILE_VT_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/$(TILE)_vt

signoff-top-vt: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.gds
	signoff run $(TOP_VT_CONFIG) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/$(TOP)_vt

# ----------------------------------------------------------------------------
# Vt mix and leakage of the recovered levels
# ----------------------------------------------------------------------------
# The same measure as make vt-mix, on the netlists and typical parasitics of
# the recovered levels' sign-off runs, with the top seeing the recovered
# tile's typical view.
VT_VT_DIR = $(OWN_DIR)/vt_mix_vt

.PHONY: vt-mix-vt
vt-mix-vt:
	@rm -rf $(VT_VT_DIR)
	@failed=0; \
	echo "---- $(TILE), recovered"; \
	$(call vt_level,$(TILE),$(BUILD_ROOT)/signoff/$(TILE)_vt/layout/final.v,$(BUILD_ROOT)/signoff/$(TILE)_vt/parasitics/TT.spef,,$(VT_VT_DIR)/$(TILE)) \
	    || failed=1; \
	echo "---- $(TOP), recovered"; \
	$(call vt_level,$(TOP),$(BUILD_ROOT)/signoff/$(TOP)_vt/layout/final.v,$(BUILD_ROOT)/signoff/$(TOP)_vt/parasitics/TT.spef,$(ECO_TILE_VIEWS)/$(TILE)_TT.lib,$(VT_VT_DIR)/$(TOP)) \
	    || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Views of the recovered top, for the hand-off
# ----------------------------------------------------------------------------
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views

$(ECO_TOP_VIEWS)/$(TOP)_%.lib: $(ECO_TOP_DIR)/6_final.def flow/$(TILE)/abstract.tcl eco/$(TOP)_setup.tcl
	mkdir -p $(ECO_TOP_VIEWS)
	$(call corner_dir,$(ECO_TOP_DIR),$*)
	VIEW_SETUP=eco/$(TOP)_setup.tcl VIEW_STAGE=6_final VIEW_TREE=1 VIEW_CORNER=$* VIEW_DIR=$(ECO_TOP_VIEWS) \
	    $(call run_pnr,flow/$(TILE)/abstract.tcl,$(ECO_TOP_DIR)/views_$*.log)

$(ECO_TOP_VIEWS)/$(TOP).lef: $(ECO_TOP_VIEWS)/$(TOP)_SS.lib ;
