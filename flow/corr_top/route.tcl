# ============================================================================
# route.tcl : corr_top global and detailed routing
# ============================================================================

source flow/corr_top/setup.tcl

# Port budgets count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)

# Margins in ps over the flow's own estimates
set setup_margin 10
set hold_margin  10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Over the tiles only M7 is free, since their abstracts block M1 to M6.
if {$stage eq "5_1_grt"} {
    open_stage 4_cts
    run_hook route_settings
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

    # Trunk balance on routed wires
    if {$clock_structure eq "trunk"} {
        source flow/lib/clock_trunk.tcl
        rebalance_clock_branches $delay_cell $delay_step 2 corr_tile $tile_views/corr_tile_SS.lib clk \
            $build_dir/reports/5_1_grt_clock_balance.rpt
        if {$::clock_trunk_cells ne {}} {
            set_dont_touch [get_cells $::clock_trunk_cells]
        }
    }

    # Repair on routed wires
    # The timer gives a net under case analysis no real slew, but sign-off
    # holds the scan_en tree to the slew limit like any net, so its case is
    # lifted for the electrical repairs. Detailed routing lengthened that
    # tree's wires by up to a third over the global routes, hence the margin.
    estimate_parasitics -global_routing
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 25 {*}[run_hook repair_design_options]
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 25 {*}[run_hook repair_design_options]
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement
    global_route -end_incremental

    save_stage 5_1_grt
    estimate_parasitics -global_routing
    report_stage 5_1_grt
    if {$clock_structure eq "trunk"} {
        report_clock_taps $build_dir/reports/5_1_grt_clock_taps.rpt
    }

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
    run_hook route_settings
    set_routing_layers -signal M2-M7 -clock M2-M7
    detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

    # Antennas
    # The kit's LEF has no antenna rules, so a repair is called only if the
    # check ever finds something.
    if {[check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
    }

    # Repair on extracted wires
    # Setup moved by up to 40 ps between global and detailed routing, so the
    # layout is repaired once more on its own extracted wires.
    # This repair mends setup and hold in one call, so the delay cells are
    # free to its setup moves as well, which take no cell slower than the
    # one they replace.
    unset_case_analysis [get_ports scan_en]
    free_hold_cells
    run_hook repair_routed $setup_margin $hold_margin
    bar_hold_cells
    set_case_analysis 0 [get_ports scan_en]

    drt::check_drc -output_file $build_dir/reports/5_2_route_drc.rpt

    # Extraction refuses a layout with a short, which the finishing stage
    # routes anew, so such a stage is reported on the repair's parasitics.
    save_stage 5_2_route
    if {[catch {extract_stage 5_2_route} message]} {
        puts "route: $message"
    }
    report_stage 5_2_route
}
