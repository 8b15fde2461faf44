# ============================================================================
# hold_repair.tcl : hold repair with the kit's delay cells
# ============================================================================

# The kit's hold delay cells fall under the *xp* bar of the cell list that
# synthesis and setup repair keep to. Hold repair alone may use them, since
# one of them stands for several buffers on a path that needs 40 ps or more.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc free_hold_cells {} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
}

proc bar_hold_cells {} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
}

proc repair_hold {margin} {
    free_hold_cells
    repair_timing -hold -hold_margin $margin
    bar_hold_cells
}
