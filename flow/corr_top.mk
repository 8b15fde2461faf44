# ============================================================================
# corr_top.mk : make targets of the top level
# ============================================================================

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-finish top-gds \
    top-picture top-picture-routed top-signoff-early top-signoff clean-top

TOP       := corr_top
TOP_DIR   := $(BUILD_ROOT)/$(TOP)
TOP_RTL   := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC   := constraints/$(TOP).func.sdc
TOP_FLOW  := flow/$(TOP)/setup.tcl $(filter-out $(FLOW_READERS) $(TOP_CLOCK_LIBS),$(wildcard flow/lib/*.tcl)) $(PNR_HOOKS)

KIT_DIR      := $(FLOW_HOME)/platforms/asap7
TOP_RAM_LEFS := $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
TOP_RAM_LIBS := $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib

top: $(TOP_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The top sees the tile as its LEF abstract and one timing view for each
# corner, which the tile's own targets write from its finished layout.
TILE_VIEWS := $(TILE_VIEW_DIR)/$(TILE).lef $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The tile's views count by content, since the tile's own flow writes them
# again on every run.
$(call stamp,$(TOP_DIR)/1_synth.md5,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TILE_VIEW_DIR)/$(TILE)_SS.lib,$(TOP_RTL))
$(call stamp,$(TOP_DIR)/2_floorplan.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/pin_plan.txt $(TILE_VIEWS),)
$(call stamp,$(TOP_DIR)/3_place.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/place.tcl,)
$(call stamp,$(TOP_DIR)/4_cts.md5,$(TOP_SDC) $(TOP_FLOW) $(TOP_CLOCK_LIBS) flow/$(TOP)/clock.tcl,)
$(call stamp,$(TOP_DIR)/5_1_grt.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/route.tcl,)
$(call stamp,$(TOP_DIR)/5_2_route.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/route.tcl,)
$(call stamp,$(TOP_DIR)/6_final.md5,$(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/finish.tcl,)

# The tiles and SRAMs are black boxes here, known by their slow views.
$(TOP_DIR)/1_synth.done: $(TOP_DIR)/1_synth.md5 | $(TILE_VIEW_DIR)/$(TILE)_SS.lib
	mkdir -p $(TOP_DIR)/logs
	SYNTH_MACRO_LIBS="$(TOP_RAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib" \
	    $(call run_synth,$(TOP),$(TOP_SDC),$(TOP_DIR),$(TOP_RTL)) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/1_synth.log; false; }
	$(call keep_if_same,$(TOP_DIR)/1_synth.v,$<,$@)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.done ;

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.md5 $(TOP_DIR)/1_synth.v | $(TILE_VIEWS)
	$(call run_pnr,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)

$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.md5 $(TOP_DIR)/2_floorplan.odb
	$(call run_pnr,flow/$(TOP)/place.tcl,$(TOP_DIR)/logs/3_place.log)

$(TOP_DIR)/4_cts.def: $(TOP_DIR)/4_cts.md5 $(TOP_DIR)/3_place.def
	$(call run_pnr,flow/$(TOP)/clock.tcl,$(TOP_DIR)/logs/4_cts.log)

$(TOP_DIR)/5_1_grt.def: $(TOP_DIR)/5_1_grt.md5 $(TOP_DIR)/4_cts.def
	ROUTE_STAGE=5_1_grt $(call run_pnr,flow/$(TOP)/route.tcl,$(TOP_DIR)/logs/5_1_grt.log)

$(TOP_DIR)/5_2_route.def: $(TOP_DIR)/5_2_route.md5 $(TOP_DIR)/5_1_grt.def
	ROUTE_STAGE=5_2_route $(call run_pnr,flow/$(TOP)/route.tcl,$(TOP_DIR)/logs/5_2_route.log)

$(TOP_DIR)/6_final.def: $(TOP_DIR)/6_final.md5 $(TOP_DIR)/5_2_route.def
	$(call run_pnr,flow/$(TOP)/finish.tcl,$(TOP_DIR)/logs/6_final.log)

$(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.def ;

top-synth:     $(TOP_DIR)/1_synth.done
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place:     $(TOP_DIR)/3_place.def
top-cts:       $(TOP_DIR)/4_cts.def
top-route:     $(TOP_DIR)/5_2_route.def
top-finish:    $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds

clean-top:
	rm -rf $(TOP_DIR)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The merge takes the kit's cells and the routed tile's GDS for all sixteen
# tile instances. The SRAMs have no GDS and stay empty cells, as black boxes.
# The merged file is written again without timestamps, so that a rebuild of
# the same layout gives the same file.
$(TOP_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) $(TOP_RAM_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef --reference-dir $(TOP_DIR)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(TILE_DIR)/6_final.gds
	GDS_ALLOW_EMPTY='fake(regfile|ram7)_128x64' \
	    klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS) $(TILE_DIR)/6_final.gds" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/6_gds.log; false; }
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	    $(@:.gds=.merged.gds) $@
	rm $(@:.gds=.merged.gds)

top-gds: $(TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
# At the top's scale the cells are drawn as their density in 2 um bins,
# under the macros and pins, without the grid above M4.
doc/images/$(TOP)$(GRADE_SUFFIX)_placed.png: $(TOP_DIR)/3_place.def flow/lib/picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP_DIR)/3_place.png LAYOUT_DENSITY=2 \
	    LAYOUT_LEFS="$(TOP_RAM_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef" \
	    LAYOUT_HIDDEN_LAYERS="M5 M6 M7 M8 M9 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -exit flow/lib/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	convert $(TOP_DIR)/3_place.png -colors 16 $@

# The routed picture shows the signal layers over the tiles, with the grid
# above M6 left out.
doc/images/$(TOP)$(GRADE_SUFFIX)_routed.png: $(TOP_DIR)/6_final.def flow/lib/picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP_DIR)/6_final.png LAYOUT_DENSITY=2 \
	    LAYOUT_LEFS="$(TOP_RAM_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef" \
	    LAYOUT_HIDDEN_LAYERS="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_init -exit flow/lib/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1
	convert $(TOP_DIR)/6_final.png -colors 16 $@

top-picture: doc/images/$(TOP)$(GRADE_SUFFIX)_placed.png
top-picture-routed: doc/images/$(TOP)$(GRADE_SUFFIX)_routed.png

top-signoff-early: $(TOP_DIR)/3_place.def $(TILE_VIEWS)
	signoff run $(TOP_CONFIG) -j $(THREADS) --early $< --out $(TOP_DIR)/signoff_early

top-signoff: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TILE_VIEWS)
	signoff run $(TOP_CONFIG) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/$(TOP)
