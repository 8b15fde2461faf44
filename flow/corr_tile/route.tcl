# ============================================================================
# route.tcl : corr_tile global and detailed routing
# ============================================================================

source flow/corr_tile/setup.tcl

# Port budgets count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)

# Margins in ps over the flow's own estimates. Sign-off extracts again and
# times each corner alone, whereas a session with both corners passes by
# some XOR arcs of the RVT simple cells at FF.
set setup_margin 10
set hold_margin  15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$stage eq "5_1_grt"} {
    open_stage 4_cts
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

    # Repair on routed wires
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental

    save_stage 5_1_grt
    estimate_parasitics -global_routing
    report_stage 5_1_grt

    # A layout far from closing is not worth a detailed route.
    if {[worst_slack -max -scene SS] < -$setup_margin} {
        error "route: setup at SS misses by [format %.1f [worst_slack -max -scene SS]] ps after global routing"
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
if {$stage eq "5_2_route"} {
    open_stage 5_1_grt
    set_routing_layers -signal M2-M6 -clock M4-M6
    detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

    # Antennas
    # The kit's LEF has no antenna rules, so a repair is called only if the
    # check ever finds something.
    if {[check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
    }

    save_stage 5_2_route
    extract_stage 5_2_route
    report_stage 5_2_route
}
