# ============================================================================
# clock_window.tcl : accumulator carry timed alone and flat
# ============================================================================

source scripts/check_lib.tcl

set level      $::env(WINDOW_LEVEL)
set report_dir $::env(WINDOW_REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The tile alone takes its own SDC, with the clock pin's arrival in the flat
# layout as source latency where one is given. Flat, the top's SDC holds
# scan_en low unless WINDOW_FREE_SCAN_EN is 1.
read_corner SS
if {$level eq "tile"} {
    require_files $::env(WINDOW_TILE_NETLIST) $::env(WINDOW_TILE_SPEF)
    read_verilog $::env(WINDOW_TILE_NETLIST)
    link_design corr_tile
    read_spef $::env(WINDOW_TILE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/corr_tile.func.sdc
    set_propagated_clock [all_clocks]
    if {$::env(WINDOW_EARLY_PS) ne ""} {
        set_clock_latency -source -early $::env(WINDOW_EARLY_PS) [get_clocks clk]
        set_clock_latency -source -late $::env(WINDOW_LATE_PS) [get_clocks clk]
    }
    set prefix ""
} else {
    require_files $::env(WINDOW_TOP_NETLIST) $::env(WINDOW_TOP_SPEF) \
        $::env(WINDOW_TILE_NETLIST) $::env(WINDOW_TILE_SPEF)
    read_verilog $::env(WINDOW_TOP_NETLIST)
    read_verilog $::env(WINDOW_TILE_NETLIST)
    link_design corr_top
    read_spef $::env(WINDOW_TOP_SPEF)
    foreach cell [get_cells -filter "ref_name == corr_tile" *] {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $cell]] $::env(WINDOW_TILE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc constraints/corr_top.func.sdc
    if {$::env(WINDOW_FREE_SCAN_EN) eq "1"} {
        unset_case_analysis [get_ports scan_en]
    }
    set prefix "g_tile\\\[0\\\].u_tile/"
}

# ----------------------------------------------------------------------------
# Accumulators
# ----------------------------------------------------------------------------
set ends [get_pins -quiet "${prefix}*acc_re*/D ${prefix}*acc_im*/D"]
set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    result 0 "accumulators" "no path to ${prefix}*acc_*/D"
    finish_check "clock window $level"
}
set worst [lindex $paths 0]
info_line "accumulators, worst" [format "%.2f ps, %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# Carry arcs
# Every full adder's CI to CON arc on the worst path between the named
# registers, with its delay as timed here
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
set start_pin [get_pins "$prefix[escaped $::env(WINDOW_STARTPOINT)]"]
set end_pin [get_pins "$prefix[escaped $::env(WINDOW_ENDPOINT)]"]
with_output_to_variable text {
    report_checks -path_delay max -from $start_pin -to $end_pin -digits 2 -fields {input_pins}
}
set handle [open $report_dir/path.rpt w]
puts $handle $text
close $handle

set input ""
set arcs {}
foreach line [split $text \n] {
    if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay inst pin master]} {
        if {[string match FA* $master] && $pin eq "CON" && $input eq "$inst/CI"} {
            lappend arcs [list $inst $delay]
        }
        set input "$inst/$pin"
    }
}
if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    info_line "path slack" "$slack ps"
}
result [expr {[llength $arcs] > 0}] "carry arcs" "[llength $arcs] CI to CON arcs on the path"
foreach arc $arcs {
    info_line "carry arc" "[lindex $arc 0] CI to CON [lindex $arc 1] ps"
}

# Delay calculation of every carry arc, for the record
set handle [open $report_dir/carry_dcalc.rpt w]
foreach arc $arcs {
    set inst [lindex $arc 0]
    with_output_to_variable calculation {
        report_dcalc -from [get_pins $inst/CI] -to [get_pins $inst/CON] -max -digits 2
    }
    puts $handle "$inst CI to CON\n$calculation"
}
close $handle

finish_check "clock window $level"
