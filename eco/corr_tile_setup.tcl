# ============================================================================
# corr_tile_setup.tcl : the recovered tile's settings for its views
# ============================================================================
# The tile's own settings, with the stage databases read from the ECO's
# build folder, so that flow/corr_tile/abstract.tcl writes the recovered
# tile's LEF and timing views as it does the closed tile's.
source flow/corr_tile/setup.tcl
# The session of one corner reads the recovered database and that corner's
# sign-off extraction from a folder of its own.
set build_dir $::env(BUILD_ROOT)/eco/corr_tile/corner_$::env(VIEW_CORNER)
