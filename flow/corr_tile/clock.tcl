# ============================================================================
# clock.tcl : corr_tile clock tree and hold repair
# ============================================================================

source flow/corr_tile/setup.tcl
open_stage 3_place
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um, on
# which the trunks run, and would oversize the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

# Scan hops launch from the later clock leaf, to spare hold buffers.
scan_reorder 8 scan_in scan_out

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_hold 0
detailed_placement
check_placement

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
