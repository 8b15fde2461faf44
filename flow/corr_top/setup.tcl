# ============================================================================
# setup.tcl : corr_top settings shared by every stage
# ============================================================================

set design      corr_top
set build_dir   $::env(BUILD_ROOT)/corr_top
set sdc_file    constraints/corr_top.func.sdc
set kit         $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {R L SL}
set corners     {SS FF}

# Repairs keep to the cells that synthesis may use.
set dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Hard macros
# ----------------------------------------------------------------------------
# The tile's abstract and timing views come from its own finished layout.
# The SRAM views are typical only and stand for both corners.
set tile_views $::env(BUILD_ROOT)/corr_tile/views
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

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The 1.2 GHz grade draws about a tenth more current than the 1.1 GHz grade.
# Its memory clock buffers stand where the grid feeds both rails, and its
# M9 straps are wider (pdn.tcl). The 1.1 GHz grade keeps the layout of its
# release.
set grade $::env(GRADE)
if {$grade ni {1100 1200}} {
    error "setup: GRADE is 1100 or 1200, not $grade"
}
set macro_clock_placement [expr {$grade == 1200 ? "fed" : "beside"}]
set m9_straps [expr {$grade == 1200 ? {4.0 1.0 10.0} : {2.0 1.0 6.0}}]

source flow/lib/stage.tcl
source flow/lib/pin_plan.tcl
source flow/lib/hold_repair.tcl
source flow/lib/macro_clock.tcl
source flow/lib/scan_swap.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/scan_order.tcl
source flow/lib/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree reports
# ----------------------------------------------------------------------------
# Latency and skew at each corner, with the tiles' own tree delay from their
# timing views added at their clock pins
proc report_clock_tree {stage} {
    global build_dir corners
    set skew    $build_dir/reports/${stage}_skew.rpt
    set latency $build_dir/reports/${stage}_latency.rpt
    file delete $skew $latency
    foreach corner $corners {
        report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $skew
        report_clock_skew -hold  -scenes $corner -include_internal_latency -digits 1 >> $skew
        report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $latency
    }
}
