# ============================================================================
# path_classes.tcl : worst slack of each path class of a stage
# ============================================================================

set level $::env(PATHS_LEVEL)
set stage $::env(PATHS_STAGE)
set out   $::env(PATHS_OUT)
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# From the clock tree on, port budgets count from the registers' mean
# arrival and clocks are propagated; a routed stage brings its parasitics.
set tree_built [expr {$stage ne "2_floorplan" && $stage ne "3_place"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
open_stage $stage
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/$stage.spef] && [string match 6_* $stage]} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class is a list of from, through and to patterns; an empty pattern
# leaves that side open. Tiles and memories are macros here, so their paths
# are found through their pins.
if {$level eq "corr_tile"} {
    set classes {
        "inputs to pre-accumulators"   {*_q\[*}      {}                       {*acc_*}
        "pre-accumulators to row mux"  {*acc_*}      {}                       {row_*}
        "row mux to dump"              {row_*}       {}                       {dump_*}
    }
} else {
    set classes {
        "capture to heads"             {u_capture*}  {}                       {u_head_*held*}
        "heads to tile inputs"         {u_head_*}    {g_tile*/row_smp* g_tile*/col_smp*} {}
        "tile dumps to bank sums"      {}            {g_tile*/dump_*}         {g_bank*sum*}
        "into the memories"            {}            {}                       {g_bank*u_macro u_control*u_macro}
        "bank reads"                   {g_bank*u_macro} {}                    {}
        "count output"                 {}            {}                       {cnt_*}
    }
}

proc path_options {from through to} {
    set options {}
    if {$from ne {}} {
        lappend options -from [get_cells -quiet $from]
    }
    if {$through ne {}} {
        lappend options -through [get_pins -quiet $through]
    }
    if {$to ne {}} {
        set cells [get_cells -quiet $to]
        lappend options -to [expr {[llength $cells] ? $cells : [get_ports -quiet $to]}]
    }
    return $options
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $out w]
puts $handle "# $level $stage at [expr {$::env(CLK_PERIOD_PS)}] ps, wires $wires"
puts $handle [format "%-30s %12s %12s  %s" class "setup SS" "hold FF" "worst setup path"]
foreach {name from through to} $classes {
    set options [path_options $from $through $to]
    set figures {}
    set worst_path ""
    foreach {side corner} {max SS min FF} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$options]
        if {![llength $paths]} {
            lappend figures "none"
            continue
        }
        set path [lindex $paths 0]
        lappend figures [format "%.1f" [get_property $path slack]]
        if {$side eq "max"} {
            set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $handle [format "%-30s %12s %12s  %s" $name {*}$figures $worst_path]
}
close $handle
puts [read [set handle [open $out]]]
close $handle
