# ============================================================================
# corr_top_setup.tcl : the recovered top's settings for its views
# ============================================================================
# The top's own settings, with the stage databases read from the ECO's
# build folder and the tile seen through the recovered tile's views, so that
# flow/corr_tile/abstract.tcl writes the recovered top's LEF and timing
# views as it does the closed top's.
source flow/corr_top/setup.tcl
# The session of one corner reads the recovered database and that corner's
# sign-off extraction from a folder of its own.
set build_dir $::env(BUILD_ROOT)/eco/corr_top/corner_$::env(VIEW_CORNER)
set tile_views $::env(BUILD_ROOT)/eco/corr_tile/views
set macro_lefs [list \
    $kit/lef/fakeregfile_128x64.lef \
    $kit/lef/fakeram7_128x64.lef \
    $tile_views/corr_tile.lef]
set macro_libs {}
foreach corner $corners {
    dict set macro_libs $corner [list \
        $kit/lib/NLDM/fakeregfile_128x64.lib \
        $kit/lib/NLDM/fakeram7_128x64.lib \
        $tile_views/corr_tile_$corner.lib]
}
