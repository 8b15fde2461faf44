# ============================================================================
# clock.tcl : corr_top clock tree and hold repair
# ============================================================================

source flow/corr_top/setup.tcl
open_stage 3_place
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The memories' clock pins stay on the clock net while the tree is built,
# which balances them with the registers. Taking them off and hanging each
# on the leaf net of a nearby flop made those leaves up to 100 ps late and
# cost 44 ps of setup.
#
# The tiles are balanced by the insertion delay of their timing views
# (max_clock_tree_path), so a tile's clock pin is reached about 170 ps at SS
# ahead of the top's registers.
#
# The kit's clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um, on
# which the trunks run, and would oversize the tree.
set_wire_rc -clock -layer M5
if {$::env(GRADE) == 1200} {
    # Trunk and taps
    # At 1.2 GHz the tree comes from the port over a placed trunk, equal in
    # length and buffers to every column, and the tree builder makes only
    # the leaves below the taps and the gated nets.
    source flow/lib/clock_trunk.tcl
    set tree_nets [clock_trunk_build clk corr_tile ICG* BUFx16f_ASAP7_75t_R 110 400]
    detailed_placement
    clock_tree_synthesis {*}[run_hook clock_tree_options] -clk_nets $tree_nets \
        -root_buf BUFx12f_ASAP7_75t_R \
        -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
} else {
    clock_tree_synthesis {*}[run_hook clock_tree_options] \
        -root_buf BUFx12f_ASAP7_75t_R \
        -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
}

# Memory clock pins ahead of their launching registers
# Each memory clock pin then gets a buffer of its own on the net two levels
# above the leaves of the registers that launch into the memory, so that
# their 50 ps of hold needs few delay cells. Fed one level above, the
# buffer with its 25 fF pin load was as slow as the registers' leaf, and
# the memories stayed 6 ps behind their registers at FF.
macro_clock_feed BUFx12f_ASAP7_75t_R 2 $build_dir/reports/4_cts_macro_clock.rpt $macro_clock_placement

# Tap balance
# The memories' buffers load the nets above the leaves and slowed one tap
# by 75 ps, so the taps are balanced after them.
if {$::env(GRADE) == 1200} {
    balance_clock_branches BUFx4_ASAP7_75t_R 33 3 corr_tile $tile_views/corr_tile_SS.lib clk
    set_dont_touch [get_cells $::clock_trunk_cells]
}

# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$::env(GRADE) == 1200} {
    estimate_parasitics -placement
    report_clock_taps $build_dir/reports/4_cts_clock_taps.rpt

    # Port registers near the mean
    # A lone cnt_data register on another tap's leaf reached its clock
    # 45 ps before the mean at sign-off, over the 41.7 ps limit.
    port_register_leaves 25 30
    estimate_parasitics -placement
}

# Scan hops launch from the later clock leaf, to spare hold buffers.
scan_reorder 20 scan_in scan_out {*u_sync.meta*} 128

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired with 5 ps in hand, since the placement estimate and the
# views of the tile both move once the layout is routed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement

# Clock cells fixed
# The repairs after global routing move cells off the rails that sag most,
# and do not time the clock again. Once the memory clock buffers stood on
# fed columns, the next cells in line held a tile's leaf buffer, which went
# 18 um from the tile's clock pin, so the tile was clocked 100 ps late and
# setup missed by 66 ps. The 1.2 GHz grade therefore fixes every cell that
# drives a clock net once the tree is repaired.
if {$macro_clock_placement eq "fed"} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "CLOCK"} {
                $inst setPlacementStatus FIRM
                incr fixed
                break
            }
        }
    }
    puts "clock: $fixed clock cells fixed in place"
}

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
