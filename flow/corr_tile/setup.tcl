# ============================================================================
# setup.tcl : corr_tile settings common to every stage
# ============================================================================

set design      corr_tile
set build_dir   $::env(BUILD_ROOT)/corr_tile
set sdc_file    constraints/corr_tile.func.sdc
set kit         $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {R L SL}
set corners     {SS FF}

# Repairs keep to the cells that synthesis may use.
set dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

source flow/lib/stage.tcl
source flow/lib/pin_plan.tcl
source flow/lib/hold_repair.tcl
source flow/lib/scan_swap.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/scan_order.tcl
source flow/lib/spares.tcl
